#!/usr/bin/env python3
"""Check the partition model against the lane arithmetic written out per channel.

With configuration and tail memory held still, each channel's decisions are
computed crossing by crossing from the interface specification's formulas and
compared with the model's cand_found and cand_energy.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from partition_vectors import Partition, Stimulus  # noqa: E402

LATENCY = 6          # edges from the one that takes a sample in to the one that sends its decision out
START_DELAY = 1      # RUN write at the port to the first sample the lane keeps
HOLDOFF_SAMPLES = 21  # kept samples whose decisions are suppressed


def sat20(value):
    return max(-(1 << 19), min((1 << 19) - 1, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def reference_channel(lane, channel, samples, first_unmasked, tail_len):
    """samples: list of 13-bit words of one channel, crossing 0 first.
    Returns the decision reported with each sample: (found, energy)."""
    width = min(12, 64 // tail_len)
    pedestal = lane.pedestal[channel]
    gain_shift = lane.gain_shift[channel]
    threshold = lane.threshold[channel]
    energy_shift = lane.energy_shift[channel]
    coeff = [signed(c, 8) for c in lane.coeff[channel]]
    x = []
    stored = {}
    pending = {}
    decisions = []
    for n, word in enumerate(samples):
        code, gain = word & 0xFFF, word >> 12
        value = code - pedestal
        x.append(value << gain_shift if gain else value)
        y = sum(coeff[k] * (x[n - k] if n - k >= 0 else 0) for k in range(5)) >> 6
        r = sat20(y - pending.get(n, 0))
        stored[n] = r
        found, energy = 0, 0
        if n >= 1:
            m = stored[n - 1]
            left = stored.get(n - 2, 0)
            if n >= first_unmasked and m > left and m >= r and m > threshold:
                found = 1
                energy = min(1023, m >> energy_shift)
                msb = energy.bit_length() - 1
                address = (channel << 4) | ((samples[n - 1] >> 12) << 3) | max(0, msb - 2)
                word_t = lane.memory[address]
                for i in range(tail_len):
                    t = (word_t >> (width * i)) & ((1 << width) - 1)
                    if i:
                        t = signed(t, width)
                    corr = ((energy * t) << energy_shift) >> (width - 1)
                    if i == 0:
                        stored[n] = sat20(r - corr)
                    else:
                        pending[n + i] = sat20(pending.get(n + i, 0) + corr)
        decisions.append((found, energy))
    return decisions


def run(seed, tail_len, cycles, swing=False, restart=False):
    rng = random.Random(seed)
    partition = Partition(tail_len=tail_len)
    stimulus = Stimulus(rng, tail_len, swing=swing)
    for lane in range(2):
        stimulus.configure(lane)
        stimulus.fill_tail(lane)
    run_writes = {}
    inputs_log = []
    outputs_log = []
    cycle = 0
    reset_cycles = 3
    pending = list(stimulus.commands)
    stimulus.commands = []
    pending += [((lane << 7) | 0x00, 1, 1, 0) for lane in range(2)]
    if restart:
        # run a while, stop both lanes, restart them on whatever they hold
        pending += [None] * rng.randint(300, 600)
        pending += [((lane << 7) | 0x00, 0, 1, 0) for lane in range(2)]
        pending += [None] * rng.randint(0, 20)
        pending += [((lane << 7) | 0x00, 1, 1, 0) for lane in range(2)]
    while cycle < cycles:
        inputs = {"rst_core_n": 0 if cycle < reset_cycles else 1}
        phase = cycle % 3
        data = 0
        for lane in range(2):
            data |= stimulus.channels[lane][phase].next_sample() << (13 * lane)
        inputs.update(smp_data=data, smp_phase=phase, cfg_addr=0, cfg_wdata=0, cfg_write=0, cfg_read=0)
        command = pending.pop(0) if cycle >= reset_cycles and pending and cycle % 2 == 0 else None
        if command:
            addr, wdata, write, read = command
            inputs.update(cfg_addr=addr, cfg_wdata=wdata, cfg_write=write, cfg_read=read)
            if addr & 0x7F == 0 and write and wdata & 1:
                run_writes[addr >> 7] = cycle
        inputs_log.append(inputs)
        outputs_log.append(partition.step(inputs))
        cycle += 1

    checked = pulses = 0
    for lane_index, lane in enumerate(partition.lanes):
        first = run_writes[lane_index] + START_DELAY
        for channel in range(3):
            cycles_of = [c for c in range(first, cycles - LATENCY) if inputs_log[c]["smp_phase"] == channel]
            samples = [(inputs_log[c]["smp_data"] >> (13 * lane_index)) & 0x1FFF for c in cycles_of]
            first_unmasked = next(n for n, c in enumerate(cycles_of) if c - first >= HOLDOFF_SAMPLES)
            decisions = reference_channel(lane, channel, samples, first_unmasked, tail_len)
            for n, c in enumerate(cycles_of):
                out = outputs_log[c + LATENCY]
                got = ((out["cand_found"] >> lane_index) & 1, (out["cand_energy"] >> (10 * lane_index)) & 0x3FF)
                if got != decisions[n]:
                    print(f"MISMATCH seed {seed} lane {lane_index} channel {channel} crossing {n} "
                          f"cycle {c}: reference {decisions[n]} model {got}")
                    return False, checked, pulses
                checked += 1
                pulses += decisions[n][0]
    return True, checked, pulses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=10)
    parser.add_argument("--cycles", type=int, default=6000)
    parser.add_argument("--tail-len", type=int, default=5)
    args = parser.parse_args()
    total = total_pulses = 0
    # even seeds check a restart of running lanes; the last seed runs
    # full-scale swings that saturate the corrected values
    for seed in range(1, args.seeds + 2):
        ok, checked, pulses = run(seed, args.tail_len, args.cycles, swing=seed > args.seeds, restart=seed % 2 == 0)
        if not ok:
            print("REFERENCE FAIL")
            sys.exit(1)
        total += checked
        total_pulses += pulses
    print(f"REFERENCE PASS {total} decisions, {total_pulses} pulses, tail_len {args.tail_len}")


if __name__ == "__main__":
    main()
