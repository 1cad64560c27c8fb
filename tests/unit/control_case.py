#!/usr/bin/env python3
"""Write control test cases (stimulus and expected outputs) for control_tb.sv."""

import argparse
import os
import random

from control_model import CORE_FIELDS, OUT_FIELDS, ControlModel, pack

CORE_HALF = 4158350
DL_HALF = 3 * CORE_HALF

TOP_WRITES = (0x01, 0x02, 0x03, 0x05, 0x0C, 0x00, 0x04, 0x06, 0x0D, 0x0E, 0xFF)


def packet(write, address, data=0):
    first = 0xC0 | (write << 5) | (address >> 6)
    second = 0x80 | (address & 0x3F)
    if not write:
        return [first, second]
    return [first, second, 0x80 | (data >> 10), 0x80 | ((data >> 4) & 0x3F), 0x80 | ((data & 0xF) << 2)]


def write_data(rng, offset):
    if offset == 0x01:
        return rng.choice([rng.randrange(0, 600), 10, 9, 389, 390, 214, 215, 100, 0x0264, 0xFFFF])
    if offset == 0x02:
        return rng.choice([0x0022, 0x0077, 0x0070, 0x0007, rng.randrange(0, 1 << 16)])
    if offset == 0x03:
        return rng.randrange(0, 4) | rng.choice([0, 0xFFF0])
    return rng.randrange(0, 1 << 16)


def command_bytes(rng):
    """One downlink item: its bytes, with filler bytes allowed between them."""
    kind = rng.random()
    if kind < 0.25:
        return [0x40 | rng.randrange(16)]
    if kind < 0.32:
        return [0x50]
    if kind < 0.37:
        return [rng.choice([rng.randrange(1, 0x40), rng.randrange(0x51, 0x80), rng.randrange(0x80, 0xC0)])]
    if kind < 0.42:
        # abandoned packet, then a new one
        return [0xC0 | rng.randrange(64), 0x80 | rng.randrange(64)][: rng.randrange(1, 3)] + command_bytes(rng)
    write = int(rng.random() < 0.6)
    block = rng.choice([0, 0, 0, 1, 2, 3, 4, 5, 7])
    if block == 0:
        offset = rng.choice(TOP_WRITES) if write else rng.randrange(0, 16)
    else:
        offset = rng.randrange(256)
    address = (block << 8) | offset
    data = write_data(rng, offset) if block == 0 else rng.randrange(1 << 16)
    return packet(write, address, data)


def downlink_bytes(rng, count, gap):
    stream = []
    while len(stream) < count:
        for byte in command_bytes(rng):
            while rng.random() < gap:
                stream.append(rng.choice([0x00, 0x00, 0x40 | rng.randrange(16), 0x50]))
            stream.append(byte)
    return stream[:count]


def in_intervals(time, intervals):
    return any(start <= time < end for start, end in intervals)


def core_entries(rng, count, core_half, core_resets):
    entries = []
    events = 0
    busy = 0
    for i in range(count):
        time = 2 * core_half * i
        if rng.random() < 0.05:
            busy = 1 - busy
        events = (events + (rng.random() < 0.05)) & 0xFFFF
        values = {
            "part_rdata": rng.getrandbits(64),
            "part_rvalid": sum(1 << p for p in range(4) if rng.random() < 0.02),
            "evt_dropped": int(rng.random() < 0.03),
            "evt_marked": int(rng.random() < 0.03),
            "evt_mark_error": int(rng.random() < 0.03),
            "evt_collision": int(rng.random() < 0.03),
            "events": events,
            "crossing": (i // 3) & 0xFFF,
            "last_phase": rng.randrange(3),
            "locked": int(i > 50),
            "reply_busy": busy,
            "rst_core_n": int(not in_intervals(time, core_resets)),
        }
        entries.append(pack(CORE_FIELDS, values))
    return entries


def dl_entries(stream, dl_phase, dl_half, dl_resets):
    entries = []
    for j, byte in enumerate(stream):
        time = dl_phase + 2 * dl_half * j - dl_half
        entries.append((byte, int(not in_intervals(time, dl_resets))))
    return entries


def random_resets(rng, end, core_half, dl_half, count):
    """Reset intervals in fs: core alone, downlink alone and both, of legal and short lengths."""
    core = []
    dl = []
    for _ in range(count):
        start = rng.randrange(end // 10, end)
        kind = rng.random()
        if kind < 0.4:
            cycles = rng.choice([16, 17, 20, 30, rng.randrange(2, 16)])
            core.append((start, start + cycles * 2 * core_half))
        elif kind < 0.8:
            cycles = rng.choice([8, 9, 12, rng.randrange(1, 8)])
            dl.append((start, start + cycles * 2 * dl_half))
        else:
            skew = rng.randrange(-20 * core_half, 20 * core_half)
            core.append((start, start + 40 * 2 * core_half))
            dl.append((start + skew, start + skew + 12 * 2 * dl_half))
    return core, dl


def sweep_resets(core_half, dl_half, dl_phase, period, count):
    """A fast command every `period` clk_dl cycles, each followed by a reset that falls on a
    different cycle of its pointer update (downlink alone and core alone in turn)."""
    commands = []
    core = []
    dl = []
    for n in range(count):
        byte_cycle = 30 + period * n
        commands.append(byte_cycle)
        byte_edge = dl_phase + 2 * dl_half * byte_cycle
        if n % 2 == 0:
            offset = (n // 2) % 6 - 3
            start = byte_edge + 2 * dl_half * offset - dl_half
            dl.append((start, start + 8 * 2 * dl_half))
        else:
            k = -(-(byte_edge - core_half) // (2 * core_half))
            offset = (n // 2) % 8 - 5
            start = 2 * core_half * (k + 5 + offset)
            core.append((start, start + 16 * 2 * core_half))
    return commands, core, dl


def check_arrivals(model, core_half):
    """Every delivered command arrives in core cycle k+5, where core edge k is the first after its push."""
    misses = 0
    for cycle, time in model.arrivals:
        k = -(-(time - core_half) // (2 * core_half))
        misses += cycle != k + 5
    return misses


def build_case(name, seed, core_cycles, dl_half, sweep=False):
    rng = random.Random(seed)
    core_half = CORE_HALF
    while True:
        dl_phase = rng.randrange(dl_half + 1000, dl_half + 2 * dl_half)
        end = core_cycles * 2 * core_half
        dl_cycles = (end - dl_phase) // (2 * dl_half) + 2
        start_core = (0, 20 * 2 * core_half + rng.randrange(-6, 6) * core_half)
        start_dl = (0, dl_phase + 8 * 2 * dl_half + rng.randrange(-3, 3) * dl_half)
        if sweep:
            commands, core_resets, dl_resets = sweep_resets(core_half, dl_half, dl_phase, 40,
                                                            (dl_cycles - 60) // 40)
            stream = [0] * dl_cycles
            for index, cycle in enumerate(commands):
                stream[cycle] = 0x40 | (index & 0xF)
                stream[cycle - 1] = 0x50 if index % 3 == 0 else 0
        else:
            stream = downlink_bytes(rng, dl_cycles, 0.3)
            core_resets, dl_resets = random_resets(rng, end, core_half, dl_half, core_cycles // 2500)
        core_resets.append(start_core)
        dl_resets.append(start_dl)
        case = {
            "core_half_fs": core_half,
            "dl_half_fs": dl_half,
            "dl_phase_fs": dl_phase,
            "core": core_entries(rng, core_cycles, core_half, core_resets),
            "dl": dl_entries(stream, dl_phase, dl_half, dl_resets),
        }
        model = ControlModel()
        try:
            expected = model.run(case)
        except ValueError:
            continue
        return case, expected, model


def write_case(directory, case, expected):
    os.makedirs(directory, exist_ok=True)
    core_digits = (sum(w for _, w in CORE_FIELDS) + 3) // 4
    out_digits = (sum(w for _, w in OUT_FIELDS) + 3) // 4
    with open(os.path.join(directory, "params.hex"), "w") as f:
        for value in (case["core_half_fs"], case["dl_half_fs"], case["dl_phase_fs"],
                      len(case["core"]), len(case["dl"])):
            f.write(f"{value:016x}\n")
    with open(os.path.join(directory, "core.hex"), "w") as f:
        for entry in case["core"]:
            f.write(f"{entry:0{core_digits}x}\n")
    with open(os.path.join(directory, "dl.hex"), "w") as f:
        for byte, rst in case["dl"]:
            f.write(f"{rst << 8 | byte:03x}\n")
    with open(os.path.join(directory, "expected.hex"), "w") as f:
        for entry in expected:
            f.write(f"{entry:0{out_digits}x}\n")


CASES = (
    # name, seed, core cycles, clk_dl half period, sweep
    ("nominal", 1, 30000, DL_HALF, False),
    ("nominal_b", 2, 30000, DL_HALF, False),
    ("slow_dl", 3, 30000, DL_HALF + 37013, False),
    ("fast_dl", 4, 30000, DL_HALF - 52111, False),
    ("sweep", 5, 30000, DL_HALF, True),
    ("sweep_slow_dl", 6, 30000, DL_HALF + 11119, True),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--only")
    parser.add_argument("--bad", action="store_true",
                        help="write one short case whose expected reply data has one bit flipped")
    args = parser.parse_args()
    if args.bad:
        case, expected, model = build_case("bad", 7, 3000, DL_HALF)
        replies = [i for i, word in enumerate(expected) if (word >> 47) & 1]
        expected[replies[0]] ^= 1 << 59
        write_case(args.out, case, expected)
        print(f"bad: reply data bit 0 flipped in cycle {replies[0]}")
        return
    failed = 0
    for name, seed, cycles, dl_half, sweep in CASES:
        if args.only and name != args.only:
            continue
        case, expected, model = build_case(name, seed, cycles, dl_half, sweep)
        write_case(os.path.join(args.out, name), case, expected)
        misses = check_arrivals(model, CORE_HALF)
        print(f"{name}: {model.pushes} pushed, {len(model.arrivals)} arrived, "
              f"{misses} not in cycle k+5, {model.discards} discarded, {model.waits} cycles waiting "
              f"for the write side to close, refused count {model.regs.refused}")
        failed += misses > 0
    if failed:
        raise SystemExit("model: arrival timing check failed")


if __name__ == "__main__":
    main()
