#!/usr/bin/env python3
"""Stimulus and expected outputs of the top-level testbench, written to tests/cases."""

import argparse
import math
import random
import re
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

CASES = ROOT / "tests" / "cases" / "top"
GENERATOR = "tests/gen_cases.py"

# Sizes of the testbench's arrays
MAX_CORE = 1 << 17
MAX_DL = 1 << 16

# Clocks in ps. Core events fall on even ps and downlink events on odd ps, so
# no two events ever share a time step.
CORE_HALF = 4158
DL_HALF = 12476

FLAG_WORKLOAD = 1
FLAG_CONTINUOUS = 2
FLAG_RANDOM_START = 4

# Top registers
ID = 0x000
TRIG_LATENCY = 0x001
WINDOW = 0x002
CMD_OFFSET = 0x003
STATUS = 0x004
SCRATCH = 0x005
EVENTS = 0x006
DROPPED = 0x007
MARKED = 0x008
MARK_ERRORS = 0x009
REFUSED = 0x00A
COLLISIONS = 0x00B
CLEAR = 0x00C
CROSSING = 0x00D

# Lane registers
LANE_CTRL = 0x00
LANE_STATUS = 0x01
TAIL_ADDR = 0x02
TAIL_CMD = 0x03
TAIL_DATA = 0x04
PEDESTAL, GAIN_SHIFT, THRESHOLD, ENERGY_SHIFT, COEFF = 0, 1, 2, 3, 4

CHANNELS = 24
LANES = 8

# Pulse shape at the ADC, one sample per crossing, peak 1
TEMPLATE = [0.0, 0.38, 0.92, 1.0, 0.74, 0.45, 0.24, 0.10, 0.02, -0.04, -0.06, -0.05, -0.03, -0.01]


def lane_address(lane, offset):
    return ((lane // 2 + 1) << 8) | ((lane % 2) << 7) | offset


def channel_address(channel, register):
    return lane_address(channel // 3, 0x10 + 16 * (channel % 3) + register)


def write_bytes(address, data):
    return [0xE0 | (address >> 6) & 0x1F, 0x80 | address & 0x3F,
            0x80 | (data >> 10) & 0x3F, 0x80 | (data >> 4) & 0x3F, 0x80 | (data & 0xF) << 2]


def read_bytes(address):
    return [0xC0 | (address >> 6) & 0x1F, 0x80 | address & 0x3F]


def accept(delay):
    return 0x40 | delay


COUNTER_RESET = 0x50


def tail_len_of_rtl():
    """TAIL_LEN as the partition sets it, or the planned 5."""
    path = ROOT / "rtl" / "tpg_partition.v"
    found = re.search(r"parameter\s+(?:integer\s+)?TAIL_LEN\s*=\s*(\d+)", path.read_text()) if path.exists() else None
    return int(found[1]) if found else 5


# Channel settings and the filtered template

class ChannelSetup:
    def __init__(self, channel, rng):
        self.channel = channel
        self.pedestal = rng.randint(160, 420)
        self.gain_shift = rng.choice([3, 3, 3, 2, 2, 1, 0])
        self.threshold = rng.randint(40, 140)
        self.energy_shift = rng.choice([2, 3, 4, 4, 5, 6])
        base = [TEMPLATE[5 - k] for k in range(5)]
        self.coeff = [max(-128, min(127, round(127 * value) + rng.randint(-4, 4))) for value in base]
        if channel % 7 == 3:
            # a baseline-restoring filter with a negative outer tap
            self.coeff[4] = -rng.randint(10, 30)

    def response(self):
        """Filter output for a unit pulse, by crossing after its arrival."""
        length = len(TEMPLATE) + 5
        out = []
        for n in range(length):
            total = 0.0
            for k in range(5):
                if 0 <= n - k < len(TEMPLATE):
                    total += self.coeff[k] * TEMPLATE[n - k]
            out.append(total / 64)
        return out


def tail_word(response, tail_len, tail_range, spare, scale=1.0):
    width = min(12, 64 // tail_len)
    peak = max(range(len(response)), key=lambda n: response[n])
    word = 0
    for i in range(tail_len):
        at = peak + 1 + i
        ratio = scale * response[at] / response[peak] if at < len(response) else 0.0
        if i >= 1:
            ratio *= 1 + 0.02 * tail_range
        value = round(ratio * (1 << (width - 1)))
        if i == 0:
            value = max(0, min((1 << width) - 1, value))
        else:
            value = max(-(1 << (width - 1)), min((1 << (width - 1)) - 1, value))
        word |= (value & ((1 << width) - 1)) << (width * i)
    used = width * tail_len
    if used < 64:
        word |= (spare & ((1 << (64 - used)) - 1)) << used
    return word


# Case under construction

class Case:
    def __init__(self, name, seed, core_half=CORE_HALF, dl_half=DL_HALF, dl_phase=None, flags=0, plusargs=""):
        self.name = name
        self.rng = random.Random(seed)
        self.core_half = core_half
        self.dl_half = dl_half
        self.dl_phase = dl_phase if dl_phase is not None else dl_half + 1 + 2 * self.rng.randint(100, 2000)
        assert core_half % 2 == 0 and dl_half % 2 == 0 and self.dl_phase % 2 == 1 and self.dl_phase > dl_half
        self.flags = flags
        self.plusargs = plusargs
        self.smp = [None] * MAX_CORE
        self.mark = [0] * MAX_CORE
        self.rst_core = [1] * MAX_CORE
        self.dl = [0] * MAX_DL
        self.dl_used = [False] * MAX_DL
        self.rst_dl = [1] * MAX_DL
        self.cursor = 0
        self.origin = 0
        self.mark_start = 0
        self.extra_marks = []
        self.setups = [ChannelSetup(c, self.rng) for c in range(CHANNELS)]
        self.signal = [[0.0] * (MAX_CORE // 3 + 64) for _ in range(CHANNELS)]
        self.noise = 1.2
        self.offset = 0
        self.latency = 100
        self.window = (2, 2)
        self.expect = []
        self.commands = []
        self.exact = False
        self.notes = []
        self.labelled = []
        self.raw = {}
        self.end = 0

    # time
    def core_edge(self, i):
        return self.core_half + 2 * self.core_half * i

    def core_drive(self, i):
        return 2 * self.core_half * i

    def dl_edge(self, j):
        return self.dl_phase + 2 * self.dl_half * j

    def dl_drive(self, j):
        return self.dl_edge(j) - self.dl_half

    def core_cycle_of(self, t):
        """Index k of the first core edge after time t."""
        if t < self.core_half:
            return 0
        return (t - self.core_half) // (2 * self.core_half) + 1

    def arrival(self, j):
        return self.core_cycle_of(self.dl_edge(j)) + 5

    def dl_after(self, t):
        """First downlink edge after time t."""
        return max(0, -(-(t - self.dl_phase) // (2 * self.dl_half)))

    def dl_drive_after(self, t):
        return max(0, -(-(t - self.dl_phase + self.dl_half) // (2 * self.dl_half)))

    def edge_distance(self, j):
        """Signed distance in ps from the downlink edge j to the nearest core edge (negative: just before it)."""
        t = self.dl_edge(j)
        k = self.core_cycle_of(t)
        after = t - self.core_edge(k - 1) if k > 0 else 10 ** 9
        before = t - self.core_edge(k)
        return before if -before < after else after

    # crossings as the input stage counts them
    def phase(self, i):
        return (i - self.origin) % 3

    def crossing(self, i):
        return (i - self.origin) // 3

    def first_cycle_of(self, crossing):
        return self.origin + 3 * crossing

    def applied(self, j, offset=None):
        offset = self.offset if offset is None else offset
        k = self.arrival(j)
        x, p = self.crossing(k), self.phase(k)
        return x + 1 if p + offset < 3 else x + 2

    def edge_applying_at(self, crossing, start=0):
        j = max(start, self.dl_after(self.core_drive(self.first_cycle_of(crossing - 3))))
        while self.applied(j) < crossing or self.dl_used[j]:
            j += 1
        if self.applied(j) != crossing:
            return None
        return j

    # samples
    def start_marks(self, cycle):
        self.origin = cycle
        self.mark_start = cycle

    def add_pulse(self, channel, crossing, amplitude):
        row = self.signal[channel]
        for i, value in enumerate(TEMPLATE):
            if 0 <= crossing + i < len(row):
                row[crossing + i] += amplitude * value

    def random_amplitude(self):
        pick = self.rng.random()
        if pick < 0.55:
            return self.rng.uniform(20, 300)
        if pick < 0.85:
            return self.rng.uniform(300, 3000)
        if pick < 0.97:
            return self.rng.uniform(3000, 15000)
        return self.rng.uniform(15000, 45000)

    def pileup(self, first, last, streams, occupancy, channels=None):
        """Merges low-occupancy streams, each with at most one pulse a crossing, into crossings first..last-1.

        High pileup is built by mixing low-occupancy events and summing overlapping hits, as in
        XFT Upgrade Options and Studies, section 4.1. The ADC then saturates and switches gain on the sum.
        """
        channels = list(range(CHANNELS)) if channels is None else list(channels)
        for _ in range(streams):
            for crossing in range(first, last):
                if self.rng.random() < occupancy:
                    self.add_pulse(self.rng.choice(channels), crossing, self.random_amplitude())

    def adc(self, channel, crossing):
        setup = self.setups[channel]
        value = setup.pedestal + self.signal[channel][crossing] + self.rng.gauss(0.0, self.noise)
        code = round(value)
        if code <= 4095:
            return max(0, code)
        low = setup.pedestal + round((value - setup.pedestal) / (1 << setup.gain_shift))
        return 1 << 12 | min(4095, low)

    def fill_samples(self, n):
        for i in range(n):
            if i >= self.mark_start:
                k, x = self.phase(i), self.crossing(i)
                self.mark[i] = 1 if k == 0 else 0
            else:
                k, x = i % 3, i // 3 - 10
            word = 0
            for w in range(8):
                channel = 3 * w + k
                if (channel, x) in self.raw:
                    sample = self.raw[(channel, x)]
                else:
                    sample = self.adc(channel, x) if x >= 0 else self.setups[channel].pedestal
                word |= sample << (13 * w)
            self.smp[i] = word
        for i in self.extra_marks:
            self.mark[i] = 1

    # downlink
    def place(self, byte, j):
        assert not self.dl_used[j], f"{self.name}: downlink slot {j} taken twice"
        self.dl[j] = byte
        self.dl_used[j] = True
        if byte >> 4 == 4 or byte == COUNTER_RESET:
            self.commands.append((j, byte, self.offset, self.latency))
        return j

    def send(self, data, start=None, gap=1):
        """Sends bytes from the cursor on, around slots already taken; returns the byte edge of the last one."""
        j = self.cursor if start is None else max(start, self.cursor)
        last = None
        for byte in data:
            while self.dl_used[j] or not self.rst_dl[j]:
                j += 1
            last = self.place(byte, j)
            j += 1
        self.cursor = j + gap
        return last

    def idle(self, n):
        self.cursor += n

    def idle_until_cycle(self, cycle):
        self.cursor = max(self.cursor, self.dl_after(self.core_drive(cycle)))

    def now(self):
        """Core cycle in which the command at the cursor would arrive."""
        return self.arrival(self.cursor)

    def write(self, address, data, gap=0):
        j = self.send(write_bytes(address, data), gap=gap)
        if address == TRIG_LATENCY:
            self.latency = data & 0x1FF
        return j

    def read(self, address, expect=None, gap=3):
        j = self.send(read_bytes(address), gap=gap)
        if expect is not None:
            self.expect.append((self.arrival(j), address, expect))
        return j

    def fast(self, byte, gap=0):
        return self.send([byte], gap=gap)

    # configuration
    def configure_tails(self, lanes_channels, spare=0xA, words=None):
        """Writes the tail memory of each (lane, channels) for both gains and every amplitude range."""
        for lane, channels in lanes_channels:
            response = self.lane_response(lane)
            previous = None
            for tail_range in range(8):
                for gain in (0, 1):
                    if words:
                        word = words(tail_range, gain)
                    else:
                        word = tail_word(response, self.tail_len, tail_range, spare, 0.96 if gain else 1.0)
                    for k in range(4):
                        part = (word >> (16 * k)) & 0xFFFF
                        if previous is None or part != (previous >> (16 * k)) & 0xFFFF:
                            self.write(lane_address(lane, TAIL_DATA + k), part)
                    previous = word
                    for channel in channels:
                        self.write(lane_address(lane, TAIL_ADDR), (channel % 3) << 4 | gain << 3 | tail_range)
                        self.write(lane_address(lane, TAIL_CMD), 1)

    def lane_response(self, lane):
        responses = [self.setups[3 * lane + j].response() for j in range(3)]
        return [sum(values) / 3 for values in zip(*responses)]

    def configure_channel(self, channel):
        setup = self.setups[channel]
        self.write(channel_address(channel, PEDESTAL), setup.pedestal)
        self.write(channel_address(channel, GAIN_SHIFT), setup.gain_shift)
        self.write(channel_address(channel, THRESHOLD), setup.threshold)
        self.write(channel_address(channel, ENERGY_SHIFT), setup.energy_shift)
        for k in range(5):
            self.write(channel_address(channel, COEFF + k), setup.coeff[k] & 0xFF)

    def configure(self, channels, tails=True):
        lanes = sorted({c // 3 for c in channels})
        if tails:
            self.configure_tails([(lane, [c for c in channels if c // 3 == lane]) for lane in lanes])
        for channel in channels:
            self.configure_channel(channel)
        return lanes

    def run_lanes(self, lanes, value=1):
        for lane in lanes:
            self.write(lane_address(lane, LANE_CTRL), value)

    # resets
    def core_reset(self, first, length):
        for i in range(first, first + length):
            self.rst_core[i] = 0

    def dl_reset(self, first, length):
        for j in range(first, first + length):
            self.rst_dl[j] = 0

    def label(self, text, check):
        """A named case of the specification, checked on the model's outputs once the case has run."""
        self.labelled.append((text, check))

    def accept_at(self, crossing, delay, start=None):
        """Places an accept that applies at the given crossing; returns its byte edge or None."""
        j = self.edge_applying_at(crossing, self.cursor if start is None else start)
        if j is not None:
            self.place(accept(delay), j)
            self.cursor = max(self.cursor, j + 1)
        return j

    def command_at(self, crossing, byte, start=None):
        j = self.edge_applying_at(crossing, self.cursor if start is None else start)
        if j is not None:
            self.place(byte, j)
            self.cursor = max(self.cursor, j + 1)
        return j

    # model and files
    def finish(self, n_core):
        assert n_core <= MAX_CORE
        self.n_core = n_core
        self.rst_core[0] = 0
        end = 2 * self.core_half * n_core
        self.n_dl = self.dl_drive_after(end - 1)
        assert self.n_dl <= MAX_DL
        assert not any(self.dl_used[self.n_dl:self.n_dl + 64]), f"{self.name}: downlink bytes after the end"
        assert self.rst_dl[0] == 0
        self.fill_samples(n_core)

    def model_case(self):
        return {
            "core_half_fs": self.core_half * 1000,
            "dl_half_fs": self.dl_half * 1000,
            "dl_phase_fs": self.dl_phase * 1000,
            "core": [(self.smp[i], self.mark[i], self.rst_core[i]) for i in range(self.n_core)],
            "dl": [(self.dl[j], self.rst_dl[j]) for j in range(self.n_dl)],
        }


# Output stream decoding, used to check that each case reaches what it was built for

def packets_of(outputs):
    packets = []
    current = None
    for i, out in enumerate(outputs):
        if out["ro_valid"]:
            if out["ro_first"]:
                current = {"cycle": i, "words": []}
                packets.append(current)
            if current is not None:
                current["words"].append(out["ro_data"])
        else:
            current = None
    for packet in packets:
        head = packet["words"][0]
        packet["kind"] = "reply" if head >> 14 == 3 else "event" if head >> 14 == 2 else "bad"
        if packet["kind"] == "reply":
            packet["address"] = head & 0x7FF
            packet["data"] = packet["words"][1] if len(packet["words"]) > 1 else None
        elif packet["kind"] == "event":
            packet["dropped"] = head >> 13 & 1
            packet["missing"] = head >> 12 & 1
            packet["overwritten"] = head >> 11 & 1
            packet["frames"] = head & 0xF
            packet["event"] = packet["words"][1] if len(packet["words"]) > 1 else None
            packet["crossing"] = packet["words"][2] & 0xFFF if len(packet["words"]) > 2 else None
    return packets


def frames_of(outputs):
    frames = []
    for i, out in enumerate(outputs):
        if out["trg_first"] and i + 2 < len(outputs):
            value = (out["trg_data"] << 64) | (outputs[i + 1]["trg_data"] << 32) | outputs[i + 2]["trg_data"]
            frames.append((i, value >> 84, (value >> 60) & 0xFFFFFF))
    return frames


class Checks:
    def __init__(self, case, outputs):
        self.case = case
        self.outputs = outputs
        self.packets = packets_of(outputs)
        self.frames = frames_of(outputs)
        self.frame_value = {}
        for i, out in enumerate(outputs):
            if out["trg_first"] and i + 2 < len(outputs):
                self.frame_value[i] = out["trg_data"] << 64 | outputs[i + 1]["trg_data"] << 32 | outputs[i + 2]["trg_data"]
        self.failed = []

    def need(self, condition, text):
        if not condition:
            self.failed.append(text)

    def replies(self):
        return [p for p in self.packets if p["kind"] == "reply"]

    def events(self):
        return [p for p in self.packets if p["kind"] == "event"]

    def read_backs(self):
        """Each expected reply, matched in order of arrival to the replies for its address."""
        by_address = {}
        for packet in self.replies():
            by_address.setdefault(packet["address"], []).append(packet)
        used = {}
        for cycle, address, value in sorted(self.case.expect):
            candidates = [p for p in by_address.get(address, []) if p["cycle"] > cycle and id(p) not in used]
            if not candidates:
                self.need(False, f"no reply to the read of {address:03x} arriving in cycle {cycle}")
                continue
            reply = candidates[0]
            used[id(reply)] = True
            if callable(value):
                self.need(value(reply["data"]), f"reply {reply['data']:04x} to the read of {address:03x} (cycle {cycle})")
            else:
                self.need(reply["data"] == value, f"reply {reply['data']:04x} to the read of {address:03x} (cycle {cycle}), expected {value:04x}")

    def command_effects(self):
        """Where no command was lost or dropped: counter resets number their crossing 0, and each
        event packet carries the crossing number of the frame that its accept requested."""
        case = self.case
        number = {i: n for i, n, _ in self.frames}
        applied = [(case.applied(j, offset), byte, latency) for j, byte, offset, latency in case.commands]
        crossings = [y for y, _, _ in applied]
        for y, byte, _ in applied:
            if byte == COUNTER_RESET and crossings.count(y) == 1:
                entry = case.first_cycle_of(y + 1) + 13
                self.need(number.get(entry) == 0, f"counter reset applied at crossing {y} gave number {number.get(entry)}")
        requests = [y - latency - (byte & 0xF) for y, byte, latency in applied if byte != COUNTER_RESET]
        events = self.events()
        if len(events) != len(requests):
            self.need(False, f"{len(requests)} accepts gave {len(events)} event packets")
            return
        for packet, r in zip(events, requests):
            entry = case.first_cycle_of(r + 1) + 13
            if entry in number and not packet["missing"]:
                self.need(packet["crossing"] == number[entry],
                          f"event {packet['event']} reads crossing number {packet['crossing']}, requested {number[entry]}")

    # helpers of the labelled cases
    def frame_of_crossing(self, crossing):
        """The frame sent on trg_data for a crossing as the input stage counts it, or None."""
        return self.frame_value.get(self.case.first_cycle_of(crossing + 1) + 13)

    def packet_after(self, cycle, kind="event"):
        return next((p for p in self.packets if p["kind"] == kind and p["cycle"] > cycle), None)

    def packets_between(self, first, last):
        return [p for p in self.packets if first <= p["cycle"] < last]

    @staticmethod
    def packet_frames(packet):
        words = packet["words"][3:]
        return [sum(words[6 * f + k] << (16 * (5 - k)) for k in range(6)) for f in range(len(words) // 6)]

    def window_problems(self, packet, request, before, after, flags=(0, 0, 0)):
        """What differs between an event packet and the frames sent for crossings request-before to request+after."""
        if packet is None:
            return ["no event packet"]
        problems = []
        seen = (packet["dropped"], packet["missing"], packet["overwritten"])
        if seen != tuple(flags):
            problems.append(f"flags dropped, missing, overwritten {seen}")
        wanted = [self.frame_of_crossing(x) for x in range(request - before, request + after + 1)]
        frames = self.packet_frames(packet)
        if len(frames) != len(wanted):
            problems.append(f"{len(frames)} frames for a window of {len(wanted)}")
        for n, (got, want) in enumerate(zip(frames, wanted)):
            if want is None:
                problems.append(f"frame {n} of the window was never sent on trg_data")
            elif got != want:
                problems.append(f"frame {n} differs from the frame sent for crossing number {want >> 84:03x} "
                                f"(reads {got >> 84:03x})")
        centre = self.frame_of_crossing(request)
        if centre is not None and packet["crossing"] != centre >> 84:
            problems.append(f"header crossing {packet['crossing']:03x}, requested {centre >> 84:03x}")
        return problems

    def summary(self):
        events = self.events()
        hits = sum(bin(hitmap).count("1") for _, _, hitmap in self.frames)
        return (f"{len(self.frames)} frames, {hits} pulses, {len(events)} event packets "
                f"(dropped {sum(p['dropped'] for p in events)}, missing {sum(p['missing'] for p in events)}, "
                f"overwritten {sum(p['overwritten'] for p in events)}), {len(self.replies())} replies")


# The cases

def boot(case, reset_cycles=40, marks_at=None):
    """Both resets from time zero, then the sample stream."""
    case.core_reset(0, reset_cycles)
    release = case.core_drive(reset_cycles)
    case.dl_reset(0, case.dl_drive_after(release))
    case.start_marks(reset_cycles + 10 if marks_at is None else marks_at)
    case.cursor = case.dl_drive_after(release) + 12


def case_workload(seed, tail_len):
    case = Case("workload", seed, flags=FLAG_WORKLOAD | FLAG_CONTINUOUS)
    case.tail_len = tail_len
    boot(case)
    lanes = case.configure(range(CHANNELS))
    case.write(TRIG_LATENCY, 64)
    case.write(WINDOW, 0x11)
    case.window = (1, 1)
    case.run_lanes(lanes)
    start = case.now() + 30
    case.idle_until_cycle(start)
    crossings = 2400
    first = case.crossing(start) - 20
    case.pileup(max(0, first), first + crossings + 40, streams=8, occupancy=0.3)
    stop = start + 3 * crossings
    # accepts at random moments, a few reads of the counters
    while case.now() < stop - 150:
        pick = case.rng.random()
        if pick < 0.75:
            case.fast(accept(case.rng.randint(0, 15)))
        elif pick < 0.85:
            case.read(case.rng.choice([EVENTS, DROPPED, MARKED, CROSSING, STATUS, COLLISIONS]))
        else:
            burst = case.rng.randint(3, 10)
            for _ in range(burst):
                case.fast(accept(case.rng.randint(0, 15)))
        case.idle(case.rng.randint(4, 22))
    case.read(EVENTS)
    case.read(DROPPED)
    case.notes.append(f"traffic from cycle {start} to {stop}")
    case.traffic = (start, stop)
    # After the measured traffic, every channel at energy shift 0 with small pulses, one a crossing, so
    # that each pulse's energy is its corrected value and the filter's low sum bits reach the frame.
    case.idle_until_cycle(stop + 60)
    for channel in range(CHANNELS):
        case.write(channel_address(channel, ENERGY_SHIFT), 0)
    begin = case.crossing(case.now()) + 4
    for crossing in range(begin, begin + 1200):
        case.add_pulse(case.rng.randrange(CHANNELS), crossing, case.rng.uniform(10, 180))
    case.finish(case.first_cycle_of(begin + 1216))
    return case, None


def case_config(seed, tail_len):
    case = Case("config", seed)
    case.tail_len = tail_len
    # the sample stream starts late, so that the first commands find the input stage unlocked
    boot(case, marks_at=400)
    rng = case.rng
    top_reset = {ID: 0x7470, TRIG_LATENCY: 100, WINDOW: 0x22, CMD_OFFSET: 0, SCRATCH: 0, EVENTS: 0, DROPPED: 0,
                 MARKED: 0, MARK_ERRORS: 0, REFUSED: 0, COLLISIONS: 0}
    for address, value in top_reset.items():
        case.read(address, value)
    case.read(STATUS, 0)
    case.fast(accept(3))
    case.fast(COUNTER_RESET)
    case.fast(accept(0), gap=2)
    case.read(EVENTS, 0)
    case.read(COLLISIONS, 0)
    assert case.now() < 380, "the unlocked part of the config case runs into the sample stream"
    case.idle_until_cycle(430)
    case.read(STATUS, lambda data: data >> 2 & 1 == 1)
    case.read(CROSSING, lambda data: data is not None and data > 0)
    for value in (0xFFFF, 0xA5A5, 0x5A5A, 0x0001, 0x8000, 0):
        case.write(SCRATCH, value)
        case.read(SCRATCH, value)
    case.write(TRIG_LATENCY, 0x1FF & 200)
    case.read(TRIG_LATENCY, 200)
    case.write(WINDOW, 0x13)
    case.read(WINDOW, 0x13)
    case.write(CMD_OFFSET, 2)
    case.read(CMD_OFFSET, 2)
    case.write(CMD_OFFSET, 1)
    case.read(CMD_OFFSET, 1)
    # read-only and unmapped addresses
    case.write(ID, 0x1234)
    case.read(ID, 0x7470)
    case.write(0x0E, 0xFFFF)
    case.read(0x0E, 0)
    # unmapped addresses that differ from mapped ones in one address bit
    case.write(SCRATCH, 0x00C3)
    for bit in range(6, 11):
        address = SCRATCH | 1 << bit
        if address >> 8 in (0, 5, 6, 7):
            case.write(address, 0x3C00 | bit)
            case.read(address, 0)
    case.write(lane_address(0, TAIL_ADDR) | 0x40, 0x15)
    case.read(lane_address(0, TAIL_ADDR), 0)
    case.read(SCRATCH, 0x00C3)
    case.read(0x0FF, 0)
    for block in (5, 6, 7):
        case.read(block << 8 | rng.randint(0, 255), 0)
    # partition registers in every lane
    masks = {PEDESTAL: 0xFFF, GAIN_SHIFT: 0x3, THRESHOLD: 0xFFFF, ENERGY_SHIFT: 0x7}
    masks.update({COEFF + k: 0xFF for k in range(5)})
    for lane in range(LANES):
        case.read(lane_address(lane, LANE_CTRL), 0)
        case.read(lane_address(lane, LANE_STATUS), 0)
        case.read(channel_address(3 * lane + rng.randint(0, 2), THRESHOLD), 0xFFFF)
        values = {(channel, register): rng.getrandbits(16) for channel in range(3 * lane, 3 * lane + 3) for register in masks}
        # each value, then its complement, so that every bit is seen at 0 and at 1
        for flip in (0, 0xFFFF):
            for (channel, register), value in values.items():
                case.write(channel_address(channel, register), value ^ flip)
            for (channel, register), value in values.items():
                case.read(channel_address(channel, register), (value ^ flip) & masks[register])
            # a second read of the same register
            case.read(channel_address(3 * lane, PEDESTAL), (values[(3 * lane, PEDESTAL)] ^ flip) & 0xFFF)
        case.read(lane_address(lane, 0x09), 0)
        case.read(lane_address(lane, 0x10 + 16 * rng.randint(0, 2) + 0x9), 0)
        case.write(lane_address(lane, TAIL_ADDR), 0xFFFF)
        case.read(lane_address(lane, TAIL_ADDR), 0x3F)
    # tail memory write and read-back on stopped lanes
    words = {}
    for lane in range(LANES):
        for _ in range(3):
            address = rng.randint(0, 63)
            word = rng.getrandbits(64)
            words[(lane, address)] = word
            case.write(lane_address(lane, TAIL_ADDR), address)
            for k in range(4):
                case.write(lane_address(lane, TAIL_DATA + k), (word >> (16 * k)) & 0xFFFF)
            case.write(lane_address(lane, TAIL_CMD), 1)
    for lane in range(LANES):
        for k in range(4):
            case.write(lane_address(lane, TAIL_DATA + k), 0)
    for (lane, address), word in words.items():
        case.write(lane_address(lane, TAIL_ADDR), address)
        case.write(lane_address(lane, TAIL_CMD), 2)
        for k in range(4):
            case.read(lane_address(lane, TAIL_DATA + k), (word >> (16 * k)) & 0xFFFF)
        case.read(lane_address(lane, LANE_STATUS), 0)
    # downlink framing: fast commands and idles inside a packet, an abandoned packet, stray bytes
    data = write_bytes(SCRATCH, 0x1357)
    case.send(data[:2], gap=0)
    case.fast(0x00)
    case.fast(accept(3))
    case.send(data[2:4], gap=0)
    case.fast(0x00)
    case.fast(0x00)
    case.send(data[4:], gap=2)
    case.read(SCRATCH, 0x1357)
    case.send(write_bytes(SCRATCH, 0x2468)[:3], gap=0)
    case.send(write_bytes(SCRATCH, 0x0F0F), gap=2)
    case.read(SCRATCH, 0x0F0F)
    case.send([0x80, 0xBF, 0x9A], gap=0)
    case.send([0x01, 0x3F, 0x51, 0x5F, 0x60, 0x7F], gap=2)
    case.read(SCRATCH, 0x0F0F)
    case.read(EVENTS, 1)
    case.send(read_bytes(SCRATCH)[:1] + write_bytes(SCRATCH, 0x0BAD), gap=2)
    case.read(SCRATCH, 0x0BAD)
    # counters, sticky bits and clear
    case.idle(20)
    mark_cycle = case.now() + 40
    for extra in (mark_cycle, mark_cycle + 31, mark_cycle + 65):
        while case.phase(extra) == 0:
            extra += 1
        case.extra_marks.append(extra)
    case.idle(60)
    case.read(MARK_ERRORS, lambda data: data >= 3)
    case.read(STATUS, lambda data: data >> 3 & 1 == 1)
    case.write(CLEAR, 0)
    case.idle(20)
    case.read(MARK_ERRORS, 0)
    case.read(EVENTS, 0)
    case.read(STATUS, lambda data: data >> 3 & 1 == 0)
    case.idle(10)
    case.finish(case.now() + 80)
    return case, None


def case_rejected(seed, tail_len):
    case = Case("rejected", seed, dl_half=12400)
    case.tail_len = tail_len
    boot(case)
    channels = [4, 5]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    start = case.now()
    case.pileup(case.crossing(start), case.crossing(start) + 3000, streams=2, occupancy=0.4, channels=channels)
    lane = lanes[0]
    # tail access while running
    for k in range(4):
        case.write(lane_address(lane, TAIL_DATA + k), 0x1111 * (k + 1))
    case.write(lane_address(lane, TAIL_ADDR), 5)
    case.write(lane_address(lane, TAIL_CMD), 1)
    case.read(lane_address(lane, LANE_STATUS), 0x3)
    case.write(lane_address(lane, TAIL_CMD), 2)
    for k in range(4):
        case.read(lane_address(lane, TAIL_DATA + k), 0x1111 * (k + 1))
    case.write(lane_address(lane, LANE_STATUS), 0)
    case.read(lane_address(lane, LANE_STATUS), 0x1)
    # a tail read while running leaves TAIL_DATA as written, in every lane
    case.run_lanes(range(LANES))
    for other in range(LANES):
        case.write(lane_address(other, TAIL_DATA), 0x5A00 | other)
        case.write(lane_address(other, TAIL_CMD), 2)
        case.read(lane_address(other, TAIL_DATA), 0x5A00 | other)
        case.read(lane_address(other, LANE_STATUS), 0x3)
    case.run_lanes([other for other in range(LANES) if other not in lanes], 0)
    # Latency and window bounds, WA + 8 <= L <= 459 - 18 WB - 17 WA: below and above the default window's
    # range, windows one step wider than the latency allows, the 15-, 11- and 1-frame windows at their
    # bounds, values that fit the bound only in their low 9 bits, and offset 3
    bounds = [(TRIG_LATENCY, 390, False), (TRIG_LATENCY, 9, False), (TRIG_LATENCY, 389, True),
              (WINDOW, 0x33, False), (WINDOW, 0x23, False), (WINDOW, 0x32, False), (TRIG_LATENCY, 10, True),
              (WINDOW, 0x30, False), (WINDOW, 0x03, True), (TRIG_LATENCY, 0x1FF, False), (TRIG_LATENCY, 8, True),
              (TRIG_LATENCY, 7, False), (WINDOW, 0x22, False), (TRIG_LATENCY, 100, True),
              (WINDOW, 0x77, True), (TRIG_LATENCY, 215, False), (TRIG_LATENCY, 0x200 | 214, False),
              (TRIG_LATENCY, 214, True),
              (WINDOW, 0x00, True), (TRIG_LATENCY, 287, True), (WINDOW, 0x73, False), (TRIG_LATENCY, 286, True),
              (WINDOW, 0x64, False), (WINDOW, 0x73, True), (TRIG_LATENCY, 287, False),
              (WINDOW, 0x00, True), (TRIG_LATENCY, 460, False), (TRIG_LATENCY, 0x200 | 459, False),
              (TRIG_LATENCY, 459, True),
              (WINDOW, 0x22, False), (TRIG_LATENCY, 100, True), (WINDOW, 0x22, True),
              (CMD_OFFSET, 3, False), (CMD_OFFSET, 2, True), (CMD_OFFSET, 0, True)]
    held = {TRIG_LATENCY: 100, WINDOW: 0x22, CMD_OFFSET: 0}
    refused = 0
    for address, value, taken in bounds:
        case.write(address, value)
        if taken:
            held[address] = value
        else:
            refused += 1
        case.read(address, held[address])
        case.read(REFUSED, refused)
    case.latency = 100
    case.read(STATUS, lambda data: data >> 4 & 1 == 1)
    case.write(TRIG_LATENCY, 30)
    # reads while a reply waits behind an event packet
    case.idle(10)
    for _ in range(3):
        case.fast(accept(0))
        case.idle(1)
        case.read(SCRATCH, gap=0)
        case.read(SCRATCH, gap=0)
        case.read(ID, gap=12)
    case.idle(40)
    case.read(REFUSED, lambda data: data >= refused + 3)
    # bursts of fast commands, so that two fall on one crossing
    for byte, count in ((COUNTER_RESET, 200), (accept(2), 100)):
        for _ in range(count):
            case.fast(byte)
        case.idle(120)
        case.read(COLLISIONS, lambda data: data >= 1)
        case.read(STATUS, lambda data: data >> 5 & 1 == 1)
    case.read(DROPPED, lambda data: data >= 1)
    case.write(CLEAR, 1)
    case.idle(4)
    case.read(REFUSED, 0)
    case.read(COLLISIONS, 0)
    case.read(DROPPED, 0)
    case.read(STATUS, lambda data: data >> 4 & 3 == 0)
    case.finish(case.now() + 80)
    return case, None


def case_readout_full(seed, tail_len):
    case = Case("readout_full", seed)
    case.tail_len = tail_len
    boot(case)
    channels = [9, 10, 11]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    start = case.now()
    case.pileup(case.crossing(start), case.crossing(start) + 12000, streams=3, occupancy=0.3, channels=channels)

    # Largest window at its latency bound. A write of 228, above the bound, is refused, so the accepts
    # find the latency at the bound.
    case.write(WINDOW, 0x77)
    case.write(TRIG_LATENCY, 214)
    case.write(TRIG_LATENCY, 228)
    case.latency = 214
    case.read(REFUSED, 1)
    # the buffer has wrapped before the first accept
    case.idle_until_cycle(case.first_cycle_of(600))
    streams = [queue_at_bound(case, 7, 7, 214, 1500)]

    # 11-frame window
    case.write(WINDOW, 0x73)
    case.write(TRIG_LATENCY, 286)
    streams.append(queue_at_bound(case, 3, 7, 286, 1200))

    # default window
    case.write(WINDOW, 0x22)
    case.write(TRIG_LATENCY, 389)
    streams.append(queue_at_bound(case, 2, 2, 389, 700))

    # a drop, then a read whose reply waits for the end of the packet being sent: the dropped flag
    # must survive the reply and go out with the next event packet
    case.write(CLEAR, 0)
    for count, wait in ((10, 0), (10, 2), (11, 0), (11, 3), (12, 1)):
        for _ in range(count):
            case.fast(accept(15))
        case.idle(wait)
        case.read(SCRATCH, 0)
        case.idle(130)
    # nine accepts of each burst are queued, the eight places and the one whose packet has started
    case.read(DROPPED, 9)
    case.read(EVENTS, 45)

    # one-frame window
    case.write(WINDOW, 0x00)
    case.write(TRIG_LATENCY, 459)
    streams.append(queue_at_bound(case, 0, 0, 459, 300))
    case.label("3 (latency at its bound with a full queue)", lambda checks: queue_at_bound_read(checks, streams))
    case.idle(100)
    case.read(MARKED, 0)
    # a core reset, then accepts that reach back before the first frame
    cycle = case.now() + 20
    case.core_reset(cycle, 16)
    release = case.core_drive(cycle + 16)
    case.cursor = case.dl_after(release) + 12
    case.write(TRIG_LATENCY, 10)
    case.idle(3)
    for delay in (15, 8, 3, 0):
        case.fast(accept(delay))
        case.idle(14)
    case.idle(40)
    case.read(MARKED, lambda data: data >= 1)
    case.read(EVENTS, 4)
    # a second core reset, then windows that straddle the first frame after it
    cycle = case.now() + 20
    case.core_reset(cycle, 16)
    release = case.core_drive(cycle + 16)
    first_frame = case.crossing(cycle + 16) + 1
    case.cursor = case.dl_after(release) + 12
    for y in range(first_frame + 96, first_frame + 104):
        j = case.edge_applying_at(y, case.cursor)
        if j is not None:
            case.place(accept(0), j)
            case.cursor = j + 1
    case.idle(120)
    case.read(MARKED, lambda data: data >= 4)
    # a third core reset, a latency of 300 written after it and an accept 50 crossings later, whose
    # whole window lies before the first frame written since the reset
    cycle = case.now() + 20
    case.core_reset(cycle, 16)
    release = case.core_drive(cycle + 16)
    case.cursor = case.dl_after(release) + 12
    case.write(TRIG_LATENCY, 300)
    j = case.accept_at(case.crossing(case.now()) + 50, 0)
    case.label("5 (window before the first frame after a core reset)", lambda checks: early_read(checks, j))
    case.idle(60)
    case.read(MARKED, 1)
    case.read(EVENTS, 1)
    case.finish(case.now() + 80)
    return case, None


def queue_at_bound(case, before, after, latency, commands):
    """Accepts 15 crossings late on every downlink edge, so that the queue stays full and every window
    enters it as the eighth just after a packet started. A read of MARKED as every 2w-th command puts a
    reply between every two event packets, and the reads go on while the queue empties. Reads that find
    a reply waiting are refused."""
    frames = before + after + 1
    period = 2 * frames
    case.write(CLEAR, 0)
    held = case.read(TRIG_LATENCY, latency)
    case.read(WINDOW, after << 4 | before)
    case.idle(10)
    first = case.now()
    applied = []
    for n in range(commands):
        if n % period == period - 1:
            case.read(MARKED, gap=0)
        else:
            applied.append(case.applied(case.fast(accept(15))))
    stop = case.now()
    for n in range(commands, commands + 9 * (2 * frames + 3)):
        if n % period == period - 1:
            case.read(MARKED, gap=0)
        else:
            case.idle(1)
    case.idle(40)
    last = case.now()
    counts = case.read(EVENTS)
    case.read(DROPPED)
    case.read(MARKED, 0)
    return {"first": first, "stop": stop, "last": last, "applied": applied, "before": before, "after": after,
            "latency": latency, "held": held, "counts": counts}


def reply_to(checks, address, j):
    """The first reply to a read of the address after the arrival of the command at byte edge j."""
    arrival = checks.case.arrival(j)
    return next((p for p in checks.replies() if p["address"] == address and p["cycle"] > arrival), None)


def packet_follows(packets, packet):
    """True when the packet starts one idle cycle after the packet before it."""
    index = packets.index(packet)
    if index == 0:
        return False
    previous = packets[index - 1]
    return previous["cycle"] + len(previous["words"]) + 1 == packet["cycle"]


def queue_at_bound_read(checks, streams):
    """Every frame of every window as sent on trg_data, with no overwritten or missing flag, a reply
    between every two event packets, and packets back to back while the accepts find the queue full.
    The requests follow the latency that the register map reads back before the accepts."""
    case = checks.case
    problems = []
    details = []
    for stream in streams:
        before, after = stream["before"], stream["after"]
        frames = before + after + 1
        reply = reply_to(checks, TRIG_LATENCY, stream["held"])
        latency = stream["latency"] if reply is None else reply["data"]
        where = f"WINDOW {after << 4 | before:02x}, L {latency}"
        found = []
        requests = {}
        for applied in stream["applied"]:
            frame = checks.frame_of_crossing(applied - latency - 15)
            if frame is not None:
                requests[frame >> 84] = applied - latency - 15
        packets = checks.packets_between(stream["first"], stream["last"])
        events = [p for p in packets if p["kind"] == "event"]
        losing = []
        lost = 0
        oldest = newest = 0
        for packet in events:
            request = requests.get(packet["crossing"])
            if request is None:
                found.append(f"event {packet['event']} reads crossing {packet['crossing']:03x}, "
                             f"which no accept asked for")
                continue
            wrong = checks.window_problems(packet, request, before, after, (packet["dropped"], 0, 0))
            found += [f"event {packet['event']}: {text}" for text in wrong]
            frames_wrong = sum(1 for text in wrong if text.startswith("frame "))
            if frames_wrong:
                losing.append(packet)
                lost += frames_wrong
            # cycles from a frame's word 0 on trg_data to its word 0 on ro_data
            out = packet["cycle"] + 3
            oldest = max(oldest, out - case.first_cycle_of(request - before + 1) - 13)
            newest = max(newest, out + 6 * (frames - 1) - case.first_cycle_of(request + after + 1) - 13)
        for one, two in zip(events, events[1:]):
            if not any(p["kind"] == "reply" and one["cycle"] < p["cycle"] < two["cycle"] for p in packets):
                found.append(f"no reply between events {one['event']} and {two['event']}")
        # from the first drop to the end of the accepts, the readout never waits for a window
        full = next((n for n, p in enumerate(events) if p["dropped"]), len(events))
        running = [n for n in range(full, len(events)) if events[n]["cycle"] <= stream["stop"]]
        waiting = [events[n]["event"] for n in running if n > 0 and not packet_follows(packets, events[n])]
        if len(running) < 20 or waiting:
            found.append(f"queue not full: {len(running)} event packets after the first drop, "
                         f"{len(waiting)} of them after an idle readout")
        dropped = sum(events[n]["dropped"] for n in running)
        marked = [p["data"] for p in packets if p["kind"] == "reply" and p["address"] == MARKED]
        if any(marked):
            found.append(f"MARKED read as {max(marked)} during the accepts")
        # every accept is either queued or dropped
        queued = reply_to(checks, EVENTS, stream["counts"])
        dropped_count = reply_to(checks, DROPPED, stream["counts"])
        accepts = len(stream["applied"])
        if queued is None or dropped_count is None:
            found.append("no reply to the reads of EVENTS and DROPPED")
        elif queued["data"] != len(events) or queued["data"] + dropped_count["data"] != accepts:
            found.append(f"EVENTS {queued['data']} and DROPPED {dropped_count['data']} for {accepts} accepts "
                         f"and {len(events)} event packets")
        flagged = sum(p["overwritten"] for p in events)
        # the first fault, then the stream's figures, then the other faults
        if found:
            first_losing = f", the first in the stream's packet {events.index(losing[0]) + 1}" if losing else ""
            problems.append(f"{where}: {found[0]}")
            problems.append(f"{where}: {flagged} of {len(events)} event packets with the overwritten flag, "
                            f"{len(losing)} losing {lost} frames{first_losing}, "
                            f"MARKED read up to {max(marked, default=0)}")
            problems += [f"{where}: {text}" for text in found[1:]]
        details.append(f"{where}, {frames}-frame windows: {len(events)} event packets, {len(running)} back to "
                       f"back from the first drop to the last accept ({dropped} with the dropped flag), each "
                       f"frame as sent, no flag, a reply between every two, the oldest frame out at most "
                       f"{oldest / 3:.1f} and the newest at most {newest / 3:.1f} crossings after they were sent")
    return problems, "; ".join(details)


def early_read(checks, j):
    if j is None:
        return ["no downlink edge for the accept"], ""
    packet = checks.packet_after(checks.case.arrival(j))
    if packet is None:
        return ["no event packet"], ""
    problems = []
    if (packet["dropped"], packet["missing"], packet["overwritten"]) != (0, 1, 0):
        problems.append(f"flags dropped, missing, overwritten {packet['dropped'], packet['missing'], packet['overwritten']}")
    frames = checks.packet_frames(packet)
    if len(frames) != 5 or any(frames):
        problems.append(f"{sum(1 for frame in frames if frame)} of {len(frames)} frames not zero")
    if packet["crossing"] != 0:
        problems.append(f"header crossing {packet['crossing']:03x}")
    return problems, f"event {packet['event']} has the missing flag, crossing 000 and {len(frames)} zero frames"


def traffic(case, channels, crossings):
    start = case.now()
    case.pileup(case.crossing(start), case.crossing(start) + crossings, streams=2, occupancy=0.35, channels=channels)


def case_reset_core(seed, tail_len):
    case = Case("reset_core", seed)
    case.tail_len = tail_len
    boot(case)
    channels = [0, 1]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    traffic(case, channels, 8000)
    case.idle(30)
    # the reset in each cycle around one command's pointer update
    for shift in range(-2, 10):
        case.fast(accept(case.rng.randint(0, 15)))
        case.idle(4)
        j = case.fast(accept(1))
        k = case.core_cycle_of(case.dl_edge(j))
        first = k + shift
        case.core_reset(first, 16)
        release = case.core_drive(first + 16)
        # commands whose byte edges lie on each downlink edge after the release
        j0 = case.dl_after(release)
        case.cursor = j0 - 2
        case.place(read_bytes(SCRATCH)[0], j0 - 1)
        case.place(read_bytes(SCRATCH)[1], j0)
        case.cursor = j0 + 1
        for n in range(10):
            case.fast(accept(n) if n in (0, 3, 9) else COUNTER_RESET)
        # replies wait behind the event packets of the accepts above
        case.idle(40)
        case.read(SCRATCH, gap=4)
        case.read(TRIG_LATENCY, 100)
        if shift == 3:
            # the tail memory is written again, since the specification leaves its content after a core reset open
            case.configure(channels)
            case.run_lanes(lanes)
        case.idle(20)
    case.write(SCRATCH, 0x00AA)
    case.read(SCRATCH, 0x00AA)
    case.label("2 (one-domain reset at a pointer step)",
               lambda checks: no_replay(checks, "rst_core_n", "core cycles from the first core edge after", range(-2, 10)))
    case.finish(case.now() + 60)
    return case, None


def case_reset_dl(seed, tail_len):
    case = Case("reset_dl", seed, dl_half=12400)
    case.tail_len = tail_len
    boot(case)
    channels = [12, 13]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    traffic(case, channels, 8000)
    case.idle(20)
    value = 0
    scratch = {0}
    for shift in range(-2, 7):
        # a packet being sent, commands in the FIFO, then the reset around one pointer update
        case.fast(accept(case.rng.randint(0, 15)))
        case.idle(2)
        value += 1
        written = case.write(SCRATCH, value, gap=0)
        j = case.fast(COUNTER_RESET)
        first = j + shift
        # a write whose last byte edge is one of the first two of the reset may be taken or lost
        if written < first:
            scratch = {value}
        elif written < first + 2:
            scratch = scratch | {value}
        partial = write_bytes(SCRATCH, 0xDEAD)
        for n, byte in enumerate(partial[:3]):
            if not case.dl_used[first - 2 + n] and first - 2 + n > j:
                case.place(byte, first - 2 + n)
        case.dl_reset(first, 8)
        release = first + 8
        case.cursor = release
        for n in range(10):
            case.fast(accept(n) if n in (0, 3, 9) else COUNTER_RESET)
        case.idle(40)
        case.read(SCRATCH, lambda data, allowed=frozenset(scratch): data in allowed, gap=2)
        case.idle(30)
    case.read(SCRATCH, lambda data, allowed=frozenset(scratch): data in allowed)
    case.label("2 (one-domain reset at a pointer step)",
               lambda checks: no_replay(checks, "rst_dl_n", "downlink edges from", range(-2, 7)))
    case.finish(case.now() + 60)
    return case, None


def no_replay(checks, port, unit, shifts):
    """No packet that a replayed FIFO entry would add: at most one event packet an accept sent and one
    reply a read sent."""
    case = checks.case
    accepts = sum(1 for _, byte, _, _ in case.commands if byte != COUNTER_RESET)
    reads = sum(1 for j in range(case.n_dl) if case.dl_used[j] and case.dl[j] & 0xE0 == 0xC0)
    events = len(checks.events())
    replies = len(checks.replies())
    problems = []
    if events > accepts:
        problems.append(f"{events} event packets from {accepts} accepts")
    if replies > reads:
        problems.append(f"{replies} replies from {reads} reads")
    return problems, (f"{port} asserted at {shifts[0]:+d} to {shifts[-1]:+d} {unit} the edge that steps the write pointer; "
                      f"{events} event packets from {accepts} accepts, {replies} replies from {reads} reads")


def case_reset_both(seed, tail_len):
    # Starts from the simulator's random state, with both resets at their shortest overlap of 8 downlink edges.
    case = Case("reset_both", seed, flags=FLAG_RANDOM_START, plusargs=f"+verilator+rand+reset+2 +verilator+seed+{seed}")
    case.tail_len = tail_len
    cycles = case.dl_edge(7) // (2 * case.core_half) + 1
    case.core_reset(0, cycles)
    case.dl_reset(0, 8)
    case.start_marks(cycles)
    case.cursor = 8
    for n in range(12):
        case.read(SCRATCH, gap=0) if n % 3 == 0 else case.fast(accept(n))
    case.idle(12)
    channels = [21, 22, 23]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    traffic(case, channels, 8000)
    for shift in range(-1, 6):
        case.fast(accept(2))
        case.idle(3)
        j = case.fast(COUNTER_RESET)
        core_first = case.core_cycle_of(case.dl_edge(j)) + shift
        core_start = case.core_drive(core_first)
        dl_first = case.dl_drive_after(core_start) - (shift % 2)
        start = max(core_start, case.dl_drive(dl_first))
        overlap_first = case.dl_after(start)
        dl_end = overlap_first + 8
        if shift % 3 == 0:
            core_end = case.dl_edge(dl_end - 1) // (2 * case.core_half) + 1
        else:
            core_end = case.dl_drive(dl_end) // (2 * case.core_half) + 1 + shift
        case.core_reset(core_first, core_end - core_first)
        case.dl_reset(dl_first, dl_end - dl_first)
        later = max(case.core_drive(core_end), case.dl_drive(dl_end))
        case.cursor = case.dl_drive_after(later)
        for n in range(10):
            case.fast(accept(n) if n in (0, 3, 9) else COUNTER_RESET)
        case.idle(40)
        case.read(SCRATCH, 0, gap=4)
        case.read(CMD_OFFSET, 0)
        case.idle(30)
    # one domain's reset soon after the other's release, while the core may still be emptying the FIFO
    for first_kind, gap in (("core", 4), ("core", 12), ("dl", 1), ("dl", 3), ("again", 5)):
        case.write(SCRATCH, 0x77)
        case.fast(accept(1))
        j = case.fast(COUNTER_RESET)
        if first_kind == "dl":
            case.dl_reset(j + 1, 8)
            later_cycle = case.core_cycle_of(case.dl_drive(j + 9)) + gap
            case.core_reset(later_cycle, 16)
            end = case.core_drive(later_cycle + 16)
        else:
            first = case.core_cycle_of(case.dl_edge(j)) + 1
            case.core_reset(first, 16)
            if first_kind == "again":
                case.core_reset(first + 16 + gap, 16)
                end = case.core_drive(first + 32 + gap)
            else:
                dl_first = case.dl_drive_after(case.core_drive(first + 16 + gap))
                case.dl_reset(dl_first, 8)
                end = case.dl_drive(dl_first + 8)
        case.cursor = case.dl_drive_after(end)
        for n in range(12):
            case.fast(accept(n) if n in (0, 5) else COUNTER_RESET)
        case.idle(40)
        case.read(SCRATCH, 0, gap=4)
        case.idle(20)
    case.finish(case.now() + 60)
    return case, None


def case_counter_reset(seed, tail_len):
    case = Case("counter_reset", seed)
    case.tail_len = tail_len
    case.exact = True
    boot(case)
    channels = [15, 16, 17]
    lanes = case.configure(channels)
    case.write(TRIG_LATENCY, 40)
    case.run_lanes(lanes)
    traffic(case, channels, 8000)
    case.idle(90)
    targets = []
    # accepts whose target lies before the counter reset
    j = case.fast(COUNTER_RESET)
    zero = case.applied(j)
    for n in range(9):
        j = case.fast(accept(5))
        targets.append((case.applied(j) - 40 - 5, zero))
    case.idle(140)
    # an accept on each of the 16 crossings after a counter reset, in two bursts
    for first, delay in ((0, 15), (8, 3)):
        j = case.fast(COUNTER_RESET)
        zero = case.applied(j)
        for k in range(first, first + 9):
            crossing = zero + k + 40 + delay
            j = case.edge_applying_at(crossing, case.cursor)
            if j is None:
                continue
            case.place(accept(delay), j)
            case.cursor = j + 1
            targets.append((crossing - 40 - delay, zero))
        case.idle(140)
    # counter resets inside the windows of queued accepts
    for gap in (1, 2, 3, 5):
        case.fast(accept(0))
        case.idle(gap)
        case.fast(COUNTER_RESET)
        case.idle(30)
    case.notes.append("targets after counter resets: " + ", ".join(f"{t - z:+d}" for t, z in targets))
    case.idle(60)

    # Crossing 0x030 followed by a counter reset, twice: an accept for 0x030 one crossing late (d = 1),
    # applied when the frame at the latency is 0x000, then a punctual accept for 0x000
    late = spanning(case, 40, 1, 0)
    case.idle(60)
    punctual = spanning(case, 40, 0, 1)
    case.label("1 (late accept across a counter reset)", lambda checks: counter_reset_read(checks, [late, punctual]))
    case.label("4 (window across a counter reset)", lambda checks: counter_reset_read(checks, [late], [0x02E, 0x02F, 0x030, 0x000, 0x001]))
    case.idle(60)
    case.read(EVENTS)
    case.finish(case.now() + 80)
    return case, None


def spanning(case, latency, delay, after):
    """Counter resets that number a crossing 0x030 and the next 0x000, and an accept with the given delay
    for the crossing `after` crossings past 0x030. Returns the request and the accept's byte edge."""
    first = case.crossing(case.now()) + 4
    while True:
        zero, request = first, first + 0x30 + after
        edges = [case.edge_applying_at(y, case.cursor) for y in (zero, first + 0x31, request + latency + delay)]
        if None not in edges and len(set(edges)) == 3:
            break
        first += 1
    case.place(COUNTER_RESET, edges[0])
    case.place(COUNTER_RESET, edges[1])
    case.place(accept(delay), edges[2])
    case.cursor = edges[2] + 1
    return request, edges[2]


def counter_reset_read(checks, accepts, numbers=None):
    problems = []
    details = []
    for request, j in accepts:
        packet = checks.packet_after(checks.case.arrival(j))
        problems += checks.window_problems(packet, request, 2, 2)
        if packet is not None:
            read = [frame >> 84 for frame in checks.packet_frames(packet)]
            if numbers is not None and read != numbers:
                problems.append("frames read " + " ".join(f"{n:03x}" for n in read))
            details.append(f"event {packet['event']} reads " + " ".join(f"{n:03x}" for n in read) + " unmarked")
    return problems, ", ".join(details)


def case_cmd_offset(seed, tail_len):
    # A downlink period 252 ps longer than a crossing moves its edges past every core edge in turn.
    case = Case("cmd_offset", seed, dl_half=12600)
    case.tail_len = tail_len
    case.exact = True
    boot(case)
    case.write(TRIG_LATENCY, 20)
    case.write(WINDOW, 0x11)
    case.idle(30)
    placed = []
    for offset in (0, 1, 2):
        case.write(CMD_OFFSET, offset)
        case.offset = offset
        case.idle(4)
        wanted = {(p, side, kind) for p in range(3) for side in ("before", "after") for kind in ("reset", "accept")}
        while wanted:
            j = case.cursor
            distance = case.edge_distance(j)
            side = "before" if distance < 0 else "after"
            p = case.phase(case.arrival(j))
            if abs(distance) <= 300:
                kinds = [kind for kind in ("reset", "accept") if (p, side, kind) in wanted]
                if kinds:
                    kind = kinds[0]
                    case.place(COUNTER_RESET if kind == "reset" else accept(0), j)
                    placed.append((offset, p, side, kind, distance, case.applied(j) - case.crossing(case.arrival(j))))
                    wanted.discard((p, side, kind))
                    case.cursor = j + 2
                    case.read(STATUS, lambda data, p=p: data & 3 == p, gap=0)
                    case.cursor = max(case.cursor, j + 14)
                    continue
            case.cursor = j + 1
    case.notes.append(f"{len(placed)} commands within 300 ps of a core edge")
    case.read(COLLISIONS, 0)
    case.finish(case.now() + 80)
    return case, None


def case_lane_stop(seed, tail_len):
    case = Case("lane_stop", seed)
    case.tail_len = tail_len
    boot(case)
    channels = [18, 19, 20]
    lane = 6
    case.configure(channels)
    case.noise = 1.0
    # a stop at every cycle from 4 before to 8 after a pulse's decision, then a restart
    for episode in range(15):
        case.run_lanes([lane])
        channel = channels[episode % 3]
        stop_j = case.cursor + 40
        stop = case.arrival(stop_j + 4) + 4
        # the decision on a filter peak at crossing n comes about 8 cycles after the samples of crossing n+1
        peak = case.crossing(stop - 9) - 1 + (episode // 3) % 5 - 2
        case.add_pulse(channel, peak - 5, case.rng.uniform(800, 4000))
        other = channels[(episode + 1) % 3]
        case.add_pulse(other, peak - 11, case.rng.uniform(300, 2000))
        case.cursor = stop_j
        case.write(lane_address(lane, LANE_CTRL), 0)
        case.idle(6)
        if episode % 5 == 4:
            # the tail memory of the stopped lane, written and read back
            address = (channel % 3) << 4 | case.rng.randint(0, 15)
            word = case.rng.getrandbits(64)
            case.write(lane_address(lane, TAIL_ADDR), address)
            for k in range(4):
                case.write(lane_address(lane, TAIL_DATA + k), (word >> (16 * k)) & 0xFFFF)
            case.write(lane_address(lane, TAIL_CMD), 1)
            for k in range(4):
                case.write(lane_address(lane, TAIL_DATA + k), 0)
            case.write(lane_address(lane, TAIL_CMD), 2)
            for k in range(4):
                case.read(lane_address(lane, TAIL_DATA + k), (word >> (16 * k)) & 0xFFFF)
            case.read(lane_address(lane, LANE_STATUS), 0)
            case.configure_tails([(lane, channels)])
        case.idle(8)
    # restart with pulses inside and after the hold-off
    case.run_lanes([lane])
    start = case.crossing(case.now())
    for n in range(0, 30, 2):
        case.add_pulse(channels[n % 3], start + n, case.rng.uniform(500, 3000))
    case.idle(40)
    case.read(lane_address(lane, LANE_STATUS), 1)
    case.finish(case.now() + 80)
    return case, None


def case_close_pulses(seed, tail_len):
    case = Case("close_pulses", seed)
    case.tail_len = tail_len
    boot(case)
    channels = [3, 4, 5, 6, 7, 8]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    start = case.crossing(case.now()) + 12
    crossing = start
    rng = case.rng
    for spacing in (1, 2, 2, 3, 2, 4, 2, 1, 2, 3):
        for channel in channels:
            first = rng.choice([rng.uniform(100, 800), rng.uniform(800, 6000), rng.uniform(6000, 40000)])
            ratio = rng.choice([0.3, 0.7, 1.0, 1.5, 3.0])
            case.add_pulse(channel, crossing + rng.randint(0, 2), first)
            case.add_pulse(channel, crossing + spacing + rng.randint(0, 2), first * ratio)
        crossing += 16
    # Lanes at the largest energy shift with extreme tails drive the corrected and stored values past
    # their range: tails that only subtract (lanes 6 and 7), and a bipolar filter with tails that only
    # add (lanes 0 and 5).
    width = min(12, 64 // tail_len)
    subtract = sum(((1 << width) - (1 << (width - 1))) << (width * i) for i in range(1, tail_len))
    add = ((1 << width) - 1) | sum(((1 << (width - 1)) - 1) << (width * i) for i in range(1, tail_len))
    extremes = [(6, subtract, [127] * 5), (7, subtract, [127] * 5), (0, add, [-128, -128, -128, 127, 127]),
                (5, add, [-128, -128, -128, 127, 127])]
    for lane, word, coeff in extremes:
        lane_channels = [3 * lane + j for j in range(3)]
        for channel in lane_channels:
            setup = case.setups[channel]
            setup.energy_shift = 7
            setup.threshold = 20
            setup.gain_shift = 3
            setup.pedestal = 10
            setup.coeff = list(coeff)
        case.configure_tails([(lane, lane_channels)], words=lambda tail_range, gain, word=word: word)
        for channel in lane_channels:
            case.configure_channel(channel)
    case.run_lanes([lane for lane, _, _ in extremes])
    crossing = max(crossing, case.crossing(case.now()) + 12)
    for n in range(12):
        for lane, word, _ in extremes:
            for channel in range(3 * lane, 3 * lane + 3):
                spacing = 2 if word == subtract else 3
                case.add_pulse(channel, crossing + spacing * n + channel % 2, 80000)
    crossing += 50
    # saturation in both gain ranges
    for channel in channels:
        case.add_pulse(channel, crossing, 60000)
        case.add_pulse(channel, crossing + 2, 20000)
    crossing += 20
    case.pileup(crossing, crossing + 200, streams=6, occupancy=0.4, channels=channels)
    crossing += 210
    # Channel 0 of lanes 3 and 4 driven below the corrected value's negative limit: pulses whose tails
    # lift and then lower the values around them, with a filter that swings from positive to negative
    # within two crossings. The samples are given exactly, without noise.
    width = min(12, 64 // tail_len)
    words = []
    for tail in ([4095, 0, 1024, 0], [4095, -2048, 2047, -2048]):
        words.append(sum((value & ((1 << width) - 1)) << (width * i) for i, value in enumerate(tail)))
    swing = [(4095, 1), (0, 1), (4095, 1), (0, 1), (4095, 1), (4095, 1), (4095, 1), (0, 1), (4095, 1), (4095, 1),
             (0, 0), (4095, 1), (0, 1), (3531, 0)]
    for channel in (9, 12):
        setup = case.setups[channel]
        setup.pedestal, setup.gain_shift, setup.threshold, setup.energy_shift = 0, 3, 0, 7
        setup.coeff = [-128, 127, -128, -64, -128]
        case.configure_tails([(channel // 3, [channel])], words=lambda tail_range, gain: words[gain])
        case.configure_channel(channel)
    quiet = max(crossing, case.crossing(case.now()))
    case.run_lanes([3, 4])
    begin = max(quiet + 12, case.crossing(case.now()) + 14)
    for channel in (9, 12):
        for x in range(quiet, begin + len(swing) + 8):
            case.raw[(channel, x)] = 0
        for n, (code, gain) in enumerate(swing):
            case.raw[(channel, begin + n)] = gain << 12 | code
    case.finish(case.first_cycle_of(begin + len(swing) + 8) + 30)
    return case, None


def case_counters(seed, tail_len):
    """smp_mark high in every cycle for 66,000 cycles: each cycle is a mark error, so MARK_ERRORS saturates."""
    case = Case("counters", seed)
    case.tail_len = tail_len
    boot(case)
    case.idle(10)
    case.read(MARK_ERRORS, 0)
    storm = case.now() + 30
    length = 66000
    case.extra_marks = list(range(storm, storm + length))
    # no fast command while the phase is held at 0, since the crossings are then one cycle long
    case.idle_until_cycle(storm + 3000)
    case.read(MARK_ERRORS, lambda data: 2900 < data < 3200)
    case.read(STATUS, lambda data: data >> 3 & 1 == 1)
    case.idle_until_cycle(storm + 65535 - 300)
    case.read(MARK_ERRORS, lambda data: 65000 < data < 65535)
    case.idle_until_cycle(storm + 65535 + 150)
    case.read(MARK_ERRORS, 0xFFFF)
    case.idle_until_cycle(storm + length + 60)
    case.read(MARK_ERRORS, 0xFFFF)
    case.write(CLEAR, 0)
    case.idle(4)
    case.read(MARK_ERRORS, 0)
    case.read(STATUS, lambda data: data >> 3 & 1 == 0)
    case.write(SCRATCH, 0x0FF0)
    case.read(SCRATCH, 0x0FF0)
    case.label("MARK_ERRORS saturation", lambda checks: saturated(checks, MARK_ERRORS, length))
    case.finish(case.now() + 60)
    return case, None


def saturated(checks, address, length):
    values = [p["data"] for p in checks.replies() if p["address"] == address]
    problems = []
    if values.count(0xFFFF) != 2 or values[-1:] != [0]:
        problems.append("MARK_ERRORS read as " + " ".join(f"{value:04x}" for value in values))
    return problems, f"{length} cycles of marks, read as " + " ".join(f"{value:04x}" for value in values)


BUILDERS = {
    "workload": case_workload,
    "config": case_config,
    "rejected": case_rejected,
    "readout_full": case_readout_full,
    "reset_core": case_reset_core,
    "reset_dl": case_reset_dl,
    "reset_both": case_reset_both,
    "counter_reset": case_counter_reset,
    "cmd_offset": case_cmd_offset,
    "lane_stop": case_lane_stop,
    "close_pulses": case_close_pulses,
    "counters": case_counters,
}


# Files

def header(case, what, tail_len, seed):
    return f"// {GENERATOR} --seed {seed} (tail_len {tail_len}): {case.name} {what}\n"


def write_files(case, outputs, tail_len, seed, folder=CASES, name=None):
    name = name or case.name
    folder.mkdir(parents=True, exist_ok=True)
    params = [case.core_half, case.dl_half, case.dl_phase, case.n_core, case.n_dl, case.flags, 0, tail_len]
    traffic_start, traffic_stop = getattr(case, "traffic", (0, 0))
    params += [traffic_start, traffic_stop]
    with open(folder / f"{name}.param.hex", "w") as out:
        out.write(header(case, "parameters: core half ps, downlink half ps, downlink phase ps, core cycles, "
                               "downlink edges, flags, first compared cycle, tail length, traffic start, traffic end", tail_len, seed))
        for value in params:
            out.write(f"{value:08x}\n")
    with open(folder / f"{name}.core.hex", "w") as out:
        out.write(header(case, "core inputs: rst_core_n, smp_mark, smp_data", tail_len, seed))
        for i in range(case.n_core):
            out.write(f"{case.rst_core[i] << 105 | case.mark[i] << 104 | case.smp[i]:027x}\n")
    with open(folder / f"{name}.dl.hex", "w") as out:
        out.write(header(case, "downlink inputs: rst_dl_n, dl_data", tail_len, seed))
        for j in range(case.n_dl):
            out.write(f"{case.rst_dl[j] << 8 | case.dl[j]:03x}\n")
    with open(folder / f"{name}.exp.hex", "w") as out:
        out.write(header(case, "expected outputs: ro_first, ro_valid, trg_first, ro_data, trg_data", tail_len, seed))
        for entry in outputs:
            word = (entry["ro_first"] << 50 | entry["ro_valid"] << 49 | entry["trg_first"] << 48
                    | entry["ro_data"] << 32 | entry["trg_data"])
            out.write(f"{word:013x}\n")


def run_model(case, tail_len):
    from tpg_model import Chip

    chip = Chip(tail_len=tail_len)
    outputs = chip.run(case.model_case())
    assert len(outputs) == case.n_core, f"{case.name}: the model gave {len(outputs)} cycles for {case.n_core}"
    return outputs


def corrupt(outputs):
    """A copy of a case's expected outputs with faults that the testbench's own checks must find."""
    bad = [dict(entry) for entry in outputs]
    firsts = [i for i, entry in enumerate(bad) if entry["trg_first"]]
    # a frame one cycle late
    i = firsts[len(firsts) // 3]
    bad[i]["trg_first"] = 0
    bad[i + 1]["trg_first"] = 1
    # two pulses out of order in a later frame
    for i in firsts[len(firsts) // 2:]:
        word = bad[i + 1]["trg_data"]
        if (word >> 13) & 0x1F != 31:
            bad[i + 2]["trg_data"] ^= 0x3FF << 15
            bad[i + 1]["trg_data"] |= 0
            break
    # an event packet one word short
    starts = [i for i, entry in enumerate(bad) if entry["ro_first"] and entry["ro_data"] >> 14 == 2]
    if starts:
        i = starts[len(starts) // 2]
        while bad[i + 1]["ro_valid"]:
            i += 1
        bad[i]["ro_valid"] = 0
        bad[i]["ro_data"] = 0
    return bad


def bad_labels(path, seed, tail_len):
    """Each line names a case, a packet (counted from 0 over all packets), a word in it and a mask that
    is XORed into ro_data there. Some labelled check of the case must then fail."""
    missed = 0
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        name, index, word, mask = line.split()
        case, _ = BUILDERS[name](seed + list(BUILDERS).index(name), tail_len)
        outputs = run_model(case, tail_len)
        packet = packets_of(outputs)[int(index)]
        outputs[packet["cycle"] + int(word)]["ro_data"] ^= int(mask, 0)
        checks = Checks(case, outputs)
        failing = [(text, problems) for text, check in case.labelled for problems in [check(checks)[0]] if problems]
        where = f"{name} packet {index} word {word} ^ {mask}"
        if failing:
            text, problems = failing[0]
            print(f"{where}: case {text} fails as it should: {problems[0]}")
        else:
            print(f"{where}: NOT CAUGHT by any labelled check")
            missed += 1
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to build (default: all)")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--tail-len", type=int, default=None)
    parser.add_argument("--model", default=str(ROOT / "model"), help="folder that holds the tpg_model package")
    parser.add_argument("--list", action="store_true")
    parser.add_argument("--bad-labels", metavar="FILE", help="corrupt packet words as FILE says and show that "
                        "the labelled cases' checks fail")
    args = parser.parse_args()
    sys.path.insert(0, args.model)
    if args.list:
        print(" ".join(BUILDERS))
        return 0
    tail_len = args.tail_len or tail_len_of_rtl()
    if args.bad_labels:
        return bad_labels(Path(args.bad_labels), args.seed, tail_len)
    failed = False
    for name in args.names or BUILDERS:
        seed = args.seed + list(BUILDERS).index(name)
        started = time.time()
        case, _ = BUILDERS[name](seed, tail_len)
        outputs = run_model(case, tail_len)
        checks = Checks(case, outputs)
        checks.read_backs()
        if case.exact:
            checks.command_effects()
        write_files(case, outputs, tail_len, args.seed)
        if name == "workload":
            write_files(case, corrupt(outputs), tail_len, args.seed, name="bad_checks")
        print(f"{name}: {case.n_core} cycles, {case.n_dl} downlink edges, {time.time() - started:.1f} s; {checks.summary()}")
        for note in case.notes:
            print(f"  {note}")
        for text, check in case.labelled:
            problems, detail = check(checks)
            print(f"  case {text}: " + ("checked, " + detail if not problems else "NOT REACHED, " + "; ".join(problems[:4])))
            checks.failed += [f"case {text}: {problem}" for problem in problems]
        for text in checks.failed[:20]:
            print(f"  NOT REACHED: {text}")
        failed |= bool(checks.failed)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
