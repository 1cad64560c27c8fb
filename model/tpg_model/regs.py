"""Top register map of laholm_tpg: registers, bounds check, counters, partition bus."""

ID_VALUE = 0x7470

ADDR_ID = 0x00
ADDR_TRIG_LATENCY = 0x01
ADDR_WINDOW = 0x02
ADDR_CMD_OFFSET = 0x03
ADDR_STATUS = 0x04
ADDR_SCRATCH = 0x05
ADDR_EVENTS = 0x06
ADDR_DROPPED = 0x07
ADDR_MARKED = 0x08
ADDR_MARK_ERRORS = 0x09
ADDR_REFUSED = 0x0A
ADDR_COLLISIONS = 0x0B
ADDR_CLEAR = 0x0C
ADDR_CROSSING = 0x0D
ADDR_HIT_SELECT = 0x0E
ADDR_HIT_COUNT = 0x0F

CHANNELS = 24

PARTITIONS = 4


def latency_in_bounds(latency, before, after):
    """WA + 8 <= L <= 476 - WB - 17 (WB + WA + 1)."""
    return after + 8 <= latency <= 459 - 18 * before - 17 * after


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def saturating_add(count, pulse):
    return min(0xFFFF, count + (pulse & 1))


class RegMap:
    """reg_map: a configuration command is staged one cycle, then applied.

    Top registers change at the edge that starts cycle a+2 for a command that
    arrives in cycle a, and a refusal is counted at the edge that starts a+3.
    Partition accesses leave on the registered bus in cycle a+2. A read is
    refused at its arrival when the reply buffer is busy or a read is still
    in flight.
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.stage_write = 0
        self.stage_read = 0
        self.stage_refuse = 0
        self.stage_address = 0
        self.stage_data = 0
        self.trig_latency = 100
        self.win_before = 2
        self.win_after = 2
        self.cmd_offset = 0
        self.scratch = 0
        self.events_base = 0
        self.events_count = 0
        self.dropped = 0
        self.marked = 0
        self.mark_errors = 0
        self.refused = 0
        self.collisions = 0
        self.mark_error_seen = 0
        self.write_refused = 0
        self.collision_seen = 0
        self.hit_select = 0
        self.hit_count = 0
        self.refuse_write_q = 0
        self.refuse_q = 0
        self.read_pending = 0
        self.reply_top = 0
        self.reply_top_data = 0
        self.reply_address = 0
        self.part_addr = [0] * PARTITIONS
        self.part_wdata = [0] * PARTITIONS
        self.part_write = [0] * PARTITIONS
        self.part_read = [0] * PARTITIONS
        self.part_rvalid = [0] * PARTITIONS
        self.part_rdata = [0] * PARTITIONS

    def reply_valid(self):
        return int(self.reply_top or any(self.part_rvalid))

    def reply_data(self):
        if self.reply_top:
            return self.reply_top_data
        data = 0
        for p in range(PARTITIONS):
            if self.part_rvalid[p]:
                data |= self.part_rdata[p]
        return data

    def outputs(self):
        return {
            "trig_latency": self.trig_latency,
            "win_before": self.win_before,
            "win_after": self.win_after,
            "cmd_offset": self.cmd_offset,
            "reply_valid": self.reply_valid(),
            "reply_addr": self.reply_address,
            "reply_data": self.reply_data(),
            "part_addr": pack(self.part_addr, 8),
            "part_wdata": pack(self.part_wdata, 16),
            "part_write": pack(self.part_write, 1),
            "part_read": pack(self.part_read, 1),
        }

    def read_top(self, offset, inputs):
        status = (inputs["last_phase"] & 3) | (inputs["locked"] & 1) << 2
        status |= self.mark_error_seen << 3 | self.write_refused << 4 | self.collision_seen << 5
        values = {
            ADDR_ID: ID_VALUE,
            ADDR_TRIG_LATENCY: self.trig_latency,
            ADDR_WINDOW: self.win_after << 4 | self.win_before,
            ADDR_CMD_OFFSET: self.cmd_offset,
            ADDR_STATUS: status,
            ADDR_SCRATCH: self.scratch,
            ADDR_EVENTS: self.events_count,
            ADDR_DROPPED: self.dropped,
            ADDR_MARKED: self.marked,
            ADDR_MARK_ERRORS: self.mark_errors,
            ADDR_REFUSED: self.refused,
            ADDR_COLLISIONS: self.collisions,
            ADDR_CROSSING: inputs["crossing"] & 0xFFF,
            ADDR_HIT_SELECT: self.hit_select,
            ADDR_HIT_COUNT: self.hit_count,
        }
        return values.get(offset, 0)

    def step(self, inputs):
        """One clk_core edge.

        inputs: cfg_valid, cfg_write, cfg_addr, cfg_data (the arrival
        register), the frame path's status and event pulses, and per
        the partitions' replies packed as in the RTL (part_rdata, part_rvalid).
        """
        block = self.stage_address >> 8
        offset = self.stage_address & 0xFF
        data = self.stage_data
        top = block == 0
        top_write = self.stage_write and top

        # bounds check
        latency = data if offset == ADDR_TRIG_LATENCY else self.trig_latency
        before = data & 7 if offset == ADDR_WINDOW else self.win_before
        after = (data >> 4) & 7 if offset == ADDR_WINDOW else self.win_after
        bounds_ok = latency_in_bounds(latency, before, after)
        refuse_write = 0
        if top_write and offset in (ADDR_TRIG_LATENCY, ADDR_WINDOW) and not bounds_ok:
            refuse_write = 1
        if top_write and offset == ADDR_CMD_OFFSET and data & 3 == 3:
            refuse_write = 1
        clear = top_write and offset == ADDR_CLEAR

        # top read reply
        reply_top = 0
        reply_top_data = self.reply_top_data
        reply_address = self.reply_address
        if self.stage_read:
            reply_address = self.stage_address
            if block == 0 or block > PARTITIONS:
                reply_top = 1
                reply_top_data = self.read_top(offset, inputs) if top else 0

        # counters
        self.events_count = (inputs["events"] - self.events_base) & 0xFFFF
        if clear:
            self.events_base = inputs["events"] & 0xFFFF
            self.dropped = inputs["evt_dropped"] & 1
            self.marked = inputs["evt_marked"] & 1
            self.mark_errors = inputs["evt_mark_error"] & 1
            self.collisions = inputs["evt_collision"] & 1
            self.refused = self.refuse_q
            self.mark_error_seen = inputs["evt_mark_error"] & 1
            self.write_refused = self.refuse_write_q
            self.collision_seen = inputs["evt_collision"] & 1
        else:
            self.dropped = saturating_add(self.dropped, inputs["evt_dropped"])
            self.marked = saturating_add(self.marked, inputs["evt_marked"])
            self.mark_errors = saturating_add(self.mark_errors, inputs["evt_mark_error"])
            self.collisions = saturating_add(self.collisions, inputs["evt_collision"])
            self.refused = saturating_add(self.refused, self.refuse_q)
            self.mark_error_seen |= inputs["evt_mark_error"] & 1
            self.write_refused |= self.refuse_write_q
            self.collision_seen |= inputs["evt_collision"] & 1

        # hit counter, on the frame whose word 0 goes out at this edge
        hit = (inputs["frame_sent"] and self.hit_select < CHANNELS
               and (inputs["frame_hits"] >> self.hit_select) & 1)
        if top_write and offset == ADDR_HIT_SELECT:
            self.hit_select = data & 0x1F
            self.hit_count = 0
        elif clear:
            self.hit_count = int(bool(hit))
        elif hit:
            self.hit_count = min(0xFFFF, self.hit_count + 1)

        # refusals are counted one cycle after the check
        self.refuse_q = refuse_write | self.stage_refuse
        self.refuse_write_q = refuse_write

        # top registers
        if top_write and not refuse_write:
            if offset == ADDR_TRIG_LATENCY:
                self.trig_latency = data & 0x1FF
            elif offset == ADDR_WINDOW:
                self.win_before = data & 7
                self.win_after = (data >> 4) & 7
            elif offset == ADDR_CMD_OFFSET:
                self.cmd_offset = data & 3
            elif offset == ADDR_SCRATCH:
                self.scratch = data

        # partition bus
        for p in range(PARTITIONS):
            selected = block == p + 1
            self.part_write[p] = int(self.stage_write and selected)
            self.part_read[p] = int(self.stage_read and selected)
            if selected and (self.stage_write or self.stage_read):
                self.part_addr[p] = offset
                self.part_wdata[p] = data
        reply_valid = self.reply_valid()
        for p in range(PARTITIONS):
            self.part_rvalid[p] = (inputs["part_rvalid"] >> p) & 1
            if self.part_rvalid[p]:
                self.part_rdata[p] = (inputs["part_rdata"] >> (16 * p)) & 0xFFFF
        self.reply_top = reply_top
        self.reply_top_data = reply_top_data
        self.reply_address = reply_address

        # stage and read refusal
        cfg_valid = inputs["cfg_valid"] & 1
        cfg_write = inputs["cfg_write"] & 1
        busy = inputs["reply_busy"] or self.read_pending
        accept_read = cfg_valid and not cfg_write and not busy
        self.stage_write = int(cfg_valid and cfg_write)
        self.stage_read = int(accept_read)
        self.stage_refuse = int(cfg_valid and not cfg_write and bool(busy))
        self.stage_address = inputs["cfg_addr"] & 0x7FF
        self.stage_data = inputs["cfg_data"] & 0xFFFF
        self.read_pending = int((self.read_pending and not reply_valid) or accept_read)
        return self.outputs()
