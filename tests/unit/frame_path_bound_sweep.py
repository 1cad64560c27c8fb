#!/usr/bin/env python3
"""Every window at its upper latency bound under the full queue kind's traffic, on the model alone."""

import argparse
import os
import random
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from frame_path_vectors import Scenario, latency_bounds  # noqa: E402
from frame_path_check import check_run  # noqa: E402
from tpg_model.frame_path import FRAMES, MASK11, FramePath  # noqa: E402


def old_upper(before, after):
    """Release 1.6's bound, L <= 475 - WB - 16w, which held only the oldest frame under 512."""
    return 475 - before - 16 * (before + after + 1)


def event_packets(outputs):
    packets = []
    current = None
    for o in outputs:
        if o["ro_first"]:
            current = [o["ro_data"]]
            packets.append(current)
        elif o["ro_valid"] and current is not None:
            current.append(o["ro_data"])
        else:
            current = None
    return [words for words in packets if words[0] >> 14 == 2]


def sweep_window(task):
    before, after, old, cycles, seed = task
    frames = before + after + 1
    latency = old_upper(before, after) if old else latency_bounds(before, after)[1]
    scenario = Scenario(random.Random(seed), "fullqueue", cycles, (before, after), latency)
    model = FramePath()
    outputs = model.outputs()
    stimulus = []
    expected = []
    predictions = []
    disagree = 0
    for index in range(cycles):
        s = scenario.cycle(index, outputs)
        pointer = model.read_ptr
        head_first, _, head_frames, head_missing = model.store[pointer]
        count = model.frame_count
        outputs = model.step(s) if s["rst_n"] else model.reset()
        if s["rst_n"] and model.read_ptr != pointer:
            # at the pop, the oldest present frame's age plus w + 2
            age = (count - 1 - ((head_first + head_missing) & MASK11)) & MASK11
            prediction = age + head_frames + 2
            predictions.append(prediction)
            if model.header_overwritten != int(head_missing < head_frames and prediction >= FRAMES):
                disagree += 1
        stimulus.append(s)
        expected.append(dict(outputs))

    # frames whose crossing number is not the one that the header and the window give
    packets = event_packets(expected)
    flagged = sum(words[0] >> 11 & 1 for words in packets)
    losing = 0
    lost = 0
    for words in packets:
        wrong = sum(1 for n in range(frames)
                    if len(words) > 3 + 6 * n and words[3 + 6 * n] >> 4 != (words[2] - before + n) & 0xFFF)
        lost += wrong
        losing += int(wrong > 0)
    verdict = check_run(stimulus, expected)
    return {"before": before, "after": after, "frames": frames, "latency": latency, "packets": len(packets),
            "flagged": flagged, "losing": losing, "lost": lost, "prediction": max(predictions, default=0),
            "disagree": disagree, "check": verdict.split(":")[0], "detail": verdict}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--cycles", type=int, default=12000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--old-bound", action="store_true", help="run at release 1.6's bound instead")
    args = parser.parse_args()

    tasks = [(before, after, args.old_bound, args.cycles, args.seed + 8 * before + after)
             for before in range(8) for after in range(8)]
    with Pool(args.jobs) as pool:
        rows = pool.map(sweep_window, tasks)

    print("WB WA  w    L  packets  overwritten  losing (frames)  prediction  check")
    failed = 0
    for row in rows:
        bad = (row["flagged"] or row["losing"] or row["disagree"] or row["prediction"] >= FRAMES
               or row["check"] != "check PASS" or row["packets"] < 20)
        failed += int(bool(bad))
        print(f"{row['before']:2d} {row['after']:2d} {row['frames']:2d}  {row['latency']:3d}  {row['packets']:7d}  "
              f"{row['flagged']:11d}  {row['losing']:6d} ({row['lost']:4d})  {row['prediction']:10d}  "
              f"{row['check'].split()[1]}" + ("  <-" if bad else ""))
        if row["disagree"]:
            print(f"   the flag disagreed with the prediction at {row['disagree']} pops")
    largest = max(rows, key=lambda row: row["prediction"])
    print(f"largest prediction {largest['prediction']} (WB {largest['before']}, WA {largest['after']}), "
          f"{failed} of {len(rows)} windows failing")
    print("BOUND SWEEP " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
