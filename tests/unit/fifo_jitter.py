#!/usr/bin/env python3
"""Command FIFO handshake with synchronizer jitter, on the model.

In silicon a synchronizer's first stage can resolve a changing input to its old
value, which moves the crossing by one cycle. Here every first stage takes the
old value at random when the other side changed it since the last sample, and
the run checks the FIFO's rules under resets of both domains at their minimum
lengths and longer:

- commands are delivered in push order, none twice, and none lost outside core resets
  (a downlink reset alone loses no command that was pushed),
- the write pointer never runs more than eight entries ahead of the read pointer,
- after a core reset, no command pushed before its release is delivered,
- the first command pushed 8 clk_dl cycles after the later release is delivered.
"""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from tpg_model.downlink import CmdFifo, ResetSync  # noqa: E402


class JitterFifo(CmdFifo):
    def __init__(self, rng, probability, no_discard=False):
        self.rng = rng
        self.probability = probability
        self.no_discard = no_discard
        self.old = {}
        super().__init__()

    def late(self, name, value):
        """The value a first stage captures: the old one now and then, if it just changed."""
        old = self.old.get(name, value)
        if old != value and self.rng.random() < self.probability:
            return old
        return value

    def step_write(self, inputs):
        read_gray = self.read_gray
        ready = self.ready
        self.read_gray = self.late("read_gray", read_gray)
        self.ready = self.late("ready", ready)
        result = super().step_write(inputs)
        self.read_gray = read_gray
        self.ready = ready
        self.old["read_gray"] = read_gray
        self.old["ready"] = ready
        return result

    def step_read(self, inputs):
        write_gray = self.write_gray
        active = self.active
        self.write_gray = self.late("write_gray", write_gray)
        self.active = self.late("active", active)
        if self.no_discard and inputs["rd_run"]:
            self.ready = 1
        result = super().step_read(inputs)
        self.write_gray = write_gray
        self.active = active
        self.old["write_gray"] = write_gray
        self.old["active"] = active
        return result


def run(seed, cycles, probability, no_discard=False):
    rng = random.Random(seed)
    core_half = 4158350
    dl_half = 3 * core_half + rng.choice([0, 0, 7919, -6007, 113])
    dl_phase = rng.randrange(1, 2 * dl_half)
    fifo = JitterFifo(rng, probability, no_discard)
    core_sync = ResetSync()
    dl_sync = ResetSync()
    rst_core_n = 0
    rst_dl_n = 0

    # reset plan in fs: (start, end) for core alone, downlink alone, both
    end_time = cycles * 2 * core_half
    core_resets = [(0, 40 * 2 * core_half)]
    dl_resets = [(0, 10 * 2 * dl_half)]
    short_core = []
    time = 200 * 2 * core_half
    while time < end_time - 400 * 2 * core_half:
        kind = rng.random()
        if kind < 0.1:
            # shorter than the minimum: order and occupancy must still hold
            short_core.append((time, time + rng.randrange(2, 16) * 2 * core_half))
        elif kind < 0.45:
            core_resets.append((time, time + rng.choice([16, 16, 17, 25, 60]) * 2 * core_half))
        elif kind < 0.9:
            dl_resets.append((time, time + rng.choice([8, 8, 9, 15]) * 2 * dl_half))
        else:
            core_resets.append((time, time + 30 * 2 * core_half))
            dl_resets.append((time + rng.randrange(0, 20 * core_half), time + 30 * 2 * core_half))
        time += rng.randrange(150, 400) * 2 * core_half

    core_resets_all = core_resets + short_core

    def in_reset(t, intervals):
        return any(a <= t < b for a, b in intervals)

    events = []
    for i in range(cycles):
        events.append((2 * core_half * i, 0, i))
        events.append((core_half + 2 * core_half * i, 1, i))
    j = 0
    while dl_phase + 2 * dl_half * j < end_time:
        events.append((dl_phase + 2 * dl_half * j - dl_half, 2, j))
        events.append((dl_phase + 2 * dl_half * j, 3, j))
        j += 1
    events.sort()

    pushed = {}
    delivered = []
    errors = []
    for t, kind, index in events:
        if kind == 0 or kind == 2:
            rst_core_n = int(not in_reset(t, core_resets_all))
            rst_dl_n = int(not in_reset(t, dl_resets))
            if not (rst_core_n or rst_dl_n):
                core_sync.clear()
                dl_sync.clear()
                fifo.reset_read()
                fifo.reset_write()
                fifo.old = {}
        elif kind == 1:
            both_n = rst_core_n | rst_dl_n
            run_flag = core_sync.run
            held = not core_sync.fifo_run
            core_sync.step({"rst_n": rst_core_n, "both_n": both_n})
            if not both_n or held:
                fifo.reset_read()
            else:
                fifo.step_read({"rd_run": run_flag})
                if fifo.cmd_valid:
                    delivered.append((t, fifo.cmd_data))
        else:
            both_n = rst_core_n | rst_dl_n
            run_flag = dl_sync.run
            held = not dl_sync.fifo_run
            dl_sync.step({"rst_n": rst_dl_n, "both_n": both_n})
            if not both_n or held:
                fifo.reset_write()
            else:
                before = fifo.write_count
                fifo.step_write({"wr_run": run_flag, "wr_valid": 1, "wr_data": index})
                if fifo.write_count != before:
                    pushed[index] = t
        occupancy = (fifo.write_count - fifo.read_count) & 0xF
        if occupancy > 8:
            errors.append(f"{t} fs: {occupancy} entries")

    # order, duplicates, loss
    numbers = [n for _, n in delivered]
    if numbers != sorted(set(numbers)):
        errors.append("delivered out of order or twice")
    starts = [a for a, _ in core_resets_all] + [a for a, _ in dl_resets]
    delivered_set = set(numbers)
    for number, t in pushed.items():
        near_reset = any(a - 40 * 2 * core_half <= t <= b + 8 * 2 * dl_half
                         for a, b in core_resets_all)
        if not near_reset and t < end_time - 20 * 2 * core_half and number not in delivered_set:
            errors.append(f"command {number} pushed at {t} fs lost outside any reset")
    # nothing pushed before a core release is delivered after it
    for a, b in core_resets:
        for t, number in delivered:
            if t > b and pushed.get(number, t) < b:
                errors.append(f"command {number} pushed before the core release at {b} fs delivered at {t} fs")
    # a push on every clk_dl edge: the first edge 8 cycles after the later release must be taken
    waits = {"core": 0.0, "downlink": 0.0}
    releases = [(b, dl_resets, "core") for _, b in core_resets]
    releases += [(b, core_resets_all, "downlink") for _, b in dl_resets]
    for b, other, kind in releases:
        if in_reset(b, other):
            continue
        edge = -(-(b + 8 * 2 * dl_half - dl_phase) // (2 * dl_half))
        edge_time = dl_phase + 2 * dl_half * edge
        if edge_time >= end_time or any(b < a <= edge_time for a in starts):
            continue
        if edge not in pushed:
            errors.append(f"clk_dl edge {edge}, 8 cycles after the release at {b} fs, not taken")
        first = min(t for t in pushed.values() if t > b)
        waits[kind] = max(waits[kind], (first - b) / (2 * dl_half))
    return len(pushed), len(delivered), errors, waits


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--runs", type=int, default=20)
    parser.add_argument("--cycles", type=int, default=40000)
    parser.add_argument("--probability", type=float, default=0.5)
    parser.add_argument("--no-discard", action="store_true",
                        help="raise ready at once after a core reset, without discarding (must fail)")
    args = parser.parse_args()
    failed = 0
    for seed in range(args.runs):
        pushes, deliveries, errors, waits = run(seed, args.cycles, args.probability, args.no_discard)
        print(f"seed {seed}: {pushes} pushed, {deliveries} delivered, {len(errors)} errors, "
              f"first push at most {waits['core']:.2f} clk_dl cycles after a core release and "
              f"{waits['downlink']:.2f} after a downlink release")
        for text in errors[:5]:
            print("  " + text)
        failed += bool(errors)
    if failed:
        raise SystemExit(f"{failed} runs failed")
    print("FIFO JITTER PASS")


if __name__ == "__main__":
    main()
