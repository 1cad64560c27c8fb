"""tpg_partition: boundary registers around two lanes."""

from .lane import Lane


class Partition:
    def __init__(self, tail_len=4):
        self.tail_len = tail_len
        self.lanes = [Lane(tail_len), Lane(tail_len)]
        self.reset()

    def reset(self):
        """Core reset: every register to its reset value. The tail memories
        keep their words and their output latch, as the macros do."""
        self.smp_data_q = 0
        self.smp_phase_q = 0
        self.cfg_addr_q = 0
        self.cfg_wdata_q = 0
        self.cfg_write_q = 0
        self.cfg_read_q = 0
        self.cfg_rdata_q = 0
        self.cfg_rvalid_q = 0
        for lane in self.lanes:
            lane.reset()

    def outputs(self):
        lane0, lane1 = self.lanes
        return {
            "cand_found": lane0.found_o | (lane1.found_o << 1),
            "cand_energy": lane0.energy_o | (lane1.energy_o << 10),
            "cfg_rdata": self.cfg_rdata_q,
            "cfg_rvalid": self.cfg_rvalid_q,
            "scan_out": 0,
        }

    def step(self, inputs):
        """One rising edge of clk_core. A low rst_core_n holds every register
        at its reset value; the tail memories keep their contents."""
        if not inputs.get("rst_core_n", 1):
            self.reset()
            return self.outputs()

        addr = self.cfg_addr_q
        lane_sel = addr >> 7
        offset = addr & 0x7F
        rdata = self.lanes[lane_sel].read(offset) if self.cfg_read_q else 0
        rvalid = self.cfg_read_q

        write_next_lane = (inputs.get("cfg_addr", 0) >> 7) & 1 if inputs.get("cfg_write", 0) & 1 else None
        for index, lane in enumerate(self.lanes):
            sample = (self.smp_data_q >> (13 * index)) & 0x1FFF
            write = self.cfg_write_q and lane_sel == index
            lane.step(sample, self.smp_phase_q, offset, self.cfg_wdata_q, write, write_next_lane == index)

        self.cfg_rdata_q = rdata
        self.cfg_rvalid_q = rvalid
        self.smp_data_q = inputs.get("smp_data", 0) & ((1 << 26) - 1)
        self.smp_phase_q = inputs.get("smp_phase", 0) & 3
        self.cfg_addr_q = inputs.get("cfg_addr", 0) & 0xFF
        self.cfg_wdata_q = inputs.get("cfg_wdata", 0) & 0xFFFF
        self.cfg_write_q = inputs.get("cfg_write", 0) & 1
        self.cfg_read_q = inputs.get("cfg_read", 0) & 1
        return self.outputs()
