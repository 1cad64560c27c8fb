#!/usr/bin/env python3
"""The model's first-coefficient assertion must fire on a candidate whose own
value was lowered by its left neighbour's correction, and stay quiet otherwise."""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from partition_vectors import Partition  # noqa: E402


def decide(lowered):
    lane = Partition().lanes[0]
    lane.run = lane.run_d = 1
    lane.threshold = [0, 0, 0]
    lane.stored = [0, 100, 0, 0, 40]
    lane.stored_lowered = [False, lowered, False, False, False]
    lane.r_c = 50
    # the value was a candidate two cycles before, as a real pulse is
    lane.candidate_3 = 1
    lane.step(0, 0, 0x7F, 0, 0)
    return lane.found_d


def main():
    if decide(False) != 1:
        print("FIRST COEFFICIENT CHECK FAIL: the test state is not a pulse")
        sys.exit(1)
    try:
        decide(True)
    except AssertionError as error:
        print(f"FIRST COEFFICIENT CHECK PASS: {error}")
        return
    print("FIRST COEFFICIENT CHECK FAIL: a lowered candidate was found without an assertion")
    sys.exit(1)


if __name__ == "__main__":
    main()
