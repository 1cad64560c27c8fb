#!/usr/bin/env python3
"""Random stimulus for tpg_partition and the model's expected outputs."""

import argparse
import copy
import math
import os
import random
import sys
import types

# Load the model package without its __init__, so that this test needs only
# the partition's own model files.
_package = types.ModuleType("tpg_model")
_package.__path__ = [os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "tpg_model")]
sys.modules["tpg_model"] = _package

from tpg_model.partition import Partition  # noqa: E402

SHAPE = [0.55, 1.0, 0.72, 0.45, 0.26, 0.14, 0.07, 0.03]


class Channel:
    """ADC samples of one channel: pedestal, noise and summed pulses."""

    def __init__(self, rng, swing=False):
        self.rng = rng
        self.swing = swing
        self.pedestal = 2048 if swing else rng.randint(80, 600)
        self.gain_shift = 3 if swing else rng.randint(0, 3)
        self.pending = [0.0] * (len(SHAPE) + 1)
        self.rate = rng.choice([0.02, 0.06, 0.15, 0.3])
        self.toggle = 0

    def next_sample(self):
        rng = self.rng
        # full-scale swings every other crossing drive the sums to saturation
        if self.swing and rng.random() < 0.9:
            self.toggle ^= 1
            return (1 << 12) | (4095 if self.toggle else 0)
        if rng.random() < self.rate:
            amplitude = math.exp(rng.uniform(math.log(8), math.log(40000)))
            for k, s in enumerate(SHAPE):
                self.pending[k] += amplitude * s
        signal = self.pending.pop(0)
        self.pending.append(0.0)
        value = self.pedestal + signal + rng.gauss(0, 2.5)
        if value <= 4095:
            return max(0, int(value))
        low = self.pedestal + signal / (1 << self.gain_shift)
        return (1 << 12) | min(4095, int(low))


class Stimulus:
    def __init__(self, rng, tail_len, stress=False, swing=False):
        self.rng = rng
        self.stress = stress or swing
        self.swing = swing
        self.tail_len = tail_len
        self.width = min(12, 64 // tail_len)
        self.channels = [[Channel(rng, swing) for _ in range(3)] for _ in range(2)]
        self.commands = []
        self.gap = 0
        self.phase = 0
        self.reset_left = 0
        self.running = [0, 0]

    # register traffic
    def write(self, lane, offset, value):
        self.commands.append(((lane << 7) | offset, value & 0xFFFF, 1, 0))

    def read(self, lane, offset):
        self.commands.append(((lane << 7) | offset, self.rng.getrandbits(16), 0, 1))

    def random_channel_register(self, lane, channel):
        rng = self.rng
        source = self.channels[lane][channel]
        base = 0x10 + 16 * channel
        choice = rng.randrange(9)
        if choice == 0:
            self.write(lane, base, source.pedestal + rng.randint(-3, 3) + (rng.getrandbits(4) << 12))
        elif choice == 1:
            self.write(lane, base + 1, rng.choice([source.gain_shift, rng.getrandbits(16)]))
        elif choice == 2:
            self.write(lane, base + 2, rng.choice([rng.randint(0, 600), rng.randint(0, 60), 0xFFFF, 0]))
        elif choice == 3:
            self.write(lane, base + 3, rng.choice([0, 1, 2, 3, 4, rng.getrandbits(16)]))
        else:
            self.write(lane, base + choice, self.random_coeff(choice - 4))

    def random_coeff(self, tap):
        rng = self.rng
        if self.swing:
            return 0x80 if tap % 2 else 127
        if self.stress:
            return rng.choice([127, 127, 0x80, rng.getrandbits(8)])
        if rng.random() < 0.8:
            return [40, 100, 127, 90, 50][tap] + rng.randint(-30, 0)
        return rng.getrandbits(8)

    def random_tail_word(self):
        rng = self.rng
        width = self.width
        word = 0
        for i in range(self.tail_len):
            if i == 0:
                t = rng.randint(0, (1 << width) - 1)
            elif self.swing:
                t = 0 if i % 2 else (1 << (width - 1)) - 1
            elif self.stress:
                t = rng.choice([1 << (width - 1), (1 << (width - 1)) - 1, rng.getrandbits(width)])
            elif rng.random() < 0.7:
                t = rng.randint(0, (1 << (width - 1)) - 1) >> rng.randint(0, 3)
            else:
                t = rng.getrandbits(width)
            word |= t << (width * i)
        return word | (rng.getrandbits(64) >> (width * self.tail_len) << (width * self.tail_len))

    def configure(self, lane):
        rng = self.rng
        for channel in range(3):
            source = self.channels[lane][channel]
            base = 0x10 + 16 * channel
            self.write(lane, base, source.pedestal + rng.randint(-2, 2))
            self.write(lane, base + 1, source.gain_shift)
            self.write(lane, base + 2, rng.choice([rng.randint(0, 400), rng.randint(0, 40)]))
            if self.swing:
                self.write(lane, base, 2048)
                self.write(lane, base + 1, 3)
            self.write(lane, base + 3, 7 if self.swing else rng.randint(5, 7) if self.stress else rng.randint(0, 4))
            for tap in range(5):
                self.write(lane, base + 4 + tap, self.random_coeff(tap))

    def load_tail(self, lane, count):
        rng = self.rng
        for _ in range(count):
            self.write(lane, 0x02, rng.choice([rng.getrandbits(6), rng.getrandbits(6) & 0x2F]))
            word = self.random_tail_word()
            for k in range(4):
                self.write(lane, 0x04 + k, word >> (16 * k))
            self.write(lane, 0x03, rng.choice([1, 1, 1, 3]))
            if rng.random() < 0.3:
                self.write(lane, 0x02, rng.getrandbits(6))
                self.write(lane, 0x03, 2)
                for k in range(4):
                    self.read(lane, 0x04 + k)

    def fill_tail(self, lane):
        for address in range(64):
            self.write(lane, 0x02, address)
            word = self.random_tail_word()
            for k in range(4):
                self.write(lane, 0x04 + k, word >> (16 * k))
            self.write(lane, 0x03, 1)

    def start(self, lane):
        self.write(lane, 0x00, 1 | self.random_mask() << 1)
        self.running[lane] = 1

    # MASK (LANE_CTRL bits 3..1): mostly clear, sometimes one, two or three channels
    def random_mask(self):
        return self.rng.choice([0, 0, 0, 1, 2, 4, 3, 5, 6, 7])

    def stop(self, lane):
        self.write(lane, 0x00, self.rng.choice([0, 0xFFFE]))
        self.running[lane] = 0

    def setup(self):
        for lane in range(2):
            self.configure(lane)
            self.fill_tail(lane)
            self.load_tail(lane, 4)
            self.start(lane)

    def random_event(self):
        rng = self.rng
        lane = rng.randrange(2)
        event = rng.random()
        if event < 0.35:
            self.random_channel_register(lane, rng.randrange(3))
        elif event < 0.6:
            self.read(lane, rng.choice([0, 1, 2, 3, 4, 5, 6, 7, 8, 0x0F, 0x40, 0x7F])
                      if rng.random() < 0.3 else 0x10 * rng.randint(1, 3) + rng.randrange(10))
        elif event < 0.7:
            self.write(lane, 0x03, rng.randint(0, 3))
            self.read(lane, 0x01)
        elif event < 0.75:
            if self.running[lane] and rng.random() < 0.5:
                self.write(lane, 0x00, 1 | self.random_mask() << 1)
            else:
                self.write(lane, 0x01, rng.getrandbits(16))
        elif event < 0.85:
            if self.running[lane]:
                self.stop(lane)
                self.load_tail(lane, rng.randint(0, 3))
                if rng.random() < 0.3:
                    self.read(lane, 0x01)
                    return
            self.start(lane)
        elif event < 0.9:
            self.write(lane, rng.choice([0x08, 0x0C, 0x19, 0x1F, 0x40, 0x7E]), rng.getrandbits(16))
        else:
            self.write(lane, 0x02, rng.getrandbits(16))
            self.write(lane, 0x04 + rng.randrange(4), rng.getrandbits(16))

    def next_inputs(self, cycle, total):
        rng = self.rng
        inputs = {"rst_core_n": 1, "scan_in": rng.getrandbits(8)}

        # core reset
        if self.reset_left:
            self.reset_left -= 1
            inputs["rst_core_n"] = 0
        elif cycle > 200 and rng.random() < 2.0 / total:
            self.reset_left = rng.randint(1, 16)
            inputs["rst_core_n"] = 0
        if inputs["rst_core_n"] == 0:
            self.commands = []
            self.running = [0, 0]
            if self.reset_left == 0:
                self.setup()

        # samples
        if rng.random() < 0.0005:
            self.phase = rng.randrange(4)
        data = 0
        for lane in range(2):
            data |= self.channels[lane][self.phase % 3].next_sample() << (13 * lane)
        inputs["smp_data"] = data
        inputs["smp_phase"] = self.phase
        self.phase = (self.phase + 1) % 3

        # register bus
        if not self.commands and rng.random() < 0.02:
            self.random_event()
        addr, wdata, write, read = rng.getrandbits(8), rng.getrandbits(16), 0, 0
        if self.gap:
            self.gap -= 1
        elif self.commands and inputs["rst_core_n"]:
            addr, wdata, write, read = self.commands.pop(0)
            if write and rng.random() < 0.05:
                read = 1
            self.gap = rng.choice([0, 1, 1, 2, 3, 6])
        inputs.update(cfg_addr=addr, cfg_wdata=wdata, cfg_write=write, cfg_read=read)
        return inputs


def pack_stimulus(inputs):
    word = inputs["smp_data"]
    word |= inputs["smp_phase"] << 26
    word |= inputs["cfg_addr"] << 28
    word |= inputs["cfg_wdata"] << 36
    word |= inputs["cfg_write"] << 52
    word |= inputs["cfg_read"] << 53
    word |= inputs["rst_core_n"] << 54
    word |= inputs["scan_in"] << 55
    return word


def pack_outputs(outputs):
    word = outputs["cand_found"]
    word |= outputs["cand_energy"] << 2
    word |= outputs["cfg_rdata"] << 22
    word |= outputs["cfg_rvalid"] << 38
    word |= outputs["scan_out"] << 39
    return word


def stop_on_pulse(rng, partition, stimulus):
    """Now and then, stop a lane so that its last datapath edge leaves a
    found pulse in its decision register, then restart it."""
    if stimulus.commands or stimulus.gap or stimulus.reset_left or rng.random() > 0.005:
        return
    ahead = copy.deepcopy(partition)
    idle = {"rst_core_n": 1}
    ahead.step(idle)
    ahead.step(idle)
    for index, lane in enumerate(ahead.lanes):
        if lane.found_d and lane.run and stimulus.running[index]:
            stimulus.stop(index)
            stimulus.load_tail(index, rng.randint(0, 1))
            stimulus.start(index)
            return


def check_interface(cycle, inputs, outputs, partition, stopped, tail_reads):
    """Rules of the interface specification that the model must keep."""
    if not outputs["cfg_rvalid"] and outputs["cfg_rdata"]:
        raise AssertionError(f"cycle {cycle}: read data without cfg_rvalid")
    for index, lane in enumerate(partition.lanes):
        if stopped[index]:
            if (outputs["cand_found"] >> index) & 1 or (outputs["cand_energy"] >> (10 * index)) & 0x3FF:
                raise AssertionError(f"cycle {cycle}: stopped lane {index} reports a pulse")
        if lane.read_d[0]:
            tail_reads.append((cycle + 3, index, lane.ram_addr))
    # a tail read is in TAIL_DATA four edges after the one that takes the command in
    for due, index, address in list(tail_reads):
        if inputs["cfg_write"] and inputs["cfg_addr"] >> 7 == index:
            tail_reads.remove((due, index, address))
        elif due == cycle:
            tail_reads.remove((due, index, address))
            lane = partition.lanes[index]
            word = sum(w << (16 * k) for k, w in enumerate(lane.tail_data))
            if word != lane.memory[address]:
                raise AssertionError(f"cycle {cycle}: tail read of lane {index} not in TAIL_DATA")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--tail-len", type=int, default=5)
    parser.add_argument("--stress", action="store_true", help="extreme coefficients, shifts and tails")
    parser.add_argument("--swing", action="store_true", help="full-scale swings that saturate the sums")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    partition = Partition(tail_len=args.tail_len)
    stimulus = Stimulus(rng, args.tail_len, args.stress, args.swing)
    stimulus.reset_left = 4
    counts = {"found": 0, "rvalid": 0, "tail_reads": 0, "rejected": 0, "starts": 0, "frozen_on_pulse": 0}
    rejected_before = [0, 0]
    tail_reads = []

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as stim, \
            open(os.path.join(args.out, "expected.hex"), "w") as expect:
        for cycle in range(args.cycles):
            stop_on_pulse(rng, partition, stimulus)
            inputs = stimulus.next_inputs(cycle, args.cycles)
            stopped = [not lane.run for lane in partition.lanes]
            outputs = partition.step(inputs)
            stim.write(f"{pack_stimulus(inputs):016x}\n")
            expect.write(f"{pack_outputs(outputs):016x}\n")
            counts["found"] += bin(outputs["cand_found"]).count("1")
            counts["rvalid"] += outputs["cfg_rvalid"]
            check_interface(cycle, inputs, outputs, partition, stopped, tail_reads)
            for index, lane in enumerate(partition.lanes):
                counts["tail_reads"] += lane.read_d[2]
                counts["starts"] += 1 if lane.run and not lane.run_d else 0
                counts["rejected"] += lane.tail_rejected and not rejected_before[index]
            rejected_before = [lane.tail_rejected for lane in partition.lanes]
            for lane in partition.lanes:
                counts["frozen_on_pulse"] += lane.found_d and not lane.run and lane.run_d
    print(" ".join(f"{key}={value}" for key, value in counts.items()))


if __name__ == "__main__":
    main()
