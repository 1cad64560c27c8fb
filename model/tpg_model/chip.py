"""Whole-chip model of laholm_tpg, event-driven over clk_core and clk_dl."""

from .downlink import CMD_CONFIG, CMD_KIND, CmdFifo, DlDecoder, ResetSync
from .regs import PARTITIONS, RegMap

CHIP_OUTPUTS = ("trg_data", "trg_first", "ro_data", "ro_valid", "ro_first")

# event kinds
CORE_INPUT, CORE_EDGE, DL_INPUT, DL_EDGE, END = range(5)


class Chip:
    """Runs a case over both clocks in time order, in integer femtoseconds.

    A core edge samples every unit's outputs from before the edge, then steps
    the reset generator, the core units (or holds them in reset while the
    synchronized reset is low before or after the edge) and the FIFO's read
    side. A clk_dl edge does the same for the decoder and the write side. Both
    reset ports low clears every register at that instant, and rst_core_n low
    masks the chip's outputs at once.
    """

    def __init__(self, tail_len=4):
        self.tail_len = tail_len
        self.decoder = DlDecoder()
        self.fifo = CmdFifo()
        self.regs = RegMap()
        self.core_reset = ResetSync()
        self.dl_reset = ResetSync()
        self.rst_core_n = 0
        self.rst_dl_n = 0
        self.dl_data = 0
        self.output_meta = 0
        self.output_run = 0
        self.build_core()
        self.clear_all()

    # core units behind the command register
    def build_core(self):
        from .frame_path import FramePath
        from .partition import Partition

        self.partitions = [Partition(tail_len=self.tail_len) for _ in range(PARTITIONS)]
        self.frame_path = FramePath()
        self.smp_data = 0
        self.smp_mark = 0

    def reset_core_logic(self):
        self.regs.reset()
        self.regs_out = self.regs.outputs()
        # the SRAMs keep their contents through a core reset
        self.part_out = [p.step({"rst_core_n": 0}) for p in self.partitions]
        self.frame_out = self.frame_path.reset()

    def step_core_logic(self):
        part_inputs = [self.partition_inputs(p) for p in range(PARTITIONS)]
        frame_inputs = self.frame_path_inputs()
        regs_inputs = self.regs_inputs()
        self.part_out = [self.partitions[p].step(part_inputs[p]) for p in range(PARTITIONS)]
        self.frame_out = self.frame_path.step(frame_inputs)
        self.regs_out = self.regs.step(regs_inputs)

    def apply_core_entry(self, entry):
        smp_data, smp_mark, rst_core_n = entry
        self.smp_data = smp_data
        self.smp_mark = smp_mark & 1
        return rst_core_n

    def snapshot(self):
        if not self.output_run:
            return {name: 0 for name in CHIP_OUTPUTS}
        return {name: self.frame_out[name] for name in CHIP_OUTPUTS}

    # resets
    def clear_all(self):
        self.core_reset.clear()
        self.dl_reset.clear()
        self.fifo.reset_read()
        self.fifo.reset_write()
        self.decoder.reset()
        self.reset_core_logic()

    def both_n(self):
        return self.rst_core_n | self.rst_dl_n

    def set_resets(self, rst_core_n, rst_dl_n):
        self.rst_core_n = rst_core_n & 1
        self.rst_dl_n = rst_dl_n & 1
        if not self.rst_core_n:
            # output mask, asserted at the port
            self.output_meta = 0
            self.output_run = 0
        if not self.both_n():
            self.clear_all()

    # unit inputs from the outputs before an edge
    def partition_inputs(self, p):
        frame = self.frame_out
        regs = self.regs_out
        return {
            "smp_data": (frame["part_smp"] >> (26 * p)) & ((1 << 26) - 1),
            "smp_phase": frame["part_phase"],
            "cfg_addr": (regs["part_addr"] >> (8 * p)) & 0xFF,
            "cfg_wdata": (regs["part_wdata"] >> (16 * p)) & 0xFFFF,
            "cfg_write": (regs["part_write"] >> p) & 1,
            "cfg_read": (regs["part_read"] >> p) & 1,
            "scan_en": 0,
            "test_mode": 0,
            "scan_in": 0,
        }

    def frame_path_inputs(self):
        cand_found = 0
        cand_energy = 0
        for p in range(PARTITIONS):
            cand_found |= (self.part_out[p]["cand_found"] & 3) << (2 * p)
            cand_energy |= (self.part_out[p]["cand_energy"] & 0xFFFFF) << (20 * p)
        fifo = self.fifo.read_outputs()
        fast = fifo["cmd_valid"] and not fifo["cmd_data"] & CMD_CONFIG
        regs = self.regs_out
        return {
            "scan_en": 0,
            "smp_data": self.smp_data,
            "smp_mark": self.smp_mark,
            "cand_found": cand_found,
            "cand_energy": cand_energy,
            "cmd_fast_valid": int(bool(fast)),
            "cmd_fast_reset": int(bool(fifo["cmd_data"] & CMD_KIND)),
            "cmd_delay": fifo["cmd_data"] & 0xF,
            "trig_latency": regs["trig_latency"],
            "win_before": regs["win_before"],
            "win_after": regs["win_after"],
            "cmd_offset": regs["cmd_offset"],
            "reply_valid": regs["reply_valid"],
            "reply_addr": regs["reply_addr"],
            "reply_data": regs["reply_data"],
        }

    def regs_inputs_from_fifo(self):
        fifo = self.fifo.read_outputs()
        word = fifo["cmd_data"]
        return {
            "cfg_valid": int(bool(fifo["cmd_valid"] and word & CMD_CONFIG)),
            "cfg_write": int(bool(word & CMD_KIND)),
            "cfg_addr": (word >> 16) & 0x7FF,
            "cfg_data": word & 0xFFFF,
        }

    def regs_inputs(self):
        inputs = self.regs_inputs_from_fifo()
        frame = self.frame_out
        inputs["part_rdata"] = 0
        inputs["part_rvalid"] = 0
        for p in range(PARTITIONS):
            inputs["part_rdata"] |= (self.part_out[p]["cfg_rdata"] & 0xFFFF) << (16 * p)
            inputs["part_rvalid"] |= (self.part_out[p]["cfg_rvalid"] & 1) << p
        for name in ("reply_busy", "locked", "last_phase", "crossing", "events", "evt_dropped",
                     "evt_marked", "evt_mark_error", "evt_collision", "frame_sent", "frame_hits"):
            inputs[name] = frame[name]
        return inputs

    # clock edges
    def core_edge(self):
        both_n = self.both_n()
        run = self.core_reset.run
        held = not self.core_reset.hold
        fifo_held = not self.core_reset.fifo_run
        synced = self.core_reset.step({"rst_n": self.rst_core_n, "both_n": both_n})
        if self.rst_core_n:
            self.output_run = self.output_meta
            self.output_meta = 1

        # the core logic samples the command register before the FIFO steps
        if not both_n or held or not synced["rst_sync_n"]:
            self.reset_core_logic()
        else:
            self.step_core_logic()
        if not both_n or fifo_held:
            self.fifo.reset_read()
        else:
            self.fifo.step_read({"rd_run": run})

    def dl_edge(self):
        both_n = self.both_n()
        run = self.dl_reset.run
        held = not self.dl_reset.hold
        fifo_held = not self.dl_reset.fifo_run
        cmd_valid, cmd_data = self.decoder.decode(self.dl_data)

        synced = self.dl_reset.step({"rst_n": self.rst_dl_n, "both_n": both_n})
        if not both_n or fifo_held:
            self.fifo.reset_write()
        else:
            self.fifo.step_write({"wr_run": run, "wr_valid": cmd_valid, "wr_data": cmd_data})
        if not both_n or held or not synced["rst_sync_n"]:
            self.decoder.reset()
        else:
            self.decoder.step({"dl_data": self.dl_data})

    # whole case
    def run(self, case):
        core_half = int(case["core_half_fs"])
        dl_half = int(case["dl_half_fs"])
        dl_phase = int(case["dl_phase_fs"])
        core = case["core"]
        dl = case["dl"]
        if core_half <= 0 or dl_half <= 0:
            raise ValueError("half periods must be positive")
        end = len(core) * 2 * core_half

        events = []
        for i in range(len(core)):
            events.append((i * 2 * core_half, CORE_INPUT, i))
            events.append((core_half + i * 2 * core_half, CORE_EDGE, i))
        j = 0
        while True:
            edge = dl_phase + j * 2 * dl_half
            if edge - dl_half >= end:
                break
            if j < len(dl):
                events.append((edge - dl_half, DL_INPUT, j))
            if edge < end:
                events.append((edge, DL_EDGE, j))
            j += 1
        events.append((end, END, 0))
        events.sort()
        for first, second in zip(events, events[1:]):
            if first[0] == second[0]:
                raise ValueError(f"two events at {first[0]} fs")

        out = []
        for time, kind, index in events:
            self.now = time
            if kind == CORE_INPUT or kind == END:
                if index > 0 or kind == END:
                    out.append(self.snapshot())
                if kind == END:
                    break
                rst_core_n = self.apply_core_entry(core[index])
                self.set_resets(rst_core_n, self.rst_dl_n)
            elif kind == CORE_EDGE:
                self.core_edge()
            elif kind == DL_INPUT:
                dl_data, rst_dl_n = dl[index]
                self.dl_data = dl_data & 0xFF
                self.set_resets(self.rst_core_n, rst_dl_n)
            else:
                self.dl_edge()
        return out
