#!/usr/bin/env python3
"""Random stimulus for tpg_frame_path and the model's expected outputs."""

import argparse
import os
import random
import sys
import types

_package = types.ModuleType("tpg_model")
_package.__path__ = [os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model", "tpg_model")]
sys.modules["tpg_model"] = _package

from tpg_model.frame_path import FramePath  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from frame_path_check import check_run  # noqa: E402


# Upper latency bound of the interface, L <= 476 - WB - 17w
def latency_bounds(before, after):
    frames = before + after + 1
    return after + 8, 476 - before - 17 * frames


def pack_stimulus(s):
    value = s["smp_data"]
    value |= s["smp_mark"] << 104
    value |= s["rst_n"] << 105
    value |= s["cand_found"] << 106
    value |= s["cand_energy"] << 114
    value |= s["cmd_fast_valid"] << 194
    value |= s["cmd_fast_reset"] << 195
    value |= s["cmd_delay"] << 196
    value |= s["trig_latency"] << 200
    value |= s["win_before"] << 209
    value |= s["win_after"] << 212
    value |= s["cmd_offset"] << 215
    value |= s["reply_valid"] << 217
    value |= s["reply_addr"] << 218
    value |= s["reply_data"] << 229
    return value


def pack_outputs(o):
    value = o["part_smp"]
    value |= o["part_phase"] << 104
    value |= o["trg_data"] << 106
    value |= o["trg_first"] << 138
    value |= o["ro_data"] << 139
    value |= o["ro_valid"] << 155
    value |= o["ro_first"] << 156
    value |= o["reply_busy"] << 157
    value |= o["locked"] << 158
    value |= o["last_phase"] << 159
    value |= o["crossing"] << 161
    value |= o["events"] << 173
    value |= o["evt_dropped"] << 189
    value |= o["evt_marked"] << 190
    value |= o["evt_mark_error"] << 191
    value |= o["evt_collision"] << 192
    return value


# Windows of the full queue kind by seed; other seeds draw one
FULL_QUEUE_WINDOWS = {1: (7, 7), 2: (2, 2), 3: (3, 7), 4: (0, 0)}

# The full queue kind starts its accepts once the buffer has wrapped
FULL_QUEUE_START = 1700


class Scenario:
    """One seed's traffic: settings, command rates, mark errors and resets.

    The full queue kind applies an accept with delay 15 at every crossing, so that the queue stays full
    and every window enters it as the eighth just after a packet started, and offers a register reply
    whenever the reply buffer is free, so that a reply stands between every two event packets. Its
    latency is the upper bound of its window, or the given one."""

    def __init__(self, rng, kind, cycles=0, window=None, latency=None):
        self.rng = rng
        self.kind = kind
        self.mark_error_rate = 0.0 if kind in ("clean", "maxlat", "burst", "fullqueue") else rng.choice([0.002, 0.02])
        self.command_rate = {"clean": 0.03, "maxlat": 0.0, "burst": 0.0, "fullqueue": 0.0}.get(kind, 0.05)
        self.reset_rate = {"clean": 0.0, "maxlat": 0.0, "burst": 0.0, "fullqueue": 0.0}.get(kind, 0.0004)
        self.found_rate = rng.choice([0.05, 0.2, 0.5])
        self.junk_energy = rng.random() < 0.5
        self.small_energy = rng.random() < 0.3
        self.settings_rate = 0.001 if kind not in ("maxlat", "fullqueue") else 0.0
        self.new_settings()
        if kind == "maxlat":
            self.before, self.after = rng.choice([(2, 2), (0, 0), (7, 7), (0, 7), (7, 0), (3, 1)])
            self.latency = latency_bounds(self.before, self.after)[1]
            self.offset = 1
        if kind == "fullqueue":
            self.before, self.after = window if window else (rng.randint(0, 7), rng.randint(0, 7))
            self.latency = latency if latency is not None else latency_bounds(self.before, self.after)[1]
            # accepts stop while the last nine windows of the queue can still be sent
            frames = self.before + self.after + 1
            self.accepts_end = cycles - 9 * (6 * frames + 7) - 60
        self.mark_phase = rng.randint(0, 2)
        self.unlocked_left = rng.randint(0, 20)
        self.reset_left = 3
        self.burst_left = 0

    def new_settings(self):
        rng = self.rng
        while True:
            before = rng.randint(0, 7)
            after = rng.randint(0, 7)
            low, high = latency_bounds(before, after)
            if low <= high:
                break
        self.before, self.after = before, after
        self.latency = rng.choice([low, high, rng.randint(low, high)])
        self.offset = rng.randint(0, 2) if rng.random() < 0.95 else 3

    def cycle(self, index, fp_out):
        rng = self.rng
        s = {}
        # resets
        if self.reset_left == 0 and rng.random() < self.reset_rate:
            self.reset_left = rng.randint(1, 20)
        s["rst_n"] = 0 if self.reset_left else 1
        if self.reset_left:
            self.reset_left -= 1
            if self.reset_left == 0:
                self.unlocked_left = rng.randint(0, 10)
        # samples and marks
        s["smp_data"] = rng.getrandbits(104)
        if self.unlocked_left:
            self.unlocked_left -= 1
            s["smp_mark"] = 0
        else:
            mark = int(self.mark_phase == 0)
            if rng.random() < self.mark_error_rate:
                mark ^= 1
                if mark and rng.random() < 0.5:
                    self.mark_phase = 0
            s["smp_mark"] = mark
            self.mark_phase = (self.mark_phase + 1) % 3
        # decisions
        found = 0
        energy = 0
        for lane in range(8):
            hit = rng.random() < self.found_rate
            if self.small_energy:
                value = rng.choice([0, 1, 5, 5, 100, 1023])
            else:
                value = rng.randint(0, 1023)
            if hit:
                found |= 1 << lane
                energy |= value << (10 * lane)
            elif self.junk_energy:
                energy |= rng.randint(0, 1023) << (10 * lane)
        s["cand_found"] = found
        s["cand_energy"] = energy
        # settings
        if rng.random() < self.settings_rate:
            self.new_settings()
        s["trig_latency"] = self.latency
        s["win_before"] = self.before
        s["win_after"] = self.after
        s["cmd_offset"] = self.offset
        # fast commands
        s["cmd_fast_valid"] = 0
        s["cmd_fast_reset"] = 0
        s["cmd_delay"] = rng.randint(0, 15)
        if self.kind in ("maxlat", "burst") and index > 600 and index % 1500 == 600:
            self.burst_left = 30
        if self.kind == "fullqueue":
            if FULL_QUEUE_START <= index < self.accepts_end and index % 3 == 0:
                s["cmd_fast_valid"] = 1
                s["cmd_delay"] = 15
        elif self.burst_left:
            if index % 3 == 0:
                s["cmd_fast_valid"] = 1
                s["cmd_delay"] = 15 if self.kind == "maxlat" else rng.randint(0, 15)
                self.burst_left -= 1
        elif rng.random() < self.command_rate:
            s["cmd_fast_valid"] = 1
            s["cmd_fast_reset"] = int(rng.random() < 0.15)
        # replies, as the register map sends them
        s["reply_valid"] = 0
        reply_rate = 0.5 if self.kind == "maxlat" else 0.01
        if rng.random() < reply_rate and (not fp_out["reply_busy"] or rng.random() < 0.2):
            s["reply_valid"] = 1
        if self.kind == "fullqueue":
            s["reply_valid"] = int(not fp_out["reply_busy"])
        s["reply_addr"] = rng.getrandbits(11)
        s["reply_data"] = rng.getrandbits(16)
        return s


def run(seed, cycles, kind):
    rng = random.Random(seed)
    scenario = Scenario(rng, kind, cycles, FULL_QUEUE_WINDOWS.get(seed))
    model = FramePath()
    outputs = model.outputs()
    stimulus = []
    expected = []
    for index in range(cycles):
        s = scenario.cycle(index, outputs)
        if s["rst_n"]:
            outputs = model.step(s)
        else:
            outputs = model.reset()
        stimulus.append(s)
        expected.append(dict(outputs))
    return stimulus, expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--kind", default="random", choices=["random", "clean", "maxlat", "burst", "fullqueue"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stimulus, expected = run(args.seed, args.cycles, args.kind)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stimulus.hex"), "w") as f:
        for s in stimulus:
            f.write(f"{pack_stimulus(s):064x}\n")
    with open(os.path.join(args.out, "expected.hex"), "w") as f:
        for o in expected:
            f.write(f"{pack_outputs(o):064x}\n")
    print(check_run(stimulus, expected))


if __name__ == "__main__":
    main()
