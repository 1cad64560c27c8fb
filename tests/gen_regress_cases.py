#!/usr/bin/env python3
"""Stimulus and expected outputs of the regression cases, written to tests/cases/regress."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as base  # noqa: E402
from gen_cases import (CHANNELS, COUNTER_RESET, CROSSING, ENERGY_SHIFT, EVENTS, GAIN_SHIFT,  # noqa: E402
                       LANE_CTRL, LANE_STATUS, LANES, TAIL_ADDR, TAIL_CMD, TAIL_DATA, THRESHOLD, TRIG_LATENCY,
                       WINDOW, Case, Checks, accept, boot, channel_address, lane_address)

ROOT = base.ROOT
FOLDER = ROOT / "tests" / "cases" / "regress"
GENERATOR = "tests/gen_regress_cases.py"

# LANE_CTRL reads back MASK (bits 3..1) with RUN
CTRL_MASK = 0xE


# Lane states seen in the model before each edge

class Probe:
    """Counts, for every lane, the states that the cases are built to reach."""

    def __init__(self, chip, case):
        self.chip = chip
        self.case = case
        self.restarts = [0] * LANES
        self.held_decisions = [0] * LANES
        self.exposed = [[False] * 4 for _ in range(LANES)]
        self.stale_reads = [[0] * 4 for _ in range(LANES)]
        self.slot_sources = {}
        # lane state around the cycles that a case names, by (lane, cycle)
        self.watched = {}
        self.seen = {}
        for target in getattr(case, "targets", []):
            for delay in (0, 1, 2, 15, 17):
                self.watched.setdefault(target["lane"], set()).add(target["candidate"] + delay)
        for p, partition in enumerate(chip.partitions):
            for index, lane in enumerate(partition.lanes):
                self.watch(2 * p + index, lane)
        self.watch_sorter(chip.frame_path)

    def watch_sorter(self, frame_path):
        """Which input of the merge of the two sorted groups of four takes each slot, in cycles with
        four decisions or more."""
        from tpg_model.frame_path import merge4, sort4

        step = frame_path.step

        def probed_step(inputs):
            found = inputs.get("cand_found", 0)
            if bin(found).count("1") >= 4:
                energy = inputs.get("cand_energy", 0)
                items = [(1 << 15 | (energy >> (10 * w) & 0x3FF) << 5 | (~(3 * w) & 0x1F)) if found >> w & 1 else 0
                         for w in range(8)]
                low, high = sort4(items[:4]), sort4(items[4:])
                for slot, item in enumerate(merge4(low, high)):
                    source = f"a{low.index(item)}" if item in low else f"b{high.index(item)}"
                    key = (slot, source)
                    self.slot_sources[key] = self.slot_sources.get(key, 0) + 1
            return step(inputs)

        frame_path.step = probed_step

    def watch(self, number, lane):
        from tpg_model.lane import by_phase

        step = lane.step
        read = lane.read

        def probed_step(sample, phase, addr, wdata, write, write_next=False):
            # a start whose decision register still holds a pulse from before the stop
            if lane.run and not lane.run_d:
                self.restarts[number] += 1
                self.held_decisions[number] += lane.found_d
            # a write of one TAIL_DATA word while another differs from the memory's read data
            exposed = self.exposed[number]
            if write and 0x04 <= addr <= 0x07:
                for word in range(4):
                    if word == addr - 4:
                        exposed[word] = False
                    elif lane.tail_data[word] != (lane.read_data >> (16 * word)) & 0xFFFF:
                        exposed[word] = True
            if lane.read_d[2]:
                self.exposed[number] = [False] * 4
            cycle = (self.chip.now // 1000 - self.case.core_half) // (2 * self.case.core_half)
            if cycle in self.watched.get(number, ()):
                before = {"write": bool(write), "write_next": bool(write_next), "addr": addr, "wdata": wdata,
                          "r_d": lane.r_d, "previous": lane.stored[2], "stored": lane.stored[1],
                          "left": lane.stored[4], "candidate_phase": lane.phase_f1,
                          "candidate_threshold": by_phase(lane.phase_f1, lane.threshold),
                          "decision_threshold": by_phase(lane.phase_c, lane.threshold), "holdoff": lane.holdoff}
                step(sample, phase, addr, wdata, write, write_next)
                self.seen[(number, cycle)] = dict(before, candidate=lane.candidate_2, found=lane.found_d,
                                                  energy=lane.energy_d, corr=list(lane.corr))
                return
            step(sample, phase, addr, wdata, write, write_next)

        def probed_read(addr):
            if 0x04 <= addr <= 0x07 and self.exposed[number][addr - 4]:
                self.stale_reads[number][addr - 4] += 1
            return read(addr)

        lane.step = probed_step
        lane.read = probed_read


def run_model(case, tail_len):
    from tpg_model import Chip

    chip = Chip(tail_len=tail_len)
    probe = Probe(chip, case)
    outputs = chip.run(case.model_case())
    assert len(outputs) == case.n_core, f"{case.name}: the model gave {len(outputs)} cycles for {case.n_core}"
    return outputs, probe


# The cases

def case_lane_restart(seed, tail_len):
    """Every lane stopped in each of 15 cycles around a pulse's decision and started again."""
    case = Case("lane_restart", seed)
    case.tail_len = tail_len
    boot(case)
    case.configure(range(CHANNELS))
    case.noise = 1.0
    for lane in range(LANES):
        channels = [3 * lane + j for j in range(3)]
        for episode in range(15):
            case.run_lanes([lane])
            channel = channels[episode % 3]
            stop_j = case.cursor + 40
            stop = case.arrival(stop_j + 4) + 4
            # the decision on a filter peak at crossing n comes about 8 cycles after the samples of crossing n+1
            peak = case.crossing(stop - 9) - 1 + episode // 3 - 2
            case.add_pulse(channel, peak - 5, case.rng.uniform(800, 4000))
            case.cursor = stop_j
            case.write(lane_address(lane, LANE_CTRL), 0)
            case.idle(8)
        # a last start, and pulses after the hold-off
        case.run_lanes([lane])
        start = case.crossing(case.now())
        for n in range(12, 30, 3):
            case.add_pulse(channels[0], start + n, case.rng.uniform(500, 3000))
        case.idle(40)
        case.read(lane_address(lane, LANE_STATUS), 1)
        case.write(lane_address(lane, LANE_CTRL), 0)
        case.idle(4)
    case.finish(case.now() + 80)
    return case


def case_lane_registers(seed, tail_len):
    """Every lane: TAIL_DATA written out of order against the memory's read data, and writes to each
    address one bit away from a control register, which must leave that register as it was. Those that
    land on LANE_CTRL set its MASK bits, which the LANE_CTRL reads return."""
    case = Case("lane_registers", seed)
    case.tail_len = tail_len
    case.wrong = []
    boot(case)
    rng = case.rng

    def differing(value):
        return value ^ rng.randint(1, 0xFFFF)

    for lane in range(LANES):
        def at(offset):
            return lane_address(lane, offset)

        # the memory's read data is P, then TAIL_DATA is written word by word, in both orders
        address = rng.randint(0, 63)
        stored = [rng.getrandbits(16) for _ in range(4)]
        case.write(at(TAIL_ADDR), address)
        for word in range(4):
            case.write(at(TAIL_DATA + word), stored[word])
        case.write(at(TAIL_CMD), 1)
        for word in range(4):
            case.write(at(TAIL_DATA + word), differing(stored[word]))
        case.write(at(TAIL_CMD), 2)
        for order in ((3, 2, 1, 0), (0, 1, 2, 3)):
            values = [differing(value) for value in stored]
            for word in order:
                case.write(at(TAIL_DATA + word), values[word])
            for word in range(4):
                case.read(at(TAIL_DATA + word), values[word])
                if lane == 0 and word == order[0] == 3:
                    # the memory's read data in place of the word written first
                    case.wrong.append((case.expect[-1], stored[3]))
        data = values

        # LANE_CTRL (stopped): every neighbour written with bit 0 set
        pedestals = [rng.randrange(1, 0xFFF, 2) for _ in range(2)]
        tail_address = rng.randrange(1, 64, 2)
        data[0] = rng.getrandbits(16) | 1
        writes = [(0x01, 1), (0x02, tail_address), (0x04, data[0]), (0x08, 0xFFFF), (0x10, pedestals[0]),
                  (0x20, pedestals[1]), (0x40, 0xFFFF)]
        for offset, value in writes:
            case.write(at(offset), value)
        case.read(at(LANE_CTRL), 0)
        case.read(at(TAIL_ADDR), tail_address)
        case.read(at(TAIL_DATA), data[0])
        case.read(channel_address(3 * lane, 0), pedestals[0])
        case.read(channel_address(3 * lane + 1, 0), pedestals[1])

        # TAIL_ADDR (stopped): neighbours written with other low six bits
        others = [value for value in range(64) if value != tail_address]
        rng.shuffle(others)
        data[2] = others[2]
        # thresholds stay high, so that the running lane below decides nothing
        control = others[0] & 0x3E
        writes = [(0x00, control), (0x03, others[1] & 0x3C), (0x06, data[2]), (0x0A, others[3]),
                  (0x12, 0xFFC0 | others[4]), (0x22, 0xFFC0 | others[5]), (0x42, others[6])]
        for offset, value in writes:
            case.write(at(offset), value)
        case.read(at(TAIL_ADDR), tail_address)
        case.read(at(LANE_CTRL), control & CTRL_MASK)
        case.read(at(TAIL_DATA + 2), data[2])

        # TAIL_DATA (stopped): neighbours in bits 2 to 6, each of a different word
        words = [(0x00, 0), (0x0D, 1), (0x16, 2), (0x27, 3), (0x44, 0)]
        for offset, word in words:
            value = differing(data[word])
            if offset == 0x00:
                value &= 0xFFFE
                control = value
            case.write(at(offset), value)
        for word in range(4):
            case.read(at(TAIL_DATA + word), data[word])
        case.read(at(LANE_CTRL), control & CTRL_MASK)
        case.write(at(0x16), 0)
        case.write(at(0x27), 0)

        # LANE_STATUS (running): a refused command sets it, neighbours leave it, a write clears it
        case.run_lanes([lane])
        case.write(at(TAIL_CMD), 2)
        case.read(at(LANE_STATUS), 3)
        writes = [(0x00, 1), (0x03, 0xFFFC), (0x05, rng.getrandbits(16)), (0x09, 0xFFFF),
                  (channel_address(3 * lane, GAIN_SHIFT) & 0x7F, 3),
                  (channel_address(3 * lane + 1, GAIN_SHIFT) & 0x7F, 3), (0x41, 0xFFFF)]
        for offset, value in writes:
            case.write(at(offset), value)
        case.read(at(LANE_STATUS), 3)
        if lane == 0:
            # the refused flag cleared by a write one address bit away
            case.wrong.append((case.expect[-1], 1))
        case.write(at(LANE_STATUS), 0)
        case.read(at(LANE_STATUS), 1)

        # TAIL_CMD (running): writes without a command in the low two bits, then neighbours with one
        writes = [(0x01, 0x3), (0x03, 0x0000), (0x03, 0xFFFC), (0x02, 0x15), (0x07, 0x1), (0x0B, 0xFFFF),
                  (channel_address(3 * lane, ENERGY_SHIFT) & 0x7F, 2),
                  (channel_address(3 * lane + 1, ENERGY_SHIFT) & 0x7F, 1), (0x43, 0xFFFF)]
        for offset, value in writes:
            case.write(at(offset), value)
        case.read(at(LANE_STATUS), 1)
        case.write(at(LANE_CTRL), 0)
        case.read(at(LANE_STATUS), 0)
    case.finish(case.now() + 80)
    return case


def case_fast_bytes(seed, tail_len):
    """Every byte that the downlink ignores, alone and between accepts and counter resets, in mid-traffic."""
    case = Case("fast_bytes", seed)
    case.tail_len = tail_len
    boot(case)
    channels = [6, 7, 8]
    lanes = case.configure(channels)
    case.write(TRIG_LATENCY, 60)
    case.write(WINDOW, 0x00)
    case.run_lanes(lanes)
    start = case.now()
    case.pileup(case.crossing(start), case.crossing(start) + 3000, streams=2, occupancy=0.35, channels=channels)
    ignored = list(range(0x01, 0x40)) + list(range(0x51, 0x80))
    case.rng.shuffle(ignored)
    case.sent = []
    for n, byte in enumerate(ignored):
        case.sent.append(case.fast(byte))
        if n % 8 == 3:
            case.fast(accept(case.rng.randint(0, 15)))
        if n % 16 == 9:
            case.fast(COUNTER_RESET)
        case.idle(case.rng.randint(0, 6))
        if n % 12 == 11:
            case.idle(40)
            case.read(CROSSING)
    case.idle(80)
    case.read(EVENTS)
    case.finish(case.now() + 80)
    return case


def case_sort_slots(seed, tail_len):
    """Crossings with four to seven pulses in one phase, spread over both groups of four lanes, and
    smaller pulses in the other phases, so that every slot of the merged list comes from every input
    and the fourth slot decides the frame."""
    case = Case("sort_slots", seed)
    case.tail_len = tail_len
    boot(case)
    for setup in case.setups:
        setup.energy_shift = 5
    case.configure(range(CHANNELS))
    case.run_lanes(range(LANES))
    rng = case.rng
    first = case.crossing(case.now()) + 12
    for n in range(400):
        crossing = first + 9 * n
        phase = n % 3
        main = rng.sample([3 * w + phase for w in range(8)], rng.randint(4, 7))
        amplitudes = [rng.uniform(2000, 30000) for _ in main]
        for channel, amplitude in zip(main, amplitudes):
            case.add_pulse(channel, crossing, amplitude)
        others = [channel for channel in range(CHANNELS) if channel % 3 != phase]
        for channel in rng.sample(others, rng.randint(1, 2)):
            case.add_pulse(channel, crossing, rng.uniform(0.3, 0.8) * min(amplitudes))
    case.idle_until_cycle(case.first_cycle_of(first + 9 * 400 + 12))
    case.finish(case.now() + 80)
    return case


# A command's strobe reaches the partition's cfg_write port this many cycles after its arrival, and a
# lane flags the corrected value of crossing x as a candidate this many cycles after the sample word of x.
PORT_DELAY = 3
CANDIDATE_DELAY = 7


def case_threshold_writes(seed, tail_len):
    """Every lane, twice: a channel's THRESHOLD lowered from above a pulse's corrected value to below it,
    with the write's strobe on the partition's cfg_write port, and then on the lane's bus, in the cycle
    that flags the pulse as a candidate. A second pulse, five crossings later, is found only because
    the first one's tail lowers its left neighbour."""
    case = Case("threshold_writes", seed)
    case.tail_len = tail_len
    boot(case)
    rng = case.rng
    for setup in case.setups:
        setup.energy_shift = rng.choice([2, 3, 4])
    case.configure(range(CHANNELS))
    case.run_lanes(range(LANES))
    case.noise = 1.0
    case.idle(20)
    case.targets = []
    for lane in range(LANES):
        for strobe in ("port", "bus"):
            # the raising write, then the lowering one, whose last byte times the pulse
            spacing = rng.randint(0, 4)
            last = case.cursor + 5 + spacing + 4
            candidate = case.arrival(last) + PORT_DELAY + (1 if strobe == "bus" else 0)
            phase = (candidate - CANDIDATE_DELAY - case.origin) % 3
            crossing = (candidate - CANDIDATE_DELAY - case.origin) // 3
            channel = 3 * lane + phase
            setup = case.setups[channel]
            response = setup.response()
            peak = max(range(len(response)), key=lambda n: response[n])
            value = rng.uniform(150, 450) * (1 << setup.energy_shift)
            old = round(value * rng.uniform(1.15, 1.4))
            new = round(value * rng.uniform(0.3, 0.45))
            case.add_pulse(channel, crossing - peak, value / response[peak])
            case.add_pulse(channel, crossing + 5 - peak, rng.uniform(0.6, 0.8) * value / response[peak])
            case.write(channel_address(channel, THRESHOLD), old)
            case.idle(spacing)
            assert case.write(channel_address(channel, THRESHOLD), new) == last
            case.targets.append({"lane": lane, "channel": channel, "strobe": strobe, "crossing": crossing,
                                 "candidate": candidate, "old": old, "new": new})
            case.idle_until_cycle(candidate + 60)
    case.finish(case.now() + 80)
    return case


BUILDERS = {
    "lane_restart": case_lane_restart,
    "lane_registers": case_lane_registers,
    "fast_bytes": case_fast_bytes,
    "sort_slots": case_sort_slots,
    "threshold_writes": case_threshold_writes,
}


# What each case must reach

def review(name, case, outputs, probe):
    corners = []
    problems = []
    checks = Checks(case, outputs)
    checks.read_backs()
    problems += checks.failed
    if name == "lane_restart":
        missing = [lane for lane in range(LANES) if probe.held_decisions[lane] == 0]
        corners.append("starts with a decision held from the stop, by lane: "
                       + " ".join(f"{lane}:{probe.held_decisions[lane]}/{probe.restarts[lane]}" for lane in range(LANES)))
        if missing:
            problems.append(f"lanes {missing} never start with a held decision")
    if name == "lane_registers":
        missing = [(lane, word) for lane in range(LANES) for word in range(4) if probe.stale_reads[lane][word] == 0]
        corners.append("TAIL_DATA words read after a write of another word while they differed from the "
                       "memory's read data: " + " ".join(f"{lane}:{sum(probe.stale_reads[lane])}" for lane in range(LANES)))
        if missing:
            problems.append(f"TAIL_DATA words never read so: {missing}")
    if name == "fast_bytes":
        values = sorted(case.dl[j] for j in case.sent)
        wanted = list(range(0x01, 0x40)) + list(range(0x51, 0x80))
        corners.append(f"{len(values)} ignored byte values sent, {len(checks.events())} event packets")
        if values != wanted:
            problems.append("not every ignored byte value was sent")
    if name == "sort_slots":
        corners.append("merge of the two groups, slot:input in cycles with four decisions or more: "
                       + " ".join(f"{slot}:{source}={count}" for (slot, source), count in sorted(probe.slot_sources.items())))
        missing = [f"{slot}:{side}{index}" for slot in range(4) for side in "ab" for index in range(slot + 1)
                   if (slot, f"{side}{index}") not in probe.slot_sources]
        if missing:
            problems.append(f"slots never taken from these inputs: {missing}")
    if name == "threshold_writes":
        for target in case.targets:
            lane, k = target["lane"], target["candidate"]
            states = [probe.seen.get((lane, k + delay)) for delay in (0, 1, 2, 15, 17)]
            text, missed = threshold_target(target, states)
            corners.append(text)
            problems += missed
    return corners, problems


def threshold_target(target, states):
    """What a lowered THRESHOLD did to its pulse in the model: the lane's state in the candidate's cycle
    k, at k+1, at its decision k+2, and at the second pulse's candidate and decision, five crossings
    later."""
    lane, channel, strobe, k = target["lane"], target["channel"], target["strobe"], target["candidate"]
    old, new = target["old"], target["new"]
    name = f"lane {lane} channel {channel}, {strobe} strobe in cycle {k}"
    if None in states:
        return name, [f"{name}: the lane did not step in every watched cycle"]
    flag, after, decision, second_flag, second = states
    missed = []

    # exactly one strobe in the candidate's cycle, and the lowering write on the lane's bus
    if strobe == "port":
        bus = after
        alone = flag["write_next"] and not flag["write"]
    else:
        bus = flag
        alone = flag["write"] and not flag["write_next"]
    if not alone:
        missed.append(f"{name}: strobes in cycle {k}, port {flag['write_next']}, lane {flag['write']}")
    written = (bus["write"], bus["addr"], bus["wdata"])
    if written != (True, 0x10 + 16 * (channel % 3) + THRESHOLD, new):
        missed.append(f"{name}: the lane's bus carries {written} in cycle {k + (strobe == 'port')}")

    # a candidate only through the write, since r fails the old threshold
    value = flag["r_d"]
    tested = (flag["candidate_phase"], flag["candidate_threshold"])
    if tested != (channel % 3, old) or not flag["previous"] < value <= old or not flag["candidate"]:
        missed.append(f"{name}: candidate {flag['candidate']} with r {value}, previous value "
                      f"{flag['previous']}, phase and threshold {tested}")

    # found against the new threshold, with a tail
    stored = decision["stored"]
    if not decision["found"] or decision["decision_threshold"] != new or not new < stored <= old:
        missed.append(f"{name}: found {decision['found']} with stored {stored} "
                      f"against threshold {decision['decision_threshold']}")
    if not any(decision["corr"][1:]):
        missed.append(f"{name}: the pulse's tail products are all zero")

    # the second pulse needs the first one's last product
    if not second["found"] or not second_flag["candidate"]:
        missed.append(f"{name}: the second pulse was not found")
    elif second["left"] + decision["corr"][-1] < second["stored"]:
        missed.append(f"{name}: the second pulse is found without the first one's last product")
    text = (f"{name}: r {value} over previous {flag['previous']}, threshold {old} -> {new}, "
            f"found with stored {stored} and energy {decision['energy']}, products {decision['corr']}; "
            f"second pulse stored {second['stored']} over left neighbour {second['left']}, "
            f"energy {second['energy']}")
    return text, missed


# A copy with wrong replies, which the testbench must fail on

def corrupt_replies(case, outputs):
    """The expected outputs with the replies named in case.wrong changed to the wrong values."""
    bad = [dict(entry) for entry in outputs]
    replies = [p for p in base.packets_of(outputs) if p["kind"] == "reply"]
    changes = []
    for (arrival, address, value), wrong in case.wrong:
        reply = next(p for p in replies if p["address"] == address and p["cycle"] > arrival)
        cycle = reply["cycle"] + 1
        assert bad[cycle]["ro_data"] == value != wrong
        bad[cycle]["ro_data"] = wrong
        changes.append(f"cycle {cycle} (read of {address:03x} arriving in cycle {arrival}) {value:04x} -> {wrong:04x}")
    return bad, changes


# Files

def write_case(case, outputs, tail_len, seed, folder, name=None):
    name = name or case.name
    base.GENERATOR = GENERATOR
    base.write_files(case, outputs, tail_len, seed, folder=folder, name=name)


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
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in args.names or BUILDERS:
        started = time.time()
        seed = args.seed + 200 + list(BUILDERS).index(name)
        case = BUILDERS[name](seed, tail_len)
        outputs, probe = run_model(case, tail_len)
        corners, problems = review(name, case, outputs, probe)
        write_case(case, outputs, tail_len, args.seed, folder)
        if getattr(case, "wrong", None):
            bad, changes = corrupt_replies(case, outputs)
            write_case(case, bad, tail_len, args.seed, folder, name=f"bad_{name}")
            corners.append(f"bad_{name}, {len(changes)} replies changed: " + "; ".join(changes))
        print(f"{name}: {case.n_core} cycles, {case.n_dl} downlink edges, {time.time() - started:.1f} s; "
              f"{Checks(case, outputs).summary()}")
        for text in corners:
            print(f"  {text}")
        for text in problems[:20]:
            print(f"  NOT REACHED: {text}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
