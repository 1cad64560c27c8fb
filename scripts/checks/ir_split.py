#!/usr/bin/env python3
"""Static IR drop of the two levels together, from each level's sign-off report."""

import argparse
import json
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def level_drop(path):
    """Worst drop of a level in percent, and the drop of each supply net ("drop/VDD" items)."""
    report = json.loads(Path(path).read_text())
    worst = float(report["figures"]["ir_drop_pct"])
    nets = {}
    for item in report["checks"]["ir"]["items"]:
        if item["name"].startswith("drop/"):
            nets[item["name"][len("drop/"):]] = float(item["text"].split()[0])
    return worst, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="report.json of the partition's sign-off run")
    parser.add_argument("--top", required=True, help="report.json of the top's sign-off run")
    parser.add_argument("--partition-share", type=float, default=2.0)
    parser.add_argument("--top-share", type=float, default=1.0)
    args = parser.parse_args()

    levels = {}
    for name, path in (("partition", args.partition), ("top", args.top)):
        try:
            levels[name] = level_drop(path)
        except (OSError, KeyError, TypeError, ValueError) as error:
            print(f"FAIL IR split: no IR-drop figure of the {name} in {path} ({error!r})")
            return 1
    shares = {"partition": args.partition_share, "top": args.top_share}
    for name, (worst, nets) in levels.items():
        per_net = ", ".join(f"{net} {drop:.2f}%" for net, drop in sorted(nets.items()))
        print(f"IR split: {name} worst {worst:.2f}% (share {shares[name]:.1f}%){', ' + per_net if per_net else ''}")

    # A rail's drops add through the hierarchy. Where a report gives no rail
    # of that name, its worst drop stands in, which can only overstate the sum.
    part_worst, part_nets = levels["partition"]
    top_worst, top_nets = levels["top"]
    rails = sorted(set(part_nets) | set(top_nets)) or ["worst rail"]
    failures = []
    for rail in rails:
        total = part_nets.get(rail, part_worst) + top_nets.get(rail, top_worst)
        print(f"IR split: {rail} {total:.2f}% through both levels (limit {LIMIT_PCT:.1f}%)")
        if total > LIMIT_PCT:
            failures.append(f"{rail} {total:.2f}%")
    if failures:
        print(f"FAIL IR split over {LIMIT_PCT:.1f}%: {', '.join(failures)}")
        return 1
    print("IR split: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
