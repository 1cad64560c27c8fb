#!/usr/bin/env python3
"""Stimulus and expected outputs of the channel mask, written to tests/cases/channel_mask."""

import argparse
import bisect
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as base  # noqa: E402
import gen_hit_cases as hit  # noqa: E402
from gen_cases import (CHANNELS, LANE_CTRL, LANE_STATUS, LANES, Case, Checks, boot, lane_address,  # noqa: E402
                       tail_word, write_bytes)

ROOT = base.ROOT
FOLDER = ROOT / "tests" / "cases" / "channel_mask"
GENERATOR = "tests/gen_mask_cases.py"

MASK = 0xE
RUN = 0x1

# A LANE_CTRL write arriving in cycle a governs the decisions on cand_found
# from cycle a+5 on. The decision on cand_found in cycle c is that of the
# sample row c-7 of the vectors (on smp_data in cycle c-8), so its channel
# index is that row's phase. A frame whose word 0 leaves in cycle f holds the
# decisions of phase k from cand_found in cycle f-6+k.
EFFECT = 5
DECISION_ROW = 7
FRAME_DECISION = 6


# LANE_CTRL writes of a case and the mask they give

class Masks:
    """Every LANE_CTRL write and core reset of a case, and the mask in effect for a decision."""

    def __init__(self, case):
        self.case = case
        self.events = {lane: [] for lane in range(LANES)}

    def write(self, arrival, lane, value):
        self.events[lane].append((arrival + EFFECT, value >> 1 & 7))

    def reset(self, first):
        for lane in range(LANES):
            self.events[lane].append((first, 0))

    def finish(self):
        for lane in range(LANES):
            self.events[lane].sort(key=lambda event: event[0])
        self.starts = {lane: [cycle for cycle, _ in self.events[lane]] for lane in range(LANES)}

    def mask(self, lane, cycle):
        n = bisect.bisect_right(self.starts[lane], cycle)
        return self.events[lane][n - 1][1] if n else 0

    def masked(self, lane, cycle):
        """Whether the decision that the lane reports on cand_found in this cycle is masked."""
        index = self.case.phase(cycle - DECISION_ROW)
        return bool(self.mask(lane, cycle) >> index & 1)


def lane_ctrl(case, lane, value, last=None, gap=0):
    """A LANE_CTRL write, from the cursor on or with its last byte on edge `last`. The reference run
    writes the same word with MASK cleared."""
    data = value & ~MASK if case.reference else value
    if last is None:
        j = case.send(write_bytes(lane_address(lane, LANE_CTRL), data), gap=gap)
    else:
        for n, byte in enumerate(write_bytes(lane_address(lane, LANE_CTRL), data)):
            case.place(byte, last - 4 + n)
        case.cursor = max(case.cursor, last + 1 + gap)
        j = last
    case.masks.write(case.arrival(j), lane, data)
    return j


def read_ctrl(case, lane, expected):
    case.read(lane_address(lane, LANE_CTRL), expected & 0xF if not case.reference else expected & RUN)


def new_case(name, seed, tail_len, reference, **options):
    case = Case(name, seed, **options)
    case.tail_len = tail_len
    case.reference = reference
    case.masks = Masks(case)
    case.corners = []
    return case


def configure(case, channels):
    """Channel registers, and one tail word for every gain and range of the channels used, taken from
    the lane's filtered template."""
    lanes = sorted({channel // 3 for channel in channels})
    for lane in lanes:
        word = tail_word(case.lane_response(lane), case.tail_len, 3, 0xA)
        case.configure_tails([(lane, [c for c in channels if c // 3 == lane])], words=lambda *_, w=word: w)
    for channel in channels:
        case.configure_channel(channel)
    return lanes


def peak_offset(case, channel):
    response = case.setups[channel].response()
    return max(range(len(response)), key=lambda n: response[n])


def pulse_at(case, channel, crossing, amplitude):
    """A pulse whose filter output peaks at the given crossing."""
    case.add_pulse(channel, crossing - peak_offset(case, channel), amplitude)


def decision_cycle(case, channel, crossing):
    """cand_found cycle of the decision on a peak at this crossing."""
    return case.first_cycle_of(crossing + 1) + channel % 3 + DECISION_ROW


# Model runs

def run_model(case, tail_len, drop_masked_tails=False):
    """The chip model with every lane's cand_found and cand_energy recorded by cycle. With
    drop_masked_tails, a masked pulse adds no tail, as a wrong design would."""
    from tpg_model import Chip
    from tpg_model.lane import by_phase

    chip = Chip(tail_len=tail_len)
    reports = [dict() for _ in range(LANES)]
    for p, partition in enumerate(chip.partitions):
        for index, lane in enumerate(partition.lanes):
            number = 2 * p + index
            step = lane.step

            def probed(*args, lane=lane, number=number, step=step, **options):
                if drop_masked_tails and lane.run and lane.run_d and lane.found_d:
                    bits = [lane.mask >> b & 1 for b in range(3)]
                    if by_phase(lane.ram_addr >> 4, bits):
                        lane.found_d = 0
                step(*args, **options)
                if lane.found_o:
                    cycle = (chip.now // 1000 - case.core_half) // (2 * case.core_half)
                    reports[number][cycle] = lane.energy_o

            lane.step = probed
    outputs = chip.run(case.model_case())
    assert len(outputs) == case.n_core, f"{case.name}: the model gave {len(outputs)} cycles for {case.n_core}"
    return outputs, reports


def frame_words(outputs):
    frames = {}
    for i, out in enumerate(outputs):
        if out["trg_first"] and i + 2 < len(outputs) and not outputs[i + 1]["trg_first"]:
            frames[i] = out["trg_data"] << 64 | outputs[i + 1]["trg_data"] << 32 | outputs[i + 2]["trg_data"]
    return frames


def expected_frame(reports, cycle):
    """Hit map and slots (frame bits 83..0) from the lanes' decisions for a frame leaving in this cycle."""
    items = []
    for lane in range(LANES):
        for k in range(3):
            energy = reports[lane].get(cycle - FRAME_DECISION + k)
            if energy is not None:
                items.append((3 * lane + k, energy))
    hits = sum(1 << channel for channel, _ in items)
    slots = sorted(items, key=lambda item: (-item[1], item[0]))[:4]
    slots += [(31, 0)] * (4 - len(slots))
    value = hits << 60
    for n, (channel, energy) in enumerate(slots):
        value |= (channel << 10 | energy) << (45 - 15 * n)
    return value


def compare_runs(case, outputs, reports, reference_reports):
    """The masked run against the reference run and the mask rule, lane by lane and frame by frame."""
    problems = []
    masks = case.masks
    held = {}
    for lane in range(LANES):
        for cycle in sorted(set(reports[lane]) | set(reference_reports[lane])):
            masked = masks.masked(lane, cycle)
            want = None if masked else reference_reports[lane].get(cycle)
            got = reports[lane].get(cycle)
            channel = 3 * lane + case.phase(cycle - DECISION_ROW)
            if masked and cycle in reference_reports[lane]:
                held[channel] = held.get(channel, 0) + 1
            if got != want:
                problems.append(f"lane {lane}, channel {channel}, cand_found cycle {cycle}: energy {got}, "
                                f"expected {want} (mask {masks.mask(lane, cycle):03b}, reference "
                                f"{reference_reports[lane].get(cycle)})")
    # frames cut by a core reset aside
    frames = {cycle: value for cycle, value in frame_words(outputs).items()
              if all(case.rst_core[cycle + n] for n in range(3))}
    mismatched = [cycle for cycle, value in frames.items()
                  if value & ((1 << 84) - 1) != expected_frame(reports, cycle)]
    if mismatched:
        problems.append(f"{len(mismatched)} frames differ from the lanes' decisions, first at cycle {mismatched[0]}")
    case.corners.append("pulses removed by the mask, by channel: "
                        + (" ".join(f"{channel}:{count}" for channel, count in sorted(held.items())) or "none")
                        + f"; {len(frames)} frames checked against the lanes' decisions")
    case.held = held
    return problems


# The cases

def case_mask_alone(seed, tail_len, reference):
    """Each of the 24 channels masked alone, with pulses on it and on its two lane neighbours."""
    case = new_case("mask_alone", seed, tail_len, reference)
    boot(case)
    rng = case.rng
    lanes = configure(case, range(CHANNELS))
    for lane in lanes:
        lane_ctrl(case, lane, RUN)
    case.idle(30)
    start = case.crossing(case.now())
    case.pileup(start, start + 1400, streams=1, occupancy=0.15)
    case.windows = []
    order = list(range(CHANNELS))
    rng.shuffle(order)
    for channel in order:
        lane = channel // 3
        bit = 1 << (1 + channel % 3)
        j = lane_ctrl(case, lane, RUN | bit)
        first = case.crossing(case.arrival(j)) + 3
        for n in range(3):
            pulse_at(case, channel, first + 1 + 4 * n, rng.uniform(400, 4000))
        for other in range(3 * lane, 3 * lane + 3):
            if other != channel:
                for n in range(2):
                    pulse_at(case, other, first + 2 + 5 * n + (other % 3), rng.uniform(300, 3000))
        case.idle_until_cycle(case.first_cycle_of(first + 13))
        read_ctrl(case, lane, RUN | bit)
        case.idle_until_cycle(case.first_cycle_of(first + 15))
        lane_ctrl(case, lane, RUN)
        case.windows.append((channel, decision_cycle(case, channel, first), decision_cycle(case, channel, first + 12)))
        case.idle(6)
    case.finish(case.now() + 80)
    return case


def review_alone(case, reports, reference_reports):
    problems = []
    reached = 0
    for channel, first, last in case.windows:
        lane = channel // 3
        own = [c for c in reference_reports[lane] if first <= c <= last and 3 * lane + case.phase(c - DECISION_ROW) == channel]
        others = {3 * lane + case.phase(c - DECISION_ROW) for c in reports[lane] if first <= c <= last}
        others.discard(channel)
        if own and len(others) == 2:
            reached += 1
        else:
            problems.append(f"channel {channel}: {len(own)} pulses masked, neighbours reported {sorted(others)}")
    case.corners.append(f"{reached} of {len(case.windows)} channels masked alone with at least one pulse removed "
                        "and both neighbours reported in the same window")
    return problems


def case_mask_slots(seed, tail_len, reference):
    """Crossings with five to seven pulses over four lanes of all four partitions, the masked one among
    the largest four, so that the fifth largest takes its slot."""
    case = new_case("mask_slots", seed, tail_len, reference)
    boot(case)
    rng = case.rng
    for setup in case.setups:
        setup.energy_shift = 7
        setup.gain_shift = 3
    lanes = [0, 3, 4, 7]
    channels = [3 * lane + j for lane in lanes for j in range(3)]
    configure(case, channels)
    for lane in lanes:
        lane_ctrl(case, lane, RUN)
    case.idle(40)
    case.episodes = []
    for n in range(36):
        pick = rng.sample(channels, rng.randint(5, 7))
        # each pulse well below the one before, so that no energy clips or ties
        amplitudes = [rng.uniform(14000, 20000)]
        while len(amplitudes) < len(pick):
            amplitudes.append(amplitudes[-1] * rng.uniform(0.6, 0.75))
        rank = n % 4
        target = pick[rank]
        lane = target // 3
        j = lane_ctrl(case, lane, RUN | 1 << (1 + target % 3))
        crossing = case.crossing(case.arrival(j)) + 4
        for channel, amplitude in zip(pick, amplitudes):
            pulse_at(case, channel, crossing, amplitude)
        case.episodes.append((crossing, target, rank, sorted(pick)))
        case.idle_until_cycle(case.first_cycle_of(crossing + 3))
        lane_ctrl(case, lane, RUN)
        case.idle_until_cycle(case.first_cycle_of(crossing + 10))
    case.finish(case.now() + 80)
    return case


def slots_of(frame):
    return [(frame >> (45 - 15 * n) >> 10 & 0x1F, frame >> (45 - 15 * n) & 0x3FF) for n in range(4)]


def review_slots(case, outputs, reference_outputs):
    frames, reference = frame_words(outputs), frame_words(reference_outputs)
    reached = 0
    problems = []
    for crossing, target, rank, pick in case.episodes:
        cycle = case.first_cycle_of(crossing + 1) + 13
        if cycle not in frames or cycle not in reference:
            problems.append(f"crossing {crossing}: no frame at cycle {cycle}")
            continue
        masked, full = slots_of(frames[cycle]), slots_of(reference[cycle])
        full_channels = [channel for channel, _ in full]
        masked_channels = [channel for channel, _ in masked]
        found = bin(reference[cycle] >> 60 & 0xFFFFFF).count("1")
        fifth = [channel for channel in masked_channels if channel not in full_channels and channel != 31]
        if target in full_channels and target not in masked_channels and found >= 5 and fifth \
                and frames[cycle] >> 60 & 0xFFFFFF == reference[cycle] >> 60 & 0xFFFFFF & ~(1 << target):
            reached += 1
        else:
            problems.append(f"crossing {crossing}: channel {target} masked, slots {masked} against {full}")
    case.corners.append(f"{reached} of {len(case.episodes)} frames with the masked channel among the largest four "
                        "of the reference and the fifth largest in its place")
    return problems


# A downlink period 148 ps shorter than three core cycles moves the arrival cycle through every
# position relative to the crossings within about 170 edges.
TIMING_DL_HALF = 12400
TIMING_WINDOW = 240


def case_mask_timing(seed, tail_len, reference, plan=None):
    """Two lanes in mid-traffic. For each channel, a mask set and a mask cleared with the write's
    effect cycle one before, at and one after a decision with a pulse. Pulses of the channel come
    three crossings apart, so the first decision after a clear is corrected by a masked pulse's tail."""
    case = new_case("mask_timing", seed, tail_len, reference, dl_half=TIMING_DL_HALF)
    boot(case)
    rng = case.rng
    lanes = [1, 6]
    channels = [3 * lane + j for lane in lanes for j in range(3)]
    configure(case, channels)
    for lane in lanes:
        lane_ctrl(case, lane, RUN)
    case.idle(30)
    start = case.crossing(case.now()) + 2
    case.pileup(start, start + 12000, streams=1, occupancy=0.25, channels=channels)
    case.targets = []
    for lane in lanes:
        for index in range(3):
            channel = 3 * lane + index
            bit = 1 << (1 + index)
            for kind in ("set", "clear"):
                for offset in (-1, 0, 1):
                    window = (case.cursor, case.cursor + TIMING_WINDOW)
                    first = case.crossing(case.arrival(window[0])) + 2
                    last = case.crossing(case.arrival(window[1])) + 2
                    for crossing in range(first, last, 3):
                        pulse_at(case, channel, crossing, rng.uniform(1500, 5000))
                    if kind == "clear":
                        lane_ctrl(case, lane, RUN | bit)
                    target = {"lane": lane, "channel": channel, "kind": kind, "offset": offset}
                    if plan is not None:
                        decisions = plan[lane]
                        floor = case.cursor + 12
                        for j in range(floor, window[1] - 30):
                            effect = case.arrival(j) + EFFECT
                            decision = effect - offset
                            if decision in decisions and case.phase(decision - DECISION_ROW) == index \
                                    and all(not case.dl_used[n] for n in range(j - 4, j + 1)):
                                lane_ctrl(case, lane, RUN | (bit if kind == "set" else 0), last=j)
                                target.update(arrival=case.arrival(j), decision=decision)
                                break
                    case.targets.append(target)
                    case.cursor = window[1] - 20
                    if kind == "set":
                        lane_ctrl(case, lane, RUN)
                    case.cursor = window[1]
    case.finish(case.now() + 80)
    return case


def review_timing(case, reports, reference_reports, wrong_reports):
    problems = []
    for target in case.targets:
        name = f"lane {target['lane']} channel {target['channel']}, mask {target['kind']}, effect cycle " \
               f"decision{target['offset']:+d}"
        if "decision" not in target:
            problems.append(f"{name}: no write placed")
            continue
        lane, decision, offset = target["lane"], target["decision"], target["offset"]
        masked = (target["kind"] == "set") == (offset <= 0)
        seen = reports[lane].get(decision)
        want = None if masked else reference_reports[lane].get(decision)
        text = (f"{name}: write arriving in cycle {target['arrival']}, decision on cand_found in cycle {decision} "
                f"{'masked' if masked else 'reported'} (energy {reference_reports[lane].get(decision)})")
        if seen != want or reference_reports[lane].get(decision) is None:
            problems.append(text + f", model gives {seen}")
        else:
            case.corners.append(text)
    # a design that stopped a masked pulse's subtraction would report other decisions after a clear
    differ = [(lane, cycle) for lane in range(LANES) for cycle in set(reports[lane]) | set(wrong_reports[lane])
              if reports[lane].get(cycle) != wrong_reports[lane].get(cycle)]
    if not differ:
        problems.append("the reported decisions do not depend on the tails of masked pulses")
    else:
        case.corners.append(f"with no tail from masked pulses, {len(differ)} reported decisions would differ, "
                            f"first on lane {differ[0][0]} in cycle {min(c for _, c in differ)}")
    return problems


def case_mask_hits(seed, tail_len, reference):
    """HIT_COUNT of a masked channel, selected before and after its mask is set, with CLEAR, then with
    the mask cleared, and a lane neighbour selected while the channel is masked."""
    case = new_case("mask_hits", seed, tail_len, reference)
    track = hit.Track(case)
    case.track = track
    boot(case)
    channels = [12, 13, 14]
    lane = 4
    configure(case, channels)
    lane_ctrl(case, lane, RUN)
    start = case.crossing(case.now())
    case.pileup(start, start + 4000, streams=3, occupancy=0.35, channels=channels)
    selected, neighbour = 13, 14
    bit = 1 << (1 + selected % 3)
    case.idle(40)
    track.write_select(selected)
    case.idle(120)
    j = track.read_count()
    track.claim(j, lambda value: value > 0, "unmasked, HIT_COUNT of channel 13")
    lane_ctrl(case, lane, RUN | bit)
    case.idle(20)
    track.write_select(selected)
    case.zero_reads = []
    for n in range(4):
        case.idle(100)
        j = track.read_count()
        track.claim(j, lambda value: value == 0, f"masked, read {n}")
        case.zero_reads.append(case.arrival(j))
    track.clear()
    case.idle(60)
    j = track.read_count()
    track.claim(j, lambda value: value == 0, "masked, after CLEAR")
    case.zero_reads.append(case.arrival(j))
    track.write_select(neighbour)
    case.idle(150)
    j = track.read_count()
    track.claim(j, lambda value: value > 0, "channel 14 while 13 is masked")
    track.write_select(selected)
    case.idle(30)
    lane_ctrl(case, lane, RUN)
    case.idle(150)
    j = track.read_count()
    track.claim(j, lambda value: value > 0, "mask cleared, HIT_COUNT of channel 13")
    track.read_select()
    case.idle(20)
    case.finish(case.now() + 80)
    return case


def case_mask_all(seed, tail_len, reference):
    """Two lanes with the same channels and samples: one runs with its three channels masked while the
    other is stopped, then both are written RUN alone. The masked lane reports at once, the restarted
    one after its hold-off."""
    case = new_case("mask_all", seed, tail_len, reference)
    boot(case)
    case.noise = 0.0
    masked_lane, stopped_lane = 2, 5
    for j in range(3):
        twin = case.setups[3 * stopped_lane + j]
        own = case.setups[3 * masked_lane + j]
        twin.pedestal, twin.gain_shift, twin.threshold = own.pedestal, own.gain_shift, own.threshold
        twin.energy_shift, twin.coeff = own.energy_shift, list(own.coeff)
    channels = [3 * lane + j for lane in (masked_lane, stopped_lane) for j in range(3)]
    configure(case, channels)
    for lane in (masked_lane, stopped_lane):
        lane_ctrl(case, lane, RUN)
    case.idle(30)
    start = case.crossing(case.now())
    case.pileup(start, start + 1200, streams=3, occupancy=0.4, channels=range(3 * masked_lane, 3 * masked_lane + 3))
    for j in range(3):
        case.signal[3 * stopped_lane + j] = case.signal[3 * masked_lane + j]
    case.idle(120)
    first = lane_ctrl(case, masked_lane, RUN | MASK)
    lane_ctrl(case, stopped_lane, 0)
    case.idle(10)
    read_ctrl(case, masked_lane, RUN | MASK)
    read_ctrl(case, stopped_lane, 0)
    case.read(lane_address(masked_lane, LANE_STATUS), 1)
    case.read(lane_address(stopped_lane, LANE_STATUS), 0)
    case.idle(200)
    second = lane_ctrl(case, masked_lane, RUN)
    lane_ctrl(case, stopped_lane, RUN)
    case.idle(250)
    case.phases = (case.arrival(first), case.arrival(second))
    case.pair = (masked_lane, stopped_lane)
    case.finish(case.now() + 80)
    return case


def review_all(case, reports, reference_reports):
    masked_lane, stopped_lane = case.pair
    first, second = case.phases
    problems = []
    before = [c for c in reference_reports[masked_lane] if c < first]
    same = all(reports[masked_lane].get(c) == reports[stopped_lane].get(c) for c in before)
    if not before or not same:
        problems.append("the two lanes do not report the same pulses before the mask")
    window = (first + 2 * 15 + EFFECT, second + EFFECT)
    removed = [c for c in reference_reports[masked_lane] if window[0] <= c < window[1]]
    quiet = not any(window[0] <= c < window[1] for lane in case.pair for c in reports[lane])
    if not removed or not quiet:
        problems.append(f"masked lane: {len(removed)} pulses in the reference, reports while masked or stopped")
    # the restarted lane holds off 24 decisions, the unmasked one reports at once
    hold = (second + 15 + EFFECT, second + 15 + EFFECT + 24)
    early = [c for c in reports[masked_lane] if second + EFFECT <= c < hold[1]]
    held = [c for c in reports[stopped_lane] if hold[0] <= c < hold[1]]
    if not early or held:
        problems.append(f"after RUN alone: {len(early)} early reports of the masked lane, {len(held)} of the "
                        "restarted lane in its hold-off")
    case.corners.append(f"lanes {masked_lane} (RUN 1, MASK 7) and {stopped_lane} (RUN 0): equal before, "
                        f"{len(removed)} pulses of the reference removed in cycles {window[0]} to {window[1] - 1} "
                        f"and none reported by either; after RUN alone the masked lane reports {len(early)} "
                        "pulses during the restarted lane's hold-off")
    return problems


def case_mask_readback(seed, tail_len, reference):
    """LANE_CTRL of every lane written with bits 15..4 set and every value of bits 3..0, and read back;
    LANE_STATUS keeps RUN in bit 0 and nothing else."""
    case = new_case("mask_readback", seed, tail_len, reference)
    boot(case)
    rng = case.rng
    for lane in range(LANES):
        values = list(range(16))
        rng.shuffle(values)
        for value in values:
            lane_ctrl(case, lane, 0xFFF0 | value)
            read_ctrl(case, lane, value)
            if value in (0xE, 0xF, 0x1):
                case.read(lane_address(lane, LANE_STATUS), value & RUN)
        lane_ctrl(case, lane, 0x0000)
        read_ctrl(case, lane, 0)
    case.finish(case.now() + 80)
    return case


def case_mask_reset(seed, tail_len, reference):
    """A core reset in mid-traffic clears the masks. After the first reset, the first command is a
    LANE_CTRL write that starts the lane with one channel masked, and the lane then runs with all three
    masked. After the second, it is a read of LANE_CTRL, which returns 0, and RUN alone then reports every
    channel."""
    case = new_case("mask_reset", seed, tail_len, reference)
    boot(case)
    rng = case.rng
    lane = 3
    channels = [9, 10, 11]
    configure(case, channels)
    lane_ctrl(case, lane, RUN | 1 << 2)
    start = case.crossing(case.now())
    case.pileup(start, start + 5000, streams=3, occupancy=0.4, channels=channels)
    dl_period = 2 * case.dl_half
    case.resets = []
    for episode, first_access in enumerate(("write", "read")):
        case.idle(150)
        first = case.now() + 10
        case.core_reset(first, 16)
        case.masks.reset(first)
        release = case.core_drive(first + 16)
        j = case.dl_after(release + 8 * dl_period)
        assert case.dl_edge(j - 1) < release + 8 * dl_period <= case.dl_edge(j)
        case.cursor = j
        if first_access == "write":
            last = lane_ctrl(case, lane, RUN | 1 << 3)
            read_ctrl(case, lane, RUN | 1 << 3)
        else:
            last = case.send(base.read_bytes(lane_address(lane, LANE_CTRL)), gap=3)
            case.expect.append((case.arrival(last), lane_address(lane, LANE_CTRL), 0))
            lane_ctrl(case, lane, RUN)
        case.resets.append((first, first + 15, first_access, j, case.arrival(last)))
        for channel in channels:
            case.configure_channel(channel)
        case.idle(200)
        # Every MASK bit is set before the second reset, so that its read sees any bit the reset leaves.
        if first_access == "write":
            lane_ctrl(case, lane, RUN | MASK)
            case.idle(150)
    case.finish(case.now() + 80)
    return case


BUILDERS = {
    "mask_alone": case_mask_alone,
    "mask_slots": case_mask_slots,
    "mask_timing": case_mask_timing,
    "mask_hits": case_mask_hits,
    "mask_all": case_mask_all,
    "mask_readback": case_mask_readback,
    "mask_reset": case_mask_reset,
}


# Files

def write_case(case, outputs, tail_len, seed, folder, rows=None):
    base.GENERATOR = GENERATOR
    if rows is None:
        base.write_files(case, outputs, tail_len, seed, folder=folder)
    else:
        hit.GENERATOR = GENERATOR
        hit.write_case(case, outputs, rows, tail_len, seed, folder)
    # The first line still names the release 1.3.1 model, whose mask the RTL
    # has taken over unchanged, so that the locked cases come out byte for byte.
    for path in folder.glob(f"{case.name}.*.hex"):
        lines = path.read_text().splitlines(keepends=True)
        lines[0] = lines[0].replace(", release 1.1 model)", ")").replace(f"(tail_len {tail_len})",
                                                                       f"(tail_len {tail_len}, release 1.3.1 model)")
        path.write_text("".join(lines))


def build(name, seed, tail_len):
    """The case with its mask, and the reference: the same case with MASK written as 0."""
    builder = BUILDERS[name]
    plan = None
    if name == "mask_timing":
        first = builder(seed, tail_len, True)
        first.masks.finish()
        _, plan = run_model(first, tail_len)
        plan = {lane: set(plan[lane]) for lane in range(LANES)}
        case = builder(seed, tail_len, False, plan)
        reference = builder(seed, tail_len, True, plan)
    else:
        case = builder(seed, tail_len, False)
        reference = builder(seed, tail_len, True)
    case.masks.finish()
    reference.masks.finish()
    return case, reference


def generate(name, seed, tail_len, folder):
    started = time.time()
    case, reference = build(name, seed + 400 + list(BUILDERS).index(name), tail_len)
    outputs, reports = run_model(case, tail_len)
    reference_outputs, reference_reports = run_model(reference, tail_len)
    problems = compare_runs(case, outputs, reports, reference_reports)
    checks = Checks(case, outputs)
    checks.read_backs()
    problems += checks.failed
    if not case.held and name != "mask_readback":
        problems.append("no pulse was removed by a mask")
    rows = None
    if name == "mask_alone":
        problems += review_alone(case, reports, reference_reports)
    elif name == "mask_slots":
        problems += review_slots(case, outputs, reference_outputs)
    elif name == "mask_timing":
        _, wrong_reports = run_model(case, tail_len, drop_masked_tails=True)
        problems += review_timing(case, reports, reference_reports, wrong_reports)
    elif name == "mask_hits":
        frames = hit.Frames(outputs)
        rows, found = hit.check_case(case, case.track, outputs, frames)
        problems += found
        reference_rows = case.track.rows(hit.Frames(reference_outputs))
        counts = {row[3]: row[4] for row in reference_rows if row[0] == hit.HIT_COUNT}
        values = {row[3]: row[4] for row in rows if row[0] == hit.HIT_COUNT}
        for arrival in case.zero_reads:
            if not counts.get(arrival):
                problems.append(f"HIT_COUNT read arriving in cycle {arrival} counts nothing in the reference run")
        case.corners += case.track.corners
        case.corners.append("HIT_COUNT of the masked channel, masked run against reference: "
                            + " ".join(f"{values[a]}/{counts[a]}" for a in case.zero_reads))
    elif name == "mask_all":
        problems += review_all(case, reports, reference_reports)
    elif name == "mask_reset":
        for first, last, access, j, arrival in case.resets:
            case.corners.append(f"rst_core_n low in cycles {first} to {last}, first command a LANE_CTRL {access} "
                                f"on downlink edge {j} (8 downlink cycles after the release), arriving in cycle {arrival}")
    write_case(case, outputs, tail_len, seed, folder, rows=rows)
    print(f"{name}: {case.n_core} cycles, {case.n_dl} downlink edges, {time.time() - started:.1f} s; "
          f"{checks.summary()}")
    for text in case.corners:
        print(f"  {text}")
    for text in problems[:20]:
        print(f"  NOT REACHED: {text}")
    if len(problems) > 20:
        print(f"  ... {len(problems) - 20} more")
    return bool(problems)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--tail-len", type=int, default=None)
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the tpg_model package")
    parser.add_argument("--out", default=str(FOLDER))
    args = parser.parse_args()
    sys.path.insert(0, args.model)
    from tpg_model.lane import Lane
    assert hasattr(Lane(), "mask"), f"{args.model} holds a model without the channel mask"
    tail_len = args.tail_len or base.tail_len_of_rtl()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in args.names or BUILDERS:
        failed |= generate(name, args.seed, tail_len, folder)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
