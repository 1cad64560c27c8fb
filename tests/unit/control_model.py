"""Model of the control units alone (resets, downlink decoder, command FIFO, register map).

The core inputs that the frame path and the partitions give the register map in
the chip are driven directly, one entry per core cycle, as control_tb.sv does.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tpg_model.chip import Chip  # noqa: E402

CORE_FIELDS = (
    ("part_rdata", 64), ("part_rvalid", 4), ("evt_dropped", 1), ("evt_marked", 1),
    ("evt_mark_error", 1), ("evt_collision", 1), ("events", 16), ("crossing", 12),
    ("last_phase", 2), ("locked", 1), ("reply_busy", 1), ("rst_core_n", 1),
)
OUT_FIELDS = (
    ("cmd_data", 29), ("cmd_valid", 1), ("trig_latency", 9), ("win_before", 3),
    ("win_after", 3), ("cmd_offset", 2), ("reply_valid", 1), ("reply_addr", 11),
    ("reply_data", 16), ("part_addr", 32), ("part_wdata", 64), ("part_write", 4),
    ("part_read", 4), ("ready", 1), ("read_gray", 4), ("write_gray", 4), ("core_run", 1),
    ("core_rst_n", 1), ("dl_run", 1), ("dl_rst_n", 1),
)


def pack(fields, values):
    word = 0
    shift = 0
    for name, width in fields:
        word |= (values[name] & ((1 << width) - 1)) << shift
        shift += width
    return word


def unpack(fields, word):
    values = {}
    for name, width in fields:
        values[name] = word & ((1 << width) - 1)
        word >>= width
    return values


class ControlModel(Chip):
    def build_core(self):
        self.core_inputs = unpack(CORE_FIELDS, 0)
        self.discards = 0
        self.waits = 0
        self.push_time = [0] * 8
        self.pushes = 0
        self.arrivals = []
        self.core_cycle = -1

    def reset_core_logic(self):
        self.regs.reset()
        self.regs_out = self.regs.outputs()

    def regs_inputs(self):
        inputs = dict(Chip.regs_inputs_from_fifo(self))
        core = self.core_inputs
        for name in ("reply_busy", "locked", "last_phase", "crossing", "events", "evt_dropped",
                     "evt_marked", "evt_mark_error", "evt_collision"):
            inputs[name] = core[name]
        inputs["part_rdata"] = core["part_rdata"]
        inputs["part_rvalid"] = core["part_rvalid"]
        # the frame path is not in this test, so the hit counter sees no frame
        inputs["frame_sent"] = 0
        inputs["frame_hits"] = 0
        return inputs

    def step_core_logic(self):
        self.regs_out = self.regs.step(self.regs_inputs())

    def apply_core_entry(self, entry):
        self.core_inputs = unpack(CORE_FIELDS, entry)
        return self.core_inputs["rst_core_n"]

    def core_edge(self):
        slot = self.fifo.read_count & 7
        before = self.fifo.read_count
        flushing = self.core_reset.run and not self.fifo.ready
        if flushing and self.fifo.active_sync:
            self.waits += 1
        Chip.core_edge(self)
        self.core_cycle += 1
        if self.fifo.read_count != before and not self.fifo.cmd_valid:
            self.discards += 1
        if self.fifo.cmd_valid:
            self.arrivals.append((self.core_cycle, self.push_time[slot]))

    def dl_edge(self):
        before = self.fifo.write_count
        Chip.dl_edge(self)
        if self.fifo.write_count != before:
            self.push_time[before & 7] = self.now
            self.pushes += 1

    def snapshot(self):
        regs = self.regs_out
        values = dict(regs)
        values["cmd_valid"] = self.fifo.cmd_valid
        values["cmd_data"] = self.fifo.cmd_data
        values["ready"] = self.fifo.ready
        values["read_gray"] = self.fifo.read_gray
        values["write_gray"] = self.fifo.write_gray
        values["core_run"] = self.core_reset.run
        values["core_rst_n"] = self.core_reset.hold
        values["dl_run"] = self.dl_reset.run
        values["dl_rst_n"] = self.dl_reset.hold
        return pack(OUT_FIELDS, values)
