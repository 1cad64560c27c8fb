"""One partition lane, register for register as in rtl/tpg_lane*.v."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def coefficient_width(tail_len):
    return min(12, 64 // tail_len)


def by_phase(phase, banks):
    # phase 3 never arrives from the top; it selects channel 2 as in the RTL
    return banks[2] if phase & 2 else banks[phase & 1]


class Lane:
    HOLDOFF = 24
    CHANNEL_BASE = 0x10

    def __init__(self, tail_len=4):
        if not 4 <= tail_len <= 7:
            raise ValueError("tail_len must be 4 to 7")
        self.tail_len = tail_len
        self.width = coefficient_width(tail_len)
        self.memory = [0] * 64
        self.ram_dout = 0
        self.reset()

    def reset(self):
        """Registers to their reset values; the memory and its output latch keep theirs."""
        tl = self.tail_len
        # control and configuration
        self.run = 0
        self.mask = 0
        self.run_d = 0
        self.tail_rejected = 0
        self.tail_addr = 0
        self.tail_data = [0, 0, 0, 0]
        self.pedestal = [0, 0, 0]
        self.gain_shift = [0, 0, 0]
        self.threshold = [0xFFFF] * 3
        self.energy_shift = [0, 0, 0]
        self.coeff = [[0] * 5 for _ in range(3)]
        self.access_d = 0
        self.read_d = [0, 0, 0]
        # memory ports and read data
        self.ram_enable_q = 0
        self.ram_write = 0
        self.ram_read = 0
        self.ram_addr = 0
        self.ram_wdata = 0
        self.ram_access = 0
        self.read_done = 0
        self.read_data = 0
        # linearize and filter
        self.x_l = 0
        self.gain_l = 0
        self.phase_l = 0
        self.coeff_l = [0] * 5
        self.history = [0] * 12
        self.products = [0] * 5
        self.gain_f1 = 0
        self.phase_f1 = 0
        self.y = 0
        self.gain_f2 = 0
        self.phase_f2 = 0
        # correct and decide
        self.r_c = 0
        self.gain_c = 0
        self.phase_c = 0
        self.found_d = 0
        self.r_d = 0
        self.energy_d = 0
        self.stored = [0] * 5
        self.stored_lowered = [False] * 5
        self.pending1 = [0] * (tl - 1)
        self.pending2 = [0] * (tl - 2)
        self.pending3 = [0] * (tl - 2)
        self.holdoff = 0
        # tail path
        self.candidate_2 = 0
        self.candidate_3 = 0
        self.energy_s = [0, 0, 0]
        self.shift_s = [0, 0, 0]
        self.corr = [0] * tl
        # output register
        self.found_o = 0
        self.energy_o = 0

    # register read, combinational on the partition's input register
    def read(self, addr):
        if addr == 0x00:
            return (self.mask << 1) | self.run
        if addr == 0x01:
            return (self.tail_rejected << 1) | self.run
        if addr == 0x02:
            return self.tail_addr
        if 0x04 <= addr <= 0x07:
            return self.tail_data[addr - 4]
        bank = (addr >> 4) - 1
        offset = addr & 0xF
        if 0 <= bank <= 2 and offset <= 8:
            if offset == 0:
                return self.pedestal[bank]
            if offset == 1:
                return self.gain_shift[bank]
            if offset == 2:
                return self.threshold[bank]
            if offset == 3:
                return self.energy_shift[bank]
            return self.coeff[bank][offset - 4]
        return 0

    def step(self, sample, phase, addr, wdata, write, write_next=False):
        """One rising edge. sample, phase, addr (7 bits), wdata and write are
        the partition input register's outputs for this lane, and write_next
        is a write to this lane at the partition's input."""
        tl = self.tail_len
        width = self.width
        run = self.run
        start = run and not self.run_d

        # command decode
        is_cmd = write and addr == 0x03 and (wdata & 3) != 0
        access = is_cmd and not run
        access_write = wdata & 1
        access_read = (wdata >> 1) & 1 and not access_write
        ram_enable = run or access or self.access_d or self.read_d[1]

        # energy and tail address from r of the corrected value
        es_s1 = by_phase(self.phase_c, self.energy_shift)
        r = self.r_c
        if r < 0:
            energy_s = 0
        else:
            energy_s = min(1023, r >> es_s1)
        msb = energy_s.bit_length() - 1
        tail_range = max(0, msb - 2)
        spec_addr = (self.phase_c << 4) | (self.gain_c << 3) | tail_range

        # tail products
        es_m = self.shift_s[2]
        word = self.read_data
        corr_next = []
        for i in range(tl):
            t = (word >> (width * i)) & ((1 << width) - 1)
            if i > 0:
                t = signed(t, width)
            corr_next.append((self.energy_s[2] * t << es_m) >> (width - 1))

        # linearize
        code = sample & 0xFFF
        gain = (sample >> 12) & 1
        x = code - by_phase(phase, self.pedestal)
        if gain:
            x <<= by_phase(phase, self.gain_shift)

        # filter
        taps = [self.x_l, self.history[2], self.history[5], self.history[8], self.history[11]]
        products_next = [signed(self.coeff_l[k], 8) * taps[k] for k in range(5)]
        y_next = sum(self.products) >> 6

        # correct
        r_next = saturate(self.y - self.pending1[0], 20)

        # candidate, one cycle after its corrected value: its decision compares
        # a stored value that is never above r_d, with the threshold of the
        # phase now in phase_f1, unless a write may change that threshold first
        candidate = (self.r_d >= 0 and self.r_d > self.stored[2]
                     and (self.r_d > by_phase(self.phase_f1, self.threshold) or write or write_next))

        # decide
        m = self.stored[1]
        left = self.stored[4]
        threshold = by_phase(self.phase_c, self.threshold)
        found_raw = m > left and m >= self.r_c and m > threshold
        found = found_raw and self.holdoff == 0
        if found and self.stored_lowered[1]:
            raise AssertionError("found pulse had a nonzero first-coefficient correction")
        if found and not self.candidate_3:
            raise AssertionError("found pulse was not a candidate")

        # subtract
        shifted = self.pending3 + [0]
        pending_next = []
        for i in range(1, tl):
            add = self.corr[i] if self.found_d else 0
            pending_next.append(saturate(shifted[i - 1] + add, 20))
        corr0 = self.corr[0] if self.found_d else 0
        stored_next = saturate(self.r_d - corr0, 20)
        lowered_next = corr0 != 0

        # output register, ungated
        # The memory address register holds the phase of the value in found_d
        # while the lane runs, and that phase picks the channel's mask bit.
        mask_bits = [self.mask & 1, (self.mask >> 1) & 1, (self.mask >> 2) & 1]
        masked = by_phase(self.ram_addr >> 4, mask_bits)
        keep = run and self.run_d and self.found_d and not masked
        found_o = 1 if keep else 0
        energy_o = self.energy_d if keep else 0

        # memory domain
        read_data_old = self.read_data
        if ram_enable:
            macro_enable = self.ram_enable_q and (self.ram_access or candidate)
            macro_read = self.ram_read and (self.ram_access or candidate)
            if self.read_done:
                self.read_data = self.ram_dout
            if macro_enable and self.ram_write:
                self.memory[self.ram_addr] = self.ram_wdata
            elif macro_enable and macro_read:
                self.ram_dout = self.memory[self.ram_addr]
            self.read_done = 1 if macro_enable and macro_read else 0
            self.ram_access = 1 if access else 0
            if run:
                self.ram_enable_q, self.ram_write, self.ram_read = 1, 0, 1
                self.ram_addr = spec_addr
            else:
                self.ram_enable_q = 1 if access else 0
                self.ram_write = 1 if access and access_write else 0
                self.ram_read = 1 if access and access_read else 0
                self.ram_addr = self.tail_addr
            self.ram_wdata = sum(w << (16 * k) for k, w in enumerate(self.tail_data))

        # datapath domain, stopped while not running
        if run:
            old = dict(vars(self))
            self.x_l, self.gain_l, self.phase_l = x, gain, phase
            self.coeff_l = list(by_phase(phase, self.coeff))
            self.products = products_next
            self.gain_f1, self.phase_f1 = old["gain_l"], old["phase_l"]
            self.y, self.gain_f2, self.phase_f2 = y_next, old["gain_f1"], old["phase_f1"]
            self.r_c, self.gain_c, self.phase_c = r_next, old["gain_f2"], old["phase_f2"]
            self.r_d = old["r_c"]
            self.energy_d = old["energy_s"][2]
            # later tail stages load only for a candidate
            self.candidate_2, self.candidate_3 = (1 if candidate else 0), old["candidate_2"]
            self.energy_s = [energy_s, old["energy_s"][0] if candidate else old["energy_s"][1],
                             old["energy_s"][1] if old["candidate_2"] else old["energy_s"][2]]
            self.shift_s = [es_s1, old["shift_s"][0] if candidate else old["shift_s"][1],
                            old["shift_s"][1] if old["candidate_2"] else old["shift_s"][2]]
            if old["candidate_3"]:
                self.corr = corr_next
            if start:
                # a start clears the history, the stored values, the pending
                # corrections and the decision, and holds decisions off
                self.history = [0] * 12
                self.stored = [0] * 5
                self.stored_lowered = [False] * 5
                self.pending1 = [0] * (tl - 1)
                self.pending2 = [0] * (tl - 2)
                self.pending3 = [0] * (tl - 2)
                self.found_d = 0
                self.holdoff = self.HOLDOFF
            else:
                self.history = [old["x_l"]] + old["history"][:-1]
                self.stored = [stored_next] + old["stored"][:4]
                self.stored_lowered = [lowered_next] + old["stored_lowered"][:4]
                self.pending1 = pending_next
                self.pending2 = old["pending1"][1:]
                self.pending3 = old["pending2"]
                self.found_d = 1 if found else 0
                if old["holdoff"]:
                    self.holdoff = old["holdoff"] - 1

        self.found_o = found_o
        self.energy_o = energy_o

        # control and configuration registers
        if self.read_d[2]:
            self.tail_data = [(read_data_old >> (16 * k)) & 0xFFFF for k in range(4)]
        self.read_d = [1 if access and access_read else 0] + self.read_d[:2]
        self.access_d = 1 if access else 0
        self.run_d = run
        if write:
            self._write(addr, wdata)
        if is_cmd and run:
            self.tail_rejected = 1

    def _write(self, addr, wdata):
        if addr == 0x00:
            self.run = wdata & 1
            self.mask = (wdata >> 1) & 7
        elif addr == 0x01:
            self.tail_rejected = 0
        elif addr == 0x02:
            self.tail_addr = wdata & 0x3F
        elif 0x04 <= addr <= 0x07:
            self.tail_data[addr - 4] = wdata & 0xFFFF
        else:
            bank = (addr >> 4) - 1
            offset = addr & 0xF
            if 0 <= bank <= 2 and offset <= 8:
                if offset == 0:
                    self.pedestal[bank] = wdata & 0xFFF
                elif offset == 1:
                    self.gain_shift[bank] = wdata & 0x3
                elif offset == 2:
                    self.threshold[bank] = wdata & 0xFFFF
                elif offset == 3:
                    self.energy_shift[bank] = wdata & 0x7
                else:
                    self.coeff[bank][offset - 4] = wdata & 0xFF
