#!/usr/bin/env python3
"""Stimulus and expected outputs of the counter saturation cases, written to tests/cases/saturation."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as base  # noqa: E402
from gen_cases import (CLEAR, COLLISIONS, COUNTER_RESET, DROPPED, MARKED, REFUSED, WINDOW, Case, Checks,  # noqa: E402
                       accept, boot, packets_of)

ROOT = base.ROOT
FOLDER = ROOT / "tests" / "cases" / "saturation"
GENERATOR = "tests/gen_saturation_cases.py"

# The bench holds 2^19 core cycles and 2^18 downlink edges since release 1.1.
base.MAX_CORE = 1 << 19
base.MAX_DL = 1 << 18

SATURATED = 0xFFFF

# events driven past saturation before the last reads
BEYOND = 1000

# cycles from a command's arrival until every event that it can cause is counted
SETTLE = 10

# A downlink at twice its rate, 80.16 MHz, puts two fast commands into every crossing.
DL_HALF_DOUBLE = 6238

# the interface's packet length in cycles for a 15-frame window, idle cycle included
LONG_PACKET = 3 + 6 * 15 + 1


def pulse_of(name):
    """The event pulse that the register map counts at the next core edge."""
    if name == "DROPPED":
        return lambda chip: chip.frame_out["evt_dropped"]
    if name == "MARKED":
        return lambda chip: chip.frame_out["evt_marked"]
    if name == "COLLISIONS":
        return lambda chip: chip.frame_out["evt_collision"]
    return lambda chip: chip.regs.refuse_q


COUNTERS = {
    # name: (address, register in the model)
    "DROPPED": (DROPPED, "dropped"),
    "MARKED": (MARKED, "marked"),
    "REFUSED": (REFUSED, "refused"),
    "COLLISIONS": (COLLISIONS, "collisions"),
}


class Runner:
    """The chip model stepped along with the case, in the event order of Chip.run, so that the
    generator can place its next commands on the counts that the model has reached.

    For each counter it keeps the count that a counter without saturation would hold (zeroed by
    CLEAR, with the event of the CLEAR's cycle kept), and checks at every core edge that the model's
    register holds that count, stopped at 16'hFFFF. Each accepted read of the counter under test is
    kept with that count as the read sees it.
    """

    def __init__(self, case, tail_len, name):
        from tpg_model import Chip

        self.case = case
        self.chip = Chip(tail_len=tail_len)
        self.name = name
        self.address = COUNTERS[name][0]
        self.core_input = 0
        self.core_edge = 0
        self.dl_input = 0
        self.dl_edge = 0
        self.outputs = []
        self.pulses = {counter: pulse_of(counter) for counter in COUNTERS}
        self.counts = {counter: 0 for counter in COUNTERS}
        self.events = {counter: 0 for counter in COUNTERS}
        self.reads = []
        self.clears = []
        self.fifo_losses = 0
        place = case.place

        # a byte can be placed only where the model has not yet driven the downlink
        def checked_place(byte, j):
            assert j >= self.dl_input, f"{case.name}: downlink edge {j} placed after the model drove it"
            return place(byte, j)

        case.place = checked_place

    def step_core_edge(self):
        chip = self.chip
        regs = chip.regs
        pulses = {counter: pulse(chip) & 1 for counter, pulse in self.pulses.items()}
        clear = regs.stage_write and regs.stage_address == CLEAR
        if regs.stage_read and regs.stage_address == self.address:
            self.reads.append((self.core_edge, self.counts[self.name]))
        if clear:
            self.clears.append(self.core_edge)
        chip.core_edge()
        for counter, pulse in pulses.items():
            self.events[counter] += pulse
            self.counts[counter] = pulse if clear else self.counts[counter] + pulse
            held = getattr(regs, COUNTERS[counter][1])
            assert held == min(self.counts[counter], SATURATED), (
                f"{self.case.name}: {counter} in the model is {held:04x} at core edge {self.core_edge}, "
                f"for {self.counts[counter]} events since the last CLEAR")
        self.core_edge += 1

    def advance(self, cycle):
        """Steps the model up to the drive of core cycle `cycle`."""
        case = self.case
        chip = self.chip
        core_half = case.core_half
        until = 2 * core_half * cycle
        while True:
            times = [
                (2 * core_half * self.core_input, 0),
                (core_half + 2 * core_half * self.core_edge, 1),
                (case.dl_drive(self.dl_input), 2),
                (case.dl_edge(self.dl_edge), 3),
            ]
            time_ps, kind = min(times)
            if time_ps >= until:
                return
            if kind == 0:
                i = self.core_input
                if i > 0:
                    self.outputs.append(chip.snapshot())
                rst_core_n = chip.apply_core_entry((case.smp[i], case.mark[i], case.rst_core[i]))
                chip.set_resets(rst_core_n, chip.rst_dl_n)
                self.core_input += 1
            elif kind == 1:
                self.step_core_edge()
            elif kind == 2:
                j = self.dl_input
                chip.dl_data = case.dl[j] & 0xFF
                chip.set_resets(chip.rst_core_n, case.rst_dl[j])
                self.dl_input += 1
            else:
                # a command that finds the FIFO full is lost without a count
                valid, _ = chip.decoder.decode(chip.dl_data)
                fifo = chip.fifo
                self.fifo_losses += bool(valid and fifo.write_open(chip.dl_reset.run) and fifo.write_full())
                chip.dl_edge()
                self.dl_edge += 1

    def catch_up(self):
        """Moves the case's cursor past the downlink edges that the model has driven."""
        self.case.cursor = max(self.case.cursor, self.dl_input)

    def count(self):
        return self.counts[self.name]

    def quiet(self):
        """No reply waits and no read is in flight, so that a read now is answered."""
        return not self.chip.regs.read_pending and not self.chip.frame_out["reply_busy"]

    def readout_idle(self, cycles):
        return len(self.outputs) >= cycles and not any(out["ro_valid"] for out in self.outputs[-cycles:])


# Steps of every case

def drive(case, runner, target, place):
    """Places commands until the counter has counted `target` events since the last CLEAR. Each
    command causes one event at most, so a batch of as many commands as events still wanted never
    overshoots."""
    batches = 0
    while runner.count() < target:
        last = place(target - runner.count())
        runner.advance(case.arrival(last) + SETTLE)
        runner.catch_up()
        batches += 1
    assert runner.count() == target
    return batches


def observe(case, runner, reads, label):
    """A read of the counter, placed where it cannot be refused, with its expected value."""
    while not runner.quiet():
        runner.advance(runner.core_input + 1)
    runner.catch_up()
    seen = len(runner.reads)
    j = case.read(runner.address, gap=0)
    arrival = case.arrival(j)
    runner.advance(arrival + SETTLE)
    runner.catch_up()
    assert len(runner.reads) == seen + 1, f"{case.name}: the read arriving in cycle {arrival} was not answered"
    count = runner.reads[-1][1]
    value = min(count, SATURATED)
    case.expect.append((arrival, runner.address, value))
    reads.append((label, arrival, count, value))


def clear(case, runner, reads):
    while not runner.quiet():
        runner.advance(runner.core_input + 1)
    runner.catch_up()
    j = case.write(CLEAR, 0)
    arrival = case.arrival(j)
    runner.advance(arrival + SETTLE)
    runner.catch_up()
    assert runner.clears and runner.clears[-1] > arrival, f"{case.name}: CLEAR arriving in cycle {arrival} not seen"
    reads.append(("CLEAR", arrival, None, None))


def saturate(case, runner, place):
    """The counter to 16'hFFFE, 16'hFFFF, one and BEYOND events past it, then CLEAR and one event,
    read at each step."""
    reads = []
    steps = []
    for label, target in (("16'hFFFE", SATURATED - 1), ("16'hFFFF", SATURATED), ("one past", SATURATED + 1),
                          (f"{BEYOND} past", SATURATED + BEYOND)):
        started = runner.core_input
        batches = drive(case, runner, target, place)
        steps.append((label, target, started, runner.core_input, batches))
        observe(case, runner, reads, label)
    clear(case, runner, reads)
    observe(case, runner, reads, "after CLEAR")
    started = runner.core_input
    batches = drive(case, runner, 1, place)
    steps.append(("one after CLEAR", 1, started, runner.core_input, batches))
    observe(case, runner, reads, "one after CLEAR")
    return reads, steps


def finish(case, runner):
    """Ends the case once the readout has been idle for longer than a packet."""
    while not runner.readout_idle(LONG_PACKET + 30):
        runner.advance(runner.core_input + 50)
    runner.catch_up()
    case.finish(runner.core_input + 20)


def new_case(name, seed, dl_half=base.DL_HALF):
    case = Case(name, seed, dl_half=dl_half)
    case.noise = 0.0
    boot(case)
    # The lanes stay stopped: every frame is empty and no sample reaches a decision.
    case.fill_samples(base.MAX_CORE)
    return case


# The cases

def case_dropped(seed, tail_len):
    """Accepts on every crossing with a 15-frame window: the queue stays full and about 30 of every
    31 accepts are dropped."""
    case = new_case("dropped_saturation", seed)
    runner = Runner(case, tail_len, "DROPPED")
    case.write(WINDOW, 0x77)
    # every window reaches only frames written since the lock, so that no packet is marked
    case.idle_until_cycle(case.first_cycle_of(150))

    def place(events):
        last = None
        for _ in range(events):
            last = case.fast(accept(0))
        return last

    reads, steps = saturate(case, runner, place)
    finish(case, runner)
    return case, runner, reads, steps


def case_refused(seed, tail_len):
    """Reads of REFUSED on every other downlink edge while 15-frame packets keep the readout busy:
    a read waits for the packet to end, and the reads behind it are refused."""
    case = new_case("refused_saturation", seed)
    runner = Runner(case, tail_len, "REFUSED")
    case.write(WINDOW, 0x77)
    case.idle_until_cycle(case.first_cycle_of(150))

    # One accept ahead of each 15 reads keeps the queue from running dry: 31 downlink edges take
    # 93 cycles, and a packet with its reply ahead of it 97.
    def place(events):
        last = None
        for n in range(events):
            if n % 15 == 0:
                case.fast(accept(0))
            last = case.read(REFUSED, gap=0)
        return last

    reads, steps = saturate(case, runner, place)
    finish(case, runner)
    return case, runner, reads, steps


def case_collisions(seed, tail_len):
    """Counter resets on every downlink edge with the downlink at twice its rate: two fast commands
    reach each crossing, and the second one collides."""
    case = new_case("collisions_saturation", seed, dl_half=DL_HALF_DOUBLE)
    runner = Runner(case, tail_len, "COLLISIONS")
    case.idle_until_cycle(case.first_cycle_of(20))

    # Commands arrive one or two cycles apart, so a crossing holds one or two of them. 2n + 1 commands
    # in a row therefore touch n + 1 crossings and give exactly n collisions.
    def place(events):
        last = None
        for _ in range(2 * events + 1):
            last = case.fast(COUNTER_RESET)
        return last

    reads, steps = saturate(case, runner, place)
    finish(case, runner)
    return case, runner, reads, steps


BUILDERS = {
    "dropped_saturation": case_dropped,
    "refused_saturation": case_refused,
    "collisions_saturation": case_collisions,
}

# the value each observing read must return, in order
WANTED = [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF, None, 0, 1]


# What the case must reach

def review(case, runner, reads, outputs):
    problems = []
    lines = []
    name = runner.name

    # the incremental model against a whole run of the finished case
    stepped = runner.outputs
    differ = next((i for i, (a, b) in enumerate(zip(stepped, outputs)) if a != b), None)
    if differ is not None:
        problems.append(f"the stepped model and the whole run differ in cycle {differ}")

    checks = Checks(case, outputs)
    checks.read_backs()
    problems += checks.failed
    values = [value for _, _, _, value in reads]
    if values != WANTED:
        problems.append("reads return " + " ".join("CLEAR" if v is None else f"{v:04x}" for v in values))

    # Every reply of the counter under test, with the count that a wrapping counter would return.
    replies = [p for p in packets_of(outputs) if p["kind"] == "reply" and p["address"] == runner.address]
    if len(replies) != len(runner.reads):
        problems.append(f"{len(runner.reads)} reads of {name} were answered, {len(replies)} replies seen")
    wrapped = 0
    for packet, (_, count) in zip(replies, runner.reads):
        if packet["data"] != min(count, SATURATED):
            problems.append(f"reply {packet['data']:04x} at cycle {packet['cycle']} for {count} events")
        wrapped += (count & 0xFFFF) != min(count, SATURATED)

    # other counters stay clear of saturation and of the readout's marks
    for other in COUNTERS:
        if other != name and runner.counts[other] >= SATURATED:
            problems.append(f"{other} saturated too")
    marked = sum(p["missing"] or p["overwritten"] for p in packets_of(outputs) if p["kind"] == "event")
    if marked:
        problems.append(f"{marked} event packets marked")

    for label, arrival, count, value in reads:
        if value is None:
            lines.append(f"CLEAR arriving in cycle {arrival}")
        else:
            lines.append(f"read {label}: arrives in cycle {arrival}, {count} events since the last CLEAR, "
                         f"reply {value:04x}, a wrapping counter {count & 0xFFFF:04x}")
    lines.append(f"{len(runner.reads)} reads of {name} answered, {wrapped} of them would differ on a wrapping "
                 f"counter: BENCH FAIL {wrapped} mismatches, 0 failed checks")
    lines.append("events counted: " + ", ".join(f"{counter} {runner.events[counter]}" for counter in COUNTERS)
                 + f"; commands lost to a full FIFO: {runner.fifo_losses}")
    return lines, problems, wrapped


def model_marked():
    """MARKED in the model's register map, stepped alone from 16'hFFFD: no case reaches its saturation."""
    from tpg_model.regs import RegMap

    regs = RegMap()
    idle = {"cfg_valid": 0, "cfg_write": 0, "cfg_addr": 0, "cfg_data": 0, "part_rdata": 0, "part_rvalid": 0,
            "reply_busy": 0, "locked": 1, "last_phase": 0, "crossing": 0, "events": 0, "evt_dropped": 0,
            "evt_marked": 1, "evt_mark_error": 0, "evt_collision": 0, "frame_sent": 0, "frame_hits": 0}
    regs.marked = 0xFFFD
    seen = []
    for _ in range(4):
        regs.step(idle)
        seen.append(regs.marked)
    # a CLEAR staged at one edge applies at the next, with the event of its cycle kept
    regs.step(dict(idle, cfg_valid=1, cfg_write=1, cfg_addr=CLEAR))
    seen.append(regs.marked)
    regs.step(idle)
    seen.append(regs.marked)
    regs.step(dict(idle, evt_marked=0))
    seen.append(regs.marked)
    wanted = [0xFFFE, 0xFFFF, 0xFFFF, 0xFFFF, 0xFFFF, 1, 1]
    text = "MARKED in the model from 16'hFFFD, one event an edge, CLEAR: " + " ".join(f"{v:04x}" for v in seen)
    return text, [] if seen == wanted else [f"{text}, expected " + " ".join(f"{v:04x}" for v in wanted)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--tail-len", type=int, default=None)
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the tpg_model package")
    parser.add_argument("--out", default=str(FOLDER))
    args = parser.parse_args()
    sys.path.insert(0, args.model)
    tail_len = args.tail_len or base.tail_len_of_rtl()
    folder = Path(args.out)
    base.GENERATOR = GENERATOR
    text, problems = model_marked()
    print(text)
    for problem in problems:
        print(f"NOT REACHED: {problem}")
    failed = bool(problems)
    for name in args.names or BUILDERS:
        seed = args.seed + 700 + list(BUILDERS).index(name)
        started = time.time()
        case, runner, reads, steps = BUILDERS[name](seed, tail_len)
        outputs = base.run_model(case, tail_len)
        lines, problems, _ = review(case, runner, reads, outputs)
        base.write_files(case, outputs, tail_len, args.seed, folder=folder)
        print(f"{name}: {case.n_core} cycles, {case.n_dl} downlink edges, {time.time() - started:.1f} s")
        for label, target, first, last, batches in steps:
            print(f"  to {label} ({target} events since the last CLEAR): cycles {first} to {last}, "
                  f"{batches} batches of commands")
        for text in lines:
            print(f"  {text}")
        for text in problems[:20]:
            print(f"  NOT REACHED: {text}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
