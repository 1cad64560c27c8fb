#!/usr/bin/env python3
"""Stimulus and expected outputs of the hit counter (release 1.1), written to tests/cases/hit_counter."""

import argparse
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import gen_cases as base  # noqa: E402
from gen_cases import (CHANNELS, CLEAR, Case, Checks, accept, boot, packets_of, read_bytes,  # noqa: E402
                       write_bytes)

ROOT = base.ROOT
FOLDER = ROOT / "tests" / "cases" / "hit_counter"
GENERATOR = "tests/gen_hit_cases.py"

HIT_SELECT = 0x00E
HIT_COUNT = 0x00F
SATURATED = 0xFFFF

# The bench holds 2^19 core cycles and 2^18 downlink edges since release 1.1.
base.MAX_CORE = 1 << 19
base.MAX_DL = 1 << 18


# Frames as sent on trg_data

class Frames:
    """Word 0 and word 1 of every frame, by the cycle of its word 0."""

    def __init__(self, outputs):
        self.words = {}
        for i, out in enumerate(outputs):
            if out["trg_first"]:
                cut = i + 1 >= len(outputs) or outputs[i + 1]["trg_first"]
                self.words[i] = (out["trg_data"], None if cut else outputs[i + 1]["trg_data"])
        self.cycles = sorted(self.words)
        self.horizon = None

    def sent(self, cycle):
        return cycle in self.words

    def hit(self, cycle, channel):
        """Hit bit of a channel in the frame whose word 0 is in this cycle: True, False, or None if unseen."""
        if cycle not in self.words or channel >= CHANNELS:
            return False
        word0, word1 = self.words[cycle]
        if channel >= 4:
            return bool(word0 >> (channel - 4) & 1)
        if word1 is None:
            return None
        return bool(word1 >> (28 + channel) & 1)

    def hits(self, channel, first, last):
        """Frames of the channel with word 0 in cycles first to last."""
        count = 0
        for cycle in self.cycles:
            if first <= cycle <= last:
                bit = self.hit(cycle, channel)
                assert bit is not None, f"frame at {cycle} is cut after word 0, channel {channel} unseen"
                count += bit
        return count

    def hit_cycles(self, channel, first=0):
        return [cycle for cycle in self.cycles if cycle >= first and self.hit(cycle, channel)]

    def same(self, other):
        return self.words == other.words


# Hit counter commands and their expected replies

class Track:
    """Places the hit counter's commands of a case and keeps their arrival cycles.

    The first pass runs without frames: commands that must meet a given frame
    get a window of downlink edges there and are placed on the second pass,
    from the frames of the first. Nothing placed in a window changes a frame.
    """

    def __init__(self, case):
        self.case = case
        self.events = []
        self.corners = []
        self.claims = []
        self.tally = []
        self.left_out = []
        self.held = {}
        self.output_checks = []

    # placement
    def free(self, j):
        return not self.case.dl_used[j] and self.case.rst_dl[j]

    def room(self, last, length, floor):
        return last - length + 1 >= floor and all(self.free(j) for j in range(last - length + 1, last + 1))

    def command(self, kind, data, value=None, last=None, floor=None, gap=1):
        """A command from the cursor on, or with its bytes on the edges that end at `last`."""
        case = self.case
        if last is None:
            last = case.send(data, gap=gap)
        else:
            assert self.room(last, len(data), case.cursor if floor is None else floor), \
                f"{case.name}: no room for {len(data)} bytes up to edge {last}"
            for n, byte in enumerate(data):
                case.place(byte, last - len(data) + 1 + n)
            case.cursor = max(case.cursor, last + gap)
        self.events.append((case.arrival(last), kind, value))
        return last

    def write_select(self, value, **where):
        return self.command("select", write_bytes(HIT_SELECT, value), value, **where)

    def write_count(self, value, **where):
        return self.command("write_count", write_bytes(HIT_COUNT, value), value, **where)

    def clear(self, **where):
        return self.command("clear", write_bytes(CLEAR, 0), **where)

    def read_select(self, **where):
        return self.command("read_select", read_bytes(HIT_SELECT), **where)

    def read_count(self, **where):
        return self.command("read_count", read_bytes(HIT_COUNT), **where)

    def refused_read(self, address, **where):
        """A read of HIT_SELECT or HIT_COUNT placed so that it is refused: no reply and no row."""
        return self.command("refused", read_bytes(address), address, **where)

    def core_reset(self, first, length):
        self.case.core_reset(first, length)
        self.events.append((first + length, "reset", None))

    # windows of the second pass
    def window(self, edges):
        start = self.case.cursor
        self.case.cursor += edges
        return start, start + edges

    def edge(self, window, test, length=2, start=None):
        """First edge of the window, from `start` on, that ends a free run of `length` edges and
        whose arrival passes the test."""
        first, last = window
        for j in range(max(first, start or 0), last):
            if self.room(j, length, first) and test(self.case.arrival(j)):
                return j
        return None

    def corner(self, text):
        self.corners.append(text)

    def claim(self, last, test, text):
        """A named corner that the reply to the read ending on edge `last` must show."""
        self.claims.append((self.case.arrival(last), test, text))

    # the specification's values
    def rows(self, frames):
        """One row per read: (address, channel or value, count from cycle, arrival, value)."""
        channel, zero = 0, 0
        rows = []
        for arrival, kind, value in sorted(self.events, key=lambda event: event[0]):
            # what a read arriving in this cycle would return, kept for the named corners
            if kind in ("refused", "write_count", "other_block"):
                self.held[arrival] = (channel, min(SATURATED, frames.hits(channel, zero, arrival + 1)))
            if kind == "reset":
                channel, zero = 0, arrival
            elif kind == "select":
                channel, zero = value & 0x1F, arrival + 3
            elif kind == "clear":
                zero = arrival + 2
            elif kind == "read_select":
                rows.append((HIT_SELECT, channel, 0, arrival, channel))
            elif kind == "read_count":
                count = frames.hits(channel, zero, arrival + 1)
                rows.append((HIT_COUNT, channel, zero, arrival, min(SATURATED, count)))
        return rows


def hit_replies(outputs):
    return [(p["address"], p["data"]) for p in packets_of(outputs)
            if p["kind"] == "reply" and p["address"] in (HIT_SELECT, HIT_COUNT)]


# The cases

def reconfigure(case, channels):
    """Channel registers and RUN again after a core reset; the tail memories keep their words."""
    for channel in channels:
        case.configure_channel(channel)
    case.run_lanes(sorted({channel // 3 for channel in channels}))


def case_hit_counting(seed, tail_len, frames):
    # A downlink period 150 ps shorter than a crossing moves its edges past the core edges, so that
    # commands can be put in every cycle relative to the frames.
    case = Case("hit_counting", seed, dl_half=12400)
    case.tail_len = tail_len
    track = Track(case)
    rng = case.rng
    boot(case)
    lanes = case.configure(range(CHANNELS))
    case.run_lanes(lanes)
    start = case.now() + 30
    case.idle_until_cycle(start)
    case.pileup(case.crossing(start) - 20, case.crossing(start) + 14000, streams=8, occupancy=0.3)

    # every channel in turn, with event packets in between
    order = [0, 23, 8, 21, 5, 14, 19, 3, 12, 17, 2, 6, 11, 16, 22, 1, 4, 7, 9, 10, 13, 15, 18, 20]
    for n, channel in enumerate(order):
        track.write_select(channel)
        case.idle(rng.randint(15, 40))
        track.read_count()
        if n % 3 == 0:
            case.fast(accept(rng.randint(0, 15)))
            case.idle(16)
        case.idle(rng.randint(6, 20))
        track.tally.append((case.arrival(track.read_count()), channel))
        track.read_select()
        case.idle(4)

    # a select change whose own cycle has a frame with both channels' bits
    # Both are chosen from the frames sent before the refusal and other-block corners at the end, so
    # that these leave the earlier corners where they were.
    busy, other = 4, 5
    if frames:
        horizon = frames.horizon
        busy = max(range(4, CHANNELS), key=lambda c: frames.hits(c, 0, horizon))
        other = max((c for c in range(4, CHANNELS) if c != busy),
                    key=lambda c: sum(frames.hit(f, c) and frames.hit(f, busy) for f in frames.cycles if f <= horizon))
    track.write_select(other)
    case.idle(30)
    track.read_count()
    for old, new in ((other, busy), (busy, busy)):
        window = track.window(900)
        if frames:
            both = track.edge(window, lambda a: frames.hit(a + 2, new) and frames.hit(a + 2, old), length=5)
            assert both is not None or old == new, f"no frame with bits {old} and {new} in a select write's cycle"
            j = both if both is not None else track.edge(window, lambda a: frames.hit(a + 2, new), length=5)
            assert j is not None, f"no frame of channel {new} to drop"
            track.write_select(new, last=j, floor=window[0])
            a = case.arrival(j)
            track.read_count(last=track.edge(window, lambda _: True, start=j + 2), floor=window[0])
            nxt = frames.hit_cycles(new, a + 3)[0]
            what = "the value held" if old == new else f"channel {old} -> {new}"
            track.corner(f"HIT_SELECT write ({what}) arriving in cycle {a}: frame at {a + 2} has bit {new}"
                         f"{' and bit ' + str(old) if both is not None and old != new else ''}, not counted; "
                         f"first frame counted at {nxt}")
        case.cursor = window[1]
        case.idle(20)
        track.read_count()

    # CLEAR with a counted frame in its cycle, with a frame without the bit, and with no frame
    tests = [("with a counted frame", lambda a: frames.hit(a + 2, busy)),
             ("with a frame without the bit", lambda a: frames.sent(a + 2) and not frames.hit(a + 2, busy)),
             ("with no frame", lambda a: not frames.sent(a + 2))]
    for text, test in tests:
        case.idle(25)
        track.read_count()
        window = track.window(120)
        if frames:
            j = track.edge(window, test, length=5)
            assert j is not None, f"no edge for a CLEAR {text}"
            track.clear(last=j, floor=window[0])
            a = case.arrival(j)
            read = track.edge(window, lambda _: True, start=j + 2)
            track.read_count(last=read, floor=window[0])
            track.corner(f"CLEAR {text} arriving in cycle {a}: frame at {a + 2} "
                         f"{'sent, bit ' + str(int(bool(frames.hit(a + 2, busy)))) if frames.sent(a + 2) else 'not sent'}"
                         f", read arriving in cycle {case.arrival(read)}")
        case.cursor = window[1]

    # reads with a counted frame in cycle a+1 and in cycle a+2
    for offset in (1, 2, 1, 2):
        case.idle(15)
        window = track.window(120)
        if frames:
            j = track.edge(window, lambda a: frames.hit(a + offset, busy))
            assert j is not None, f"no frame of channel {busy} at a+{offset}"
            track.read_count(last=j, floor=window[0])
            a = case.arrival(j)
            if offset == 2:
                track.left_out.append(a)
            later = track.edge(window, lambda _: True, start=j + 3)
            track.read_count(last=later, floor=window[0])
            track.corner(f"HIT_COUNT read arriving in cycle {a}, frame with bit {busy} at {a + offset}: "
                         f"{'included' if offset == 1 else 'left out, and in the read arriving in cycle ' + str(case.arrival(later))}")
        case.cursor = window[1]

    # Two frames in consecutive cycles, a+1 and a+2 of one read: a mark in phase 1 makes a crossing
    # one cycle long. Channel 7's pulse is then labelled channel 6, as the lane follows its own
    # rotation, so that both frames can carry bit 6.
    track.write_select(6)
    case.idle(30)
    j = case.cursor + 10
    while case.phase(case.arrival(j) - 11) != 1:
        j += 1
    a = case.arrival(j)
    mark = a - 11
    case.extra_marks.append(mark)
    crossing = case.crossing(mark)
    for channel in (6, 7):
        # a clean spike, placed so that the filter output peaks at crossing - 1
        setup = case.setups[channel]
        tap = max(range(5), key=lambda k: setup.coeff[k])
        for x in range(crossing - 30, crossing + 10):
            case.raw[(channel, x)] = setup.pedestal
        case.raw[(channel, crossing - 1 - tap)] = setup.pedestal + 1500
    track.read_count(last=j, floor=j - 1)
    case.idle(4)
    track.read_count()
    if frames:
        assert frames.hit(a + 1, 6) and frames.hit(a + 2, 6), "no frames of channel 6 in cycles a+1 and a+2"
        track.corner(f"HIT_COUNT read arriving in cycle {a}, mark in phase 1 at cycle {mark}: frames with bit 6 "
                     f"at {a + 1} (included, cut after word 0) and {a + 2} (left out)")
    case.idle(40)

    # writes to HIT_COUNT are ignored, bits above 4 of HIT_SELECT too
    case.idle(20)
    track.read_count()
    for value in (0x1234, 0xFFFF, 0x0000):
        track.write_count(value)
        case.idle(8)
        track.read_count()
    track.write_select(0x8000 | busy)
    case.idle(30)
    track.read_select()
    track.read_count()

    # channels 24 to 31 count nothing
    for value in list(range(24, 32)) + [0xFFFF, 0x00F8, 0x7FFB]:
        track.write_select(value)
        case.idle(12)
        track.read_select()
        track.read_count()
        if value == 27:
            track.clear()
            case.idle(6)
            track.read_count()
    track.write_select(busy)
    case.idle(40)
    track.read_count()
    track.horizon = case.now()
    review_corners(case, track, busy)
    case.finish(case.now() + 80)
    return case, track


def reply_after(packets, address, arrival):
    return next((p for p in packets if p["kind"] == "reply" and p["address"] == address and p["cycle"] > arrival),
                None)


def review_corners(case, track, busy):
    """Ignored writes with a count above 0, 8'h0E and 8'h0F in the other blocks, and reads of the hit
    counter refused behind a waiting reply and behind a partition read in flight."""
    checks = track.output_checks

    # a write to HIT_COUNT while it counts, and HIT_SELECT with bits 15..5 set
    case.idle(30)
    write = track.write_count(0x0000)
    case.idle(8)
    track.read_count()
    track.write_select(0xFFE0 | busy)
    case.idle(40)
    track.read_select()
    track.read_count()
    checks.append(lambda outputs, packets, a=case.arrival(write): nonzero(track, a, "write of 0 to HIT_COUNT"))

    # writes to 8'h0E and 8'h0F of partition 0 and the unmapped blocks
    case.idle(30)
    for address, value in ((0x50E, 0x0003), (0x10E, 0x0003), (0x50F, 0x0000), (0x10F, 0x0000), (0x70F, 0x0000)):
        last = track.command("other_block", write_bytes(address, value), address)
        checks.append(lambda outputs, packets, a=case.arrival(last), address=address, value=value:
                      nonzero(track, a, f"write of {value:04x} to {address:03x}"))
        case.idle(6)
    case.idle(20)
    reference = track.read_select()
    track.read_count()

    # reads of 8'h0E and 8'h0F of the unmapped blocks, with the readout idle
    case.idle(20)
    for address in (0x50E, 0x60E, 0x70F):
        last = case.read(address, expect=0, gap=12)
        checks.append(lambda outputs, packets, a=case.arrival(last), address=address:
                      reply_delay(packets, address, a, case.arrival(reference), 0))

    # A reply that waits behind a 93-word event packet (window of 15 frames) while reads of HIT_COUNT
    # and HIT_SELECT arrive.
    case.idle(20)
    case.write(base.WINDOW, 0x77)
    case.idle(20)
    first = case.read(base.REFUSED, gap=10)
    case.fast(accept(0))
    case.idle(4)
    latency = case.read(base.TRIG_LATENCY, expect=case.latency, gap=1)
    refused = [track.refused_read(HIT_COUNT), track.refused_read(HIT_SELECT)]
    case.idle(40)
    second = case.read(base.REFUSED, gap=10)
    case.write(base.WINDOW, 0x22)
    checks.append(lambda outputs, packets, arrival=case.arrival(latency), refused=[case.arrival(j) for j in refused]:
                  waiting_reply(track, packets, arrival, case.latency, refused))
    checks.append(lambda outputs, packets, first=case.arrival(first), second=case.arrival(second):
                  refused_count(packets, first, second, 2, "behind the waiting reply"))

    # A read whose last byte arrives five cycles after a partition read, while that read is in flight.
    # Downlink edges two apart are 5.96 core cycles apart, so the first edge must fall less than 0.3 ns
    # after a core edge and the third less than 0.3 ns before one. We take the pair with the widest
    # margin on both sides, since an edge on a core edge may arrive in either cycle.
    case.idle(30)
    first = case.read(base.REFUSED, gap=10)
    pairs, margins = [], []
    for address, hit_address in ((0x10E, HIT_COUNT), (0x10F, HIT_SELECT)):
        span = range(case.cursor + 1, case.cursor + 400)
        fits = [j for j in span if track.room(j + 2, 4, case.cursor) and case.arrival(j + 2) - case.arrival(j) == 5]
        assert fits, "no downlink edges for a read five cycles after another"
        j = max(fits, key=lambda j: min(case.edge_distance(j), -case.edge_distance(j + 2)))
        margins.append((case.edge_distance(j), -case.edge_distance(j + 2)))
        for n, byte in enumerate(read_bytes(address)):
            case.place(byte, j - 1 + n)
        case.expect.append((case.arrival(j), address, 0))
        track.refused_read(hit_address, last=j + 2)
        pairs.append((address, case.arrival(j), hit_address, case.arrival(j + 2), margins[-1]))
        case.idle(20)
    case.idle(10)
    second = case.read(base.REFUSED, gap=10)
    for address, arrival, hit_address, later, margin in pairs:
        checks.append(lambda outputs, packets, address=address, arrival=arrival, hit_address=hit_address,
                      later=later, margin=margin: in_flight(track, packets, address, arrival, hit_address, later,
                                                            case.arrival(reference), margin))
    checks.append(lambda outputs, packets, first=case.arrival(first), second=case.arrival(second):
                  refused_count(packets, first, second, 2, "behind partition reads in flight"))
    case.idle(20)
    track.read_select()
    track.read_count()


# checks of the review corners on the model's outputs: (problems, corner)

def nonzero(track, arrival, text):
    channel, count = track.held[arrival]
    corner = f"{text} arriving in cycle {arrival}, HIT_COUNT {count:04x} (channel {channel})"
    return ([] if count > 0 else [f"{corner}: the count is 0"]), corner


def reply_delay(packets, address, arrival, reference, value):
    """The reply of an unmapped block comes as many cycles after its read as that of a top read."""
    reply, top = reply_after(packets, address, arrival), reply_after(packets, HIT_SELECT, reference)
    if reply is None:
        return [f"no reply to the read of {address:03x} arriving in cycle {arrival}"], ""
    delay, top_delay = reply["cycle"] - arrival, top["cycle"] - reference
    corner = f"read of {address:03x} arriving in cycle {arrival}: {reply['data']:04x} in cycle {reply['cycle']}"
    problems = []
    if reply["data"] != value or delay != top_delay:
        problems.append(f"{corner}, {delay} cycles after arrival; top read {top_delay} cycles, value {value:04x}")
    return problems, corner


def waiting_reply(track, packets, arrival, latency, refused):
    event = next((p for p in packets if p["kind"] == "event" and p["cycle"] <= arrival + 2
                  and p["cycle"] + len(p["words"]) > arrival + 2), None)
    reply = reply_after(packets, base.TRIG_LATENCY, arrival)
    if event is None or reply is None:
        return ["no event packet under the reply of TRIG_LATENCY, or no reply"], ""
    last = event["cycle"] + len(event["words"]) - 1
    corner = (f"TRIG_LATENCY read arriving in cycle {arrival}, offered in {arrival + 2} during the event packet "
              f"in cycles {event['cycle']} to {last} ({len(event['words'])} words), reply {reply['data']:04x} "
              f"in cycle {reply['cycle']}; refused reads of HIT_COUNT and HIT_SELECT arriving in cycles "
              + " and ".join(f"{a} (HIT_COUNT {track.held[a][1]:04x})" for a in refused))
    problems = []
    if reply["data"] != latency or reply["cycle"] != last + 2:
        problems.append(f"{corner}: expected {latency:04x} in cycle {last + 2}")
    if not all(arrival + 3 <= a < reply["cycle"] and a <= last for a in refused):
        problems.append(f"{corner}: a refused read does not arrive while the reply waits")
    if not all(track.held[a][1] > 0 for a in refused):
        problems.append(f"{corner}: HIT_COUNT is 0")
    stray = [p for p in packets if p["kind"] == "reply" and p["address"] in (HIT_SELECT, HIT_COUNT)
             and refused[0] < p["cycle"] <= reply["cycle"] + 2]
    if stray:
        problems.append(f"{corner}: reply from {stray[0]['address']:03x} in cycle {stray[0]['cycle']}")
    return problems, corner


def in_flight(track, packets, address, arrival, hit_address, later, reference, margin):
    """A partition read's reply is offered 3 cycles later than a top read's, so in cycle a+5 it is in flight."""
    reply, top = reply_after(packets, address, arrival), reply_after(packets, HIT_SELECT, reference)
    if reply is None:
        return [f"no reply to the read of {address:03x} arriving in cycle {arrival}"], ""
    delay, top_delay = reply["cycle"] - arrival, top["cycle"] - reference
    channel, count = track.held[later]
    corner = (f"read of {address:03x} arriving in cycle {arrival}: {reply['data']:04x} in cycle {reply['cycle']}, "
              f"{delay - top_delay} cycles after a top read's; read of {hit_address:03x} arriving in cycle {later} "
              f"(a+{later - arrival}) refused, HIT_SELECT {channel}, HIT_COUNT {count:04x}; byte edges "
              f"{margin[0]} ps after and {margin[1]} ps before a core edge")
    problems = []
    if reply["data"] != 0 or delay != top_delay + 3:
        problems.append(f"{corner}: expected 0000, {top_delay + 3} cycles after arrival")
    if later - arrival != 5 or count == 0:
        problems.append(f"{corner}: not a+5 or the count is 0")
    stray = [p for p in packets if p["kind"] == "reply" and p["address"] == hit_address and later < p["cycle"] < later + 12]
    if stray:
        problems.append(f"{corner}: reply in cycle {stray[0]['cycle']}")
    return problems, corner


def refused_count(packets, first, second, wanted, text):
    before, after = reply_after(packets, base.REFUSED, first), reply_after(packets, base.REFUSED, second)
    if before is None or after is None:
        return [f"no reply to a read of REFUSED {text}"], ""
    corner = f"REFUSED {text}: {before['data']:04x} (read arriving in cycle {first}) to {after['data']:04x} ({second})"
    return ([] if after["data"] - before["data"] == wanted else [f"{corner}, expected +{wanted}"]), corner


def case_hit_resets(seed, tail_len, frames):
    case = Case("hit_resets", seed)
    case.tail_len = tail_len
    track = Track(case)
    boot(case)
    channels = [0, 22]
    lanes = case.configure(channels)
    case.run_lanes(lanes)
    start = case.crossing(case.now())
    case.pileup(start, start + 6000, streams=3, occupancy=0.35, channels=channels)
    dl_period = 2 * case.dl_half

    accesses = [("write HIT_SELECT", lambda: track.write_select(22)),
                ("read HIT_SELECT", lambda: track.read_select()),
                ("write HIT_COUNT", lambda: track.write_count(0xBEEF)),
                ("read HIT_COUNT", lambda: track.read_count())]
    for kind in ("core", "dl", "both"):
        for text, access in accesses:
            # counting in mid-traffic before the reset
            held = 0 if text == "write HIT_SELECT" else 22
            track.write_select(held)
            case.idle(40)
            before = track.read_count()
            track.claim(before, lambda value: value > 0, f"{kind} reset, {text}: count of channel {held} before it")
            track.read_select()
            case.idle(12)
            # the reset, then the access on the first edge at which the interface takes every command
            if kind == "core":
                first = case.now() + 10
                track.core_reset(first, 16)
                release = case.core_drive(first + 16)
                ends = f"rst_core_n low in cycles {first} to {first + 15}"
            elif kind == "dl":
                first = case.cursor + 2
                case.dl_reset(first, 8)
                release = case.dl_drive(first + 8)
                ends = f"rst_dl_n low for downlink edges {first} to {first + 7}"
            else:
                first = case.now() + 10
                dl_first = case.dl_drive_after(case.core_drive(first))
                case.dl_reset(dl_first, 8)
                core_end = case.dl_drive(dl_first + 8) // (2 * case.core_half) + 1
                track.core_reset(first, core_end - first)
                release = case.core_drive(core_end)
                ends = (f"rst_core_n low in cycles {first} to {core_end - 1}, rst_dl_n for downlink edges "
                        f"{dl_first} to {dl_first + 7}")
            j = case.dl_after(release + 8 * dl_period)
            assert case.dl_edge(j - 1) < release + 8 * dl_period <= case.dl_edge(j)
            case.cursor = j
            last = access()
            if text == "read HIT_SELECT":
                track.claim(last, lambda value, want=held if kind == "dl" else 0: value == want,
                            f"{kind} reset, HIT_SELECT read first")
            elif text == "read HIT_COUNT":
                track.claim(last, (lambda value: value > 0) if kind == "dl" else (lambda value: value == 0),
                            f"{kind} reset, HIT_COUNT read first")
            track.corner(f"{kind} reset ({ends}), {text}: first byte on downlink edge {j}, "
                         f"{(case.dl_edge(j) - release) / dl_period:.2f} downlink cycles after the release, "
                         f"arriving in cycle {case.arrival(last)}")
            if kind != "dl":
                reconfigure(case, channels)
            case.idle(60)
            track.read_select()
            track.read_count()
            case.idle(30)
            after = track.read_count()
            if kind != "dl" and text != "write HIT_SELECT":
                track.claim(after, lambda value: 0 < value != 0xBEEF,
                            f"{kind} reset, {text}: channel 0 counted from the first frame after it")
    case.finish(case.now() + 80)
    return case, track


def case_hit_saturation(seed, tail_len, frames):
    """Channel 9 with a pulse every other crossing, the most one channel can have, until HIT_COUNT saturates."""
    case = Case("hit_saturation", seed, dl_half=12400)
    case.tail_len = tail_len
    track = Track(case)
    boot(case)
    # no noise, so that the long stream compresses in the repository
    case.noise = 0.0
    channel, lane = 9, 3
    setup = case.setups[channel]
    setup.pedestal, setup.gain_shift, setup.threshold, setup.energy_shift = 300, 0, 10, 0
    setup.coeff = [64, 0, 0, 0, 0]
    case.configure_tails([(lane, [channel])], words=lambda tail_range, gain: 0)
    case.configure_channel(channel)
    case.run_lanes([lane])
    first = case.crossing(case.now()) + 20
    crossings = 2 * (SATURATED + 1200)
    for x in range(first - 400, first + crossings + 100):
        on = first <= x < first + crossings and (x - first) % 2 == 0
        case.raw[(channel, x)] = setup.pedestal + (500 if on else 0)
    case.idle_until_cycle(case.first_cycle_of(first + 200))

    # The select write is placed so that the saturating frame meets a read's a+1.
    start = track.window(60)
    case.idle(30)
    track.read_count()
    track.read_select()
    case.idle_until_cycle(case.first_cycle_of(first + 200 + 2 * 30000))
    track.read_count()
    case.idle_until_cycle(case.first_cycle_of(first + 200 + 2 * (SATURATED - 1)) - 600)
    near = track.window(600)
    if frames:
        hits = frames.hit_cycles(channel)
        number = {cycle: n for n, cycle in enumerate(hits)}
        place = None
        for j in range(near[0] + 40, near[1] - 40):
            a = case.arrival(j)
            if not track.room(j, 2, near[0]) or a + 1 not in number:
                continue
            m = number[a + 1]
            low, high = hits[m - SATURATED] - 3, hits[m - SATURATED + 1] - 3
            w = track.edge(start, lambda arrival: low < arrival <= high, length=5)
            if w is not None:
                place = (w, j, m)
                break
        assert place is not None, "no select write and read that meet the saturating frame"
        w, j, m = place
        track.write_select(channel, last=w, floor=start[0])
        before = track.edge((near[0], j - 1), lambda _: True, start=j - 2)
        track.read_count(last=before, floor=near[0])
        track.read_count(last=j, floor=near[0])
        case.cursor = j + 1
        after = track.edge(near, lambda a: a + 1 in number, start=j + 3)
        track.read_count(last=after, floor=near[0])
        ahead = case.arrival(before)
        track.corner(f"HIT_COUNT read arriving in cycle {ahead}: frame {SATURATED - 1} of the channel at {hits[m - 1]} "
                     f"{'included' if hits[m - 1] <= ahead + 1 else 'not yet'}, frame {SATURATED} at {hits[m]} not yet")
        track.corner(f"HIT_SELECT {channel} arriving in cycle {case.arrival(w)}, first counted frame at "
                     f"{hits[m - SATURATED + 1]}; frame {SATURATED} of the channel at {hits[m]} = a+1 of the read "
                     f"arriving in cycle {case.arrival(j)}; read arriving in cycle {case.arrival(after)} with a+1 = "
                     f"frame {number[case.arrival(after) + 1] - m + SATURATED}")
    else:
        track.write_select(channel, last=start[0] + 10, floor=start[0])
    case.cursor = near[1]
    case.idle(300)
    track.read_count()
    case.idle_until_cycle(case.first_cycle_of(first + crossings - 2 * 400))
    track.read_count()

    # CLEAR of a saturated count in the cycle of a counted frame, then the same channel written again
    window = track.window(120)
    if frames:
        j = track.edge(window, lambda a: frames.hit(a + 2, channel), length=5)
        track.clear(last=j, floor=window[0])
        read = track.edge(window, lambda _: True, start=j + 2)
        track.read_count(last=read, floor=window[0])
        track.corner(f"CLEAR of the saturated count arriving in cycle {case.arrival(j)}, frame with bit {channel} "
                     f"at {case.arrival(j) + 2}, read arriving in cycle {case.arrival(read)}")
    case.cursor = window[1]
    case.idle(100)
    track.read_count()
    track.write_select(channel)
    case.idle(3)
    track.read_count()
    case.idle(40)
    track.read_count()
    case.finish(case.first_cycle_of(first + crossings + 40))
    return case, track


BUILDERS = {
    "hit_counting": case_hit_counting,
    "hit_resets": case_hit_resets,
    "hit_saturation": case_hit_saturation,
}


# Files

def header(name, what, tail_len, seed):
    return f"// {GENERATOR} --seed {seed} (tail_len {tail_len}, release 1.1 model): {name} {what}\n"


def write_hit_rows(name, rows, tail_len, seed, folder):
    with open(folder / f"{name}.hit.hex", "w") as out:
        out.write(header(name, "hit counter replies in order: address, channel or value, "
                                    "count from cycle, read arrival cycle", tail_len, seed))
        for address, channel, zero, arrival, _ in rows:
            out.write(f"{address:02x}{channel:02x}{zero:08x}{arrival:08x}\n")


def write_case(case, outputs, rows, tail_len, seed, folder, name=None):
    """The released generator's four files with this generator's header, the count of hit rows as
    parameter 10, and the rows."""
    name = name or case.name
    base.write_files(case, outputs, tail_len, seed, folder=folder, name=name)
    for suffix in ("param", "core", "dl", "exp"):
        path = folder / f"{name}.{suffix}.hex"
        lines = path.read_text().splitlines(keepends=True)
        what = lines[0].split(f": {case.name} ", 1)[1].rstrip("\n")
        if suffix == "param":
            what += ", hit counter rows"
            lines.append(f"{len(rows):08x}\n")
        lines[0] = header(name, what, tail_len, seed)
        path.write_text("".join(lines))
    write_hit_rows(name, rows, tail_len, seed, folder)


def corrupt_hits(outputs, rows, track):
    """A copy of the expected outputs with three hit counter replies wrong, for the testbench's own
    check to find: a count one low, the read whose a+2 frame is left out counting it, and a
    HIT_SELECT read-back of 16'h001F as 16'h000F."""
    bad = [dict(entry) for entry in outputs]
    replies = [p for p in packets_of(outputs) if p["kind"] == "reply" and p["address"] in (HIT_SELECT, HIT_COUNT)]
    picks = [next(n for n, row in enumerate(rows) if row[0] == HIT_COUNT and row[4] > 0),
             next(n for n, row in enumerate(rows) if row[0] == HIT_COUNT and row[3] == track.left_out[0]),
             next(n for n, row in enumerate(rows) if row[0] == HIT_SELECT and row[4] == 0x1F)]
    changes = []
    for n, change in zip(picks, (-1, +1, -0x10)):
        cycle = replies[n]["cycle"] + 1
        bad[cycle]["ro_data"] = (bad[cycle]["ro_data"] + change) & 0xFFFF
        changes.append(f"cycle {cycle} (read of {rows[n][0]:03x} arriving in cycle {rows[n][3]}) "
                       f"{outputs[cycle]['ro_data']:04x} -> {bad[cycle]['ro_data']:04x}")
    return bad, changes


def build(name, seed, tail_len):
    """Two passes: the first gives the frames, the second places the commands that meet them."""
    builder = BUILDERS[name]
    case, first_track = builder(seed, tail_len, None)
    first = Frames(base.run_model(case, tail_len))
    first.horizon = getattr(first_track, "horizon", None)
    case, track = builder(seed, tail_len, first)
    outputs = base.run_model(case, tail_len)
    frames = Frames(outputs)
    assert frames.same(first), f"{name}: the hit counter's commands changed a frame"
    return case, track, outputs, frames


def check_case(case, track, outputs, frames):
    """The model's replies against the specification's, counted from the frames on trg_data."""
    rows = track.rows(frames)
    replies = hit_replies(outputs)
    problems = []
    if track.tally:
        values = {row[3]: row[4] for row in rows}
        track.corner("channels in turn, HIT_COUNT at the second read: "
                     + " ".join(f"{channel}:{values[arrival]}" for arrival, channel in track.tally))
    for arrival, test, text in track.claims:
        value = next(row[4] for row in rows if row[3] == arrival)
        if test(value):
            track.corner(f"{text}: read arriving in cycle {arrival} returns {value:04x}")
        else:
            problems.append(f"{text}: read arriving in cycle {arrival} returns {value:04x}")
    for check in track.output_checks:
        found, corner = check(outputs, packets_of(outputs))
        problems += found
        if corner:
            track.corner(corner)
    read_backs = Checks(case, outputs)
    read_backs.read_backs()
    problems += read_backs.failed
    if len(replies) != len(rows):
        problems.append(f"{len(rows)} reads of HIT_SELECT or HIT_COUNT gave {len(replies)} replies")
    for (address, channel, zero, arrival, value), (got_address, data) in zip(rows, replies):
        if (address, value) != (got_address, data):
            problems.append(f"read of {address:03x} arriving in cycle {arrival} (channel {channel}, from cycle {zero}): "
                            f"model {data:04x} from {got_address:03x}, specification {value:04x}")
    return rows, problems


def regenerate_config(seed, tail_len, folder):
    """The released config case on the release 1.1 model. Its read of 8'h0E after the write of 16'hFFFF
    now returns 16'h001F, and nothing else may differ from the released vectors."""
    name = "config"
    case, _ = base.BUILDERS[name](seed + list(base.BUILDERS).index(name), tail_len)
    changed = [n for n, (_, address, _) in enumerate(case.expect) if address == HIT_SELECT]
    assert len(changed) == 1, f"config reads 8'h0E {len(changed)} times"
    arrival, address, _ = case.expect[changed[0]]
    case.expect[changed[0]] = (arrival, address, 0x001F)
    outputs = base.run_model(case, tail_len)
    checks = Checks(case, outputs)
    checks.read_backs()
    assert not checks.failed, checks.failed
    base.write_files(case, outputs, tail_len, seed, folder=folder)
    released = base.CASES
    for suffix in ("param", "core", "dl", "exp"):
        path = folder / f"{name}.{suffix}.hex"
        new = path.read_text().splitlines(keepends=True)
        old = (released / f"{name}.{suffix}.hex").read_text().splitlines(keepends=True)
        differ = [n for n, (a, b) in enumerate(zip(old, new)) if a != b and n > 0]
        assert len(old) == len(new), f"config.{suffix}: {len(new)} lines, released {len(old)}"
        if suffix == "exp":
            assert len(differ) == 1, f"config.exp differs from the released one in {len(differ)} lines"
            line = differ[0]
            cycle = line - 1
            was, now = int(old[line], 16) >> 32 & 0xFFFF, int(new[line], 16) >> 32 & 0xFFFF
            assert (was, now) == (0, 0x001F), (was, now)
            detail = f"exp line {line + 1} (cycle {cycle}), ro_data {was:04x} -> {now:04x}"
        else:
            assert not differ, f"config.{suffix} differs from the released one in {len(differ)} lines"
        new[0] = (f"// {GENERATOR} --seed {seed} (tail_len {tail_len}, release 1.1 model): config of "
                  f"tests/gen_cases.py, the read of 8'h0E expecting 16'h001F; {new[0][3:]}")
        path.write_text("".join(new))
    return f"config: read of 8'h0E arriving in cycle {arrival} returns 001f; only difference from " \
           f"tests/cases/top: {detail}"


def compare_released(seed, tail_len, folder):
    """Every released case on the release 1.1 model, into a scratch folder, against tests/cases/top. Only
    config's reply to the read of 8'h0E may differ, from 16'h0000 to 16'h001F."""
    folder.mkdir(parents=True, exist_ok=True)
    problems = 0
    for name, builder in base.BUILDERS.items():
        started = time.time()
        case, _ = builder(seed + list(base.BUILDERS).index(name), tail_len)
        outputs = base.run_model(case, tail_len)
        base.write_files(case, outputs, tail_len, seed, folder=folder)
        names = [name]
        if name == "workload":
            base.write_files(case, base.corrupt(outputs), tail_len, seed, folder=folder, name="bad_checks")
            names.append("bad_checks")
        found = []
        for each in names:
            for suffix in ("param", "core", "dl", "exp"):
                file = f"{each}.{suffix}.hex"
                old = (base.CASES / file).read_text().splitlines()
                new = (folder / file).read_text().splitlines()
                lines = [n for n, (a, b) in enumerate(zip(old, new)) if a != b]
                if len(old) != len(new):
                    found.append(f"{file} has {len(new)} lines, released {len(old)}")
                for n in lines:
                    was, now = int(old[n], 16) >> 32 & 0xFFFF, int(new[n], 16) >> 32 & 0xFFFF
                    found.append(f"{file} line {n + 1} (cycle {n - 1}), ro_data {was:04x} -> {now:04x}")
        expected = name == "config" and len(found) == 1 and found[0].startswith("config.exp.hex") \
            and found[0].endswith("0000 -> 001f")
        print(f"{name}: {case.n_core} cycles, {time.time() - started:.1f} s, "
              + ("identical to tests/cases/top" if not found else "; ".join(found[:6])
                 + (" (the reply to the read of 8'h0E, as specified)" if expected else "")))
        problems += len(found) if not expected else 0
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to build (default: all, and config)")
    parser.add_argument("--seed", type=int, default=2026)
    parser.add_argument("--tail-len", type=int, default=None)
    parser.add_argument("--model", default=str(ROOT / "build" / "eco" / "src" / "model"),
                        help="folder that holds the release 1.1 tpg_model package")
    parser.add_argument("--out", default=str(FOLDER))
    parser.add_argument("--released", metavar="FOLDER", help="write the released cases from the release 1.1 "
                        "model into FOLDER and compare them with tests/cases/top")
    args = parser.parse_args()
    sys.path.insert(0, args.model)
    import tpg_model.regs as regs
    assert hasattr(regs, "ADDR_HIT_COUNT"), f"{args.model} holds no release 1.1 model"
    tail_len = args.tail_len or base.tail_len_of_rtl()
    if args.released:
        return 1 if compare_released(args.seed, tail_len, Path(args.released)) else 0

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    failed = False
    for name in args.names or list(BUILDERS) + ["config"]:
        started = time.time()
        if name == "config":
            print(regenerate_config(args.seed, tail_len, folder))
            continue
        seed = args.seed + 100 + list(BUILDERS).index(name)
        case, track, outputs, frames = build(name, seed, tail_len)
        rows, problems = check_case(case, track, outputs, frames)
        checks = Checks(case, outputs)
        write_case(case, outputs, rows, tail_len, args.seed, folder)
        if name == "hit_counting":
            bad, changes = corrupt_hits(outputs, rows, track)
            write_case(case, bad, rows, tail_len, args.seed, folder, name="bad_hit_counting")
        counts = [row[4] for row in rows if row[0] == HIT_COUNT]
        print(f"{name}: {case.n_core} cycles, {case.n_dl} downlink edges, {time.time() - started:.1f} s; "
              f"{checks.summary()}")
        print(f"  {len(rows)} hit counter replies{'' if problems else ' as specified'}, "
              f"HIT_COUNT from {min(counts)} to {max(counts)}")
        for text in track.corners:
            print(f"  {text}")
        if name == "hit_counting":
            print("  bad_hit_counting, three replies changed: " + "; ".join(changes))
        for text in problems[:20]:
            print(f"  NOT AS SPECIFIED: {text}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
