"""Downlink decoder, command FIFO and reset synchronizers of laholm_tpg."""

# Command word, 29 bits
#   28     1 = configuration packet, 0 = fast command
#   27     fast: 1 = counter reset, 0 = accept; packet: 1 = write, 0 = read
#   26:16  register address
#   15:0   write data, or the accept delay in bits 3..0
CMD_WIDTH = 29
CMD_CONFIG = 1 << 28
CMD_KIND = 1 << 27

FIFO_DEPTH = 8


def gray(value):
    return value ^ (value >> 1)


def command_word(config, kind, address=0, data=0):
    return (config << 28) | (kind << 27) | ((address & 0x7FF) << 16) | (data & 0xFFFF)


class DlDecoder:
    """dl_decoder: packet state on clk_dl, command decoded from the byte on dl_data."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.stage = 0
        self.write = 0
        self.address_high = 0
        self.address_low = 0
        self.data_high = 0

    def decode(self, dl_data):
        """Combinational command for the byte now on dl_data: (cmd_valid, cmd_data)."""
        payload = dl_data & 0x3F
        if dl_data >> 4 == 0x4:
            return 1, command_word(0, 0, 0, dl_data & 0xF)
        if dl_data == 0x50:
            return 1, command_word(0, 1)
        if dl_data >> 6 == 0x2:
            if self.stage == 1 and not self.write:
                return 1, command_word(1, 0, (self.address_high << 6) | payload)
            if self.stage == 4:
                address = (self.address_high << 6) | self.address_low
                data = (self.data_high << 4) | (payload >> 2)
                return 1, command_word(1, 1, address, data)
        return 0, 0

    def step(self, inputs):
        """One clk_dl edge. Returns the command offered to the FIFO at this edge."""
        dl_data = inputs["dl_data"] & 0xFF
        cmd_valid, cmd_data = self.decode(dl_data)
        payload = dl_data & 0x3F
        if dl_data >> 6 == 0x3:
            self.stage = 1
            self.write = payload >> 5
            self.address_high = payload & 0x1F
        elif dl_data >> 6 == 0x2:
            if self.stage == 1:
                self.address_low = payload
                self.stage = 2 if self.write else 0
            elif self.stage == 2:
                self.data_high = (self.data_high & 0x3F) | (payload << 6)
                self.stage = 3
            elif self.stage == 3:
                self.data_high = (self.data_high & 0xFC0) | payload
                self.stage = 4
            elif self.stage == 4:
                self.stage = 0
        return {"cmd_valid": cmd_valid, "cmd_data": cmd_data}


class ResetSync:
    """reset_sync: run flag, synchronously asserted domain reset and FIFO pointer reset.

    rst_n is the domain's own reset port and both_n is low only while both
    reset ports are low. Every flop here is cleared by both_n alone.
    """

    def __init__(self):
        self.clear()

    def reset(self):
        self.clear()

    def clear(self):
        self.run_meta = 0
        self.run = 0
        self.hold = 0
        self.fifo_meta = 0
        self.fifo_run = 0

    def step(self, inputs):
        if not inputs["both_n"]:
            self.clear()
        else:
            self.hold = self.run
            self.run = self.run_meta
            self.run_meta = inputs["rst_n"] & 1
            self.fifo_run = self.fifo_meta
            self.fifo_meta = 1
        return self.outputs()

    def outputs(self):
        return {"run": self.run, "rst_sync_n": self.hold, "fifo_rst_n": self.fifo_run}


class CmdFifo:
    """cmd_fifo: eight commands from clk_dl to clk_core.

    Both pointers are a binary count with a registered Gray copy, cleared only
    by the FIFO resets (both domains in reset). The write side pushes only
    while the core's ready flag, synchronized, and its own run flag are high.
    The read side sees the write pointer through a synchronizer and three more
    stages, so that a command pushed between core edges k-1 and k is in the
    command register in the cycle that starts with edge k+5. After a core reset it discards entries one per
    cycle until it has caught up with a closed write side, then raises ready.
    """

    def __init__(self):
        self.memory = [0] * FIFO_DEPTH
        self.reset()

    def reset(self):
        """Both FIFO resets; the entries keep their contents."""
        self.reset_write()
        self.reset_read()

    # write side, clk_dl
    def reset_write(self):
        self.write_count = 0
        self.write_gray = 0
        self.read_gray_meta = 0
        self.read_gray_sync = 0
        self.ready_meta = 0
        self.ready_sync = 0
        self.active = 0

    def write_open(self, wr_run):
        return self.ready_sync & wr_run

    def write_full(self):
        far = self.read_gray_sync
        return self.write_gray == (far ^ 0xC)

    def step_write(self, inputs):
        """One clk_dl edge. Samples the read side's flops as they are now."""
        is_open = self.write_open(inputs["wr_run"])
        push = inputs["wr_valid"] and is_open and not self.write_full()
        if push:
            self.memory[self.write_count & 7] = inputs["wr_data"]
            self.write_count = (self.write_count + 1) & 0xF
            self.write_gray = gray(self.write_count)
        self.active = is_open
        self.ready_sync = self.ready_meta
        self.ready_meta = self.ready
        self.read_gray_sync = self.read_gray_meta
        self.read_gray_meta = self.read_gray
        return {"push": int(bool(push))}

    # read side, clk_core
    def reset_read(self):
        self.write_gray_meta = 0
        self.write_gray_sync = 0
        self.write_gray_delay = [0, 0, 0]
        self.active_meta = 0
        self.active_sync = 0
        self.read_count = 0
        self.read_gray = 0
        self.ready = 0
        self.cmd_valid = 0
        self.cmd_data = 0

    def step_read(self, inputs):
        """One clk_core edge. Samples the write side's flops as they are now."""
        write_late = self.write_gray_delay[2]
        pending = self.read_gray != write_late
        pop = False
        cmd_valid = 0
        ready = self.ready
        if not inputs["rd_run"]:
            ready = 0
        elif self.ready:
            pop = pending
            cmd_valid = int(pending)
        else:
            closed = not self.active_sync
            pop = pending and closed
            settled = write_late == self.write_gray_sync
            ready = int(closed and not pending and settled)
        if pop:
            self.cmd_data = self.memory[self.read_count & 7]
            self.read_count = (self.read_count + 1) & 0xF
            self.read_gray = gray(self.read_count)
        self.cmd_valid = cmd_valid
        self.ready = ready
        self.write_gray_delay = [self.write_gray_sync] + self.write_gray_delay[:2]
        self.write_gray_sync = self.write_gray_meta
        self.write_gray_meta = self.write_gray
        self.active_sync = self.active_meta
        self.active_meta = self.active
        return self.read_outputs()

    def read_outputs(self):
        return {"cmd_valid": self.cmd_valid, "cmd_data": self.cmd_data, "ready": self.ready}
