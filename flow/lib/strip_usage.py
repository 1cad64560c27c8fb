#!/usr/bin/env python3
"""Global-route use of a vertical strip: the nets whose upright guides cross each gcell row of it."""

import argparse
import collections
import sys
from pathlib import Path


def read_guides(path: Path):
    net = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            yield net, [int(word) for word in words[:4]], words[4]


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide", type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--x", type=float, nargs=2, required=True, help="strip's west and east edge, um")
    parser.add_argument("--y", type=float, nargs=2, required=True, help="stretch of the strip to cut, um")
    parser.add_argument("--layer", action="append", required=True,
                        help="LAYER:PITCH:ADJUSTMENT of each upright routing layer")
    parser.add_argument("--dbu", type=int, default=1000)
    args = parser.parse_args()

    layers = {}
    for item in args.layer:
        name, pitch, adjustment = item.split(":")
        layers[name] = (float(pitch), float(adjustment))
    west, east = (round(value * args.dbu) for value in args.x)
    low, high = (round(value * args.dbu) for value in args.y)

    # upright guides inside the strip, by layer
    spans = collections.defaultdict(list)
    rows = set()
    for net, (x1, y1, x2, y2), layer in read_guides(args.guide):
        if layer in layers and x1 >= west - 1 and x2 <= east + 1 and y2 > y1:
            spans[layer].append((net, y1, y2))
            rows.update((y1, y2))
    cuts = sorted(y for y in rows if low < y < high)
    if not cuts:
        print(f"strip_usage: no guide crosses strip {args.name}", file=sys.stderr)
        return 1

    width = (east - west) / args.dbu
    capacity = {layer: int(width / pitch) * (1 - adjustment) for layer, (pitch, adjustment) in layers.items()}
    total = sum(capacity.values())
    worst = None
    print(f"strip {args.name}: x {args.x[0]:.2f} to {args.x[1]:.2f} um, {width:.2f} um wide; "
          + ", ".join(f"{layer} {int(width / layers[layer][0])} tracks, {capacity[layer]:.0f} after adjustment"
                      for layer in layers))
    print("  y (um)   " + "  ".join(f"{layer:>8}" for layer in layers) + "     nets   use")
    for cut in cuts:
        counts = {layer: len({net for net, y1, y2 in spans[layer] if y1 < cut < y2}) for layer in layers}
        nets = sum(counts.values())
        use = nets / total
        print(f"  {cut / args.dbu:8.1f} " + "  ".join(f"{counts[layer]:8d}" for layer in layers)
              + f"  {nets:7d}  {use:5.1%}")
        if worst is None or use > worst[1]:
            worst = (cut, use, nets)
    print(f"strip {args.name}: busiest row at y = {worst[0] / args.dbu:.1f} um, {worst[2]} nets, "
          f"{worst[1]:.1%} of {total:.0f} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
