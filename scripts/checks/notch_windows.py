#!/usr/bin/env python3
"""Density windows of a notched block that are flagged only because of the notch."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "lib"))
from outline import area, intersect, read_die_area, slabs  # noqa: E402

# Window rules of the SG13G2 Layout Rules, sections 5.6 and 5.18
WINDOW_MINIMUM = {"AFil.g2": 25.0} | {f"M{metal}Fil.h": 25.0 for metal in range(1, 6)}
WINDOW_MAXIMUM = {"AFil.g3"} | {f"M{metal}Fil.k" for metal in range(1, 6)}
WINDOW_SIZE_UM = 800.0

# Rules of the density deck that are not window rules
GLOBAL_RULES = ({"AFil.g", "AFil.g1", "GFil.g", "TM1.c", "TM1.d", "TM2.c", "TM2.d", "LBE.i"}
                | {f"M{metal}.{letter}" for metal in range(1, 6) for letter in "jk"}
                | {f"Slt.i_{metal}" for metal in ("M1", "M2", "M3", "M4", "M5", "TM1", "TM2")}
                | {f"DEN.BND.{number}" for number in (1, 2, 3)})

HEADER = "Local Density Window Violation"
FIELDS = {"window_bbox_um", "window_area_um2", "layer_area_um2", "ratio_percent", "limit_percent",
          "gap_percent", "area_gap_um2"}
REQUIRED = ("window_bbox_um", "window_area_um2", "layer_area_um2", "ratio_percent", "limit_percent")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX = re.compile(rf"^\({NUMBER},{NUMBER}\) - \({NUMBER},{NUMBER}\)$")
LIMIT = re.compile(rf"^{NUMBER} \((min|max)\)$")

# The marker text has three decimals
AREA_TOLERANCE_UM2 = 0.002
RATIO_TOLERANCE_PERCENT = 0.002


class Unreadable(ValueError):
    pass


def number(text: str, field: str) -> float:
    if not re.fullmatch(NUMBER, text):
        raise Unreadable(f"{field} '{text}' is not a number")
    return float(text)


def window_of(values: list[str]) -> tuple[tuple[float, float, float, float], dict[str, str]]:
    """The marker's polygon as a box in um, and its text fields."""
    polygons = [value for value in values if value.startswith("polygon: ")]
    if len(polygons) != 1:
        raise Unreadable(f"{len(polygons)} polygon values, one expected")
    points = []
    for pair in polygons[0][len("polygon: "):].strip("()").split(";"):
        coordinates = pair.split(",")
        if len(coordinates) != 2:
            raise Unreadable(f"polygon point '{pair}' not read")
        points.append((number(coordinates[0], "x"), number(coordinates[1], "y")))
    xs = sorted({x for x, _ in points})
    ys = sorted({y for _, y in points})
    if len(points) != 4 or len(xs) != 2 or len(ys) != 2:
        raise Unreadable(f"polygon {polygons[0][len('polygon: '):]} is not a rectangle")

    fields = {}
    for value in values:
        if value.startswith("polygon: "):
            continue
        match = re.fullmatch(r"text: '(.*)'", value)
        if not match:
            raise Unreadable(f"value not read: {value}")
        text = match.group(1)
        if text == HEADER:
            continue
        key, separator, content = text.partition(":")
        key = key.strip()
        if not separator or key not in FIELDS:
            raise Unreadable(f"text not read: {text}")
        if key in fields:
            raise Unreadable(f"{key} given twice")
        fields[key] = content.strip()
    for key in REQUIRED:
        if key not in fields:
            raise Unreadable(f"no {key}")
    return (xs[0], ys[0], xs[1], ys[1]), fields


def read_markers(lyrdb: Path) -> tuple[str, list[tuple[int, str, list[str]]]]:
    """Top cell, and (number, category, values) of every item."""
    if not lyrdb.is_file():
        raise Unreadable(f"no marker file {lyrdb}")
    if lyrdb.stat().st_size == 0:
        raise Unreadable(f"marker file {lyrdb} is empty")
    try:
        root = ElementTree.parse(lyrdb).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{lyrdb}: {error}") from error
    if root.tag != "report-database" or root.find("items") is None:
        raise Unreadable(f"{lyrdb} is not a report database with items")
    top = (root.findtext("top-cell") or "").strip()

    items = []
    for index, item in enumerate(root.find("items").findall("item"), 1):
        category = (item.findtext("category") or "").strip()
        if len(category) > 1 and category[0] == category[-1] == "'":
            category = category[1:-1]
        values = [(value.text or "").strip() for value in item.iterfind("values/value")]
        items.append((index, category, values))
    return top, items


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lyrdb", type=Path, required=True, help="markers of the density deck")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the block's layout, for its die area")
    parser.add_argument("rules", nargs="*", default=sorted(WINDOW_MINIMUM),
                        help="window minimum rules whose windows may lie partly in the notch")
    args = parser.parse_args()

    excusable = set(args.rules)
    unknown = excusable - set(WINDOW_MINIMUM)
    if unknown:
        print(f"FAIL notch windows: not a window minimum rule: {' '.join(sorted(unknown))}")
        return 1

    try:
        units, die = read_die_area(args.def_file)
        die_pieces = slabs(die)
        design = next((line.split()[1] for line in args.def_file.read_text().splitlines()
                       if line.startswith("DESIGN ")), "")
        top, items = read_markers(args.lyrdb)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL notch windows: {error}")
        return 1
    if top != design:
        print(f"FAIL notch windows: the markers are of cell '{top}', the die area of '{design}'")
        return 1

    failures = []
    ignored = {}
    rows = []
    checked = 0
    for index, category, values in items:
        where = f"item {index} ({category or 'no category'})"
        if category in GLOBAL_RULES:
            ignored[category] = ignored.get(category, 0) + 1
            continue
        checked += 1
        if category in WINDOW_MAXIMUM:
            failures.append(f"{where}: a window over its maximum is never excused")
            continue
        if category in WINDOW_MINIMUM and category not in excusable:
            failures.append(f"{where}: {category} is not among the rules excused here")
            continue
        if category not in WINDOW_MINIMUM:
            failures.append(f"{where}: category not known")
            continue

        try:
            box, fields = window_of(values)
            text_box = BOX.fullmatch(fields["window_bbox_um"])
            if not text_box:
                raise Unreadable(f"window_bbox_um '{fields['window_bbox_um']}' not read")
            window_area = number(fields["window_area_um2"], "window_area_um2")
            layer_area = number(fields["layer_area_um2"], "layer_area_um2")
            ratio = number(fields["ratio_percent"], "ratio_percent")
            limit_match = LIMIT.fullmatch(fields["limit_percent"])
            if not limit_match:
                raise Unreadable(f"limit_percent '{fields['limit_percent']}' not read")
        except Unreadable as error:
            failures.append(f"{where}: {error}")
            continue

        x1, y1, x2, y2 = box
        label = f"{category} ({x1:.3f},{y1:.3f})-({x2:.3f},{y2:.3f})"
        faults = []
        if tuple(float(value) for value in text_box.groups()) != box:
            faults.append(f"window_bbox_um {fields['window_bbox_um']} is not the marker's polygon")
        limit = float(limit_match.group(1))
        if limit_match.group(2) != "min" or limit != WINDOW_MINIMUM[category]:
            faults.append(f"limit {fields['limit_percent']} in the marker, the rule's is {WINDOW_MINIMUM[category]:.3f} (min)")

        # Window area inside the die, in database units squared
        window = tuple(round(value * units) for value in box)
        if (window[2] - window[0], window[3] - window[1]) != (round(WINDOW_SIZE_UM * units),) * 2:
            faults.append(f"window is {x2 - x1:.3f} x {y2 - y1:.3f} um, not {WINDOW_SIZE_UM:.0f} x {WINDOW_SIZE_UM:.0f}")
        inside = sum(area([cut]) for piece in die_pieces if (cut := intersect(window, piece)))
        whole = area([window])
        inside_um2 = inside / units ** 2
        if abs(inside_um2 - window_area) > AREA_TOLERANCE_UM2:
            faults.append(f"window_area_um2 {window_area:.3f} in the marker, {inside_um2:.3f} inside the die area")
        if window_area <= 0:
            faults.append("no part of the window lies inside the outline")
            inside_density = 0.0
        else:
            inside_density = 100.0 * layer_area / window_area
        if abs(inside_density - ratio) > RATIO_TOLERANCE_PERCENT:
            faults.append(f"ratio_percent {ratio:.3f} is not layer_area_um2 over window_area_um2 ({inside_density:.3f})")
        whole_density = 100.0 * layer_area * units ** 2 / whole
        notch_share = 100.0 * (whole - inside) / whole

        if inside == whole:
            faults.append("no part of the window lies in the notch")
        if ratio < limit:
            faults.append(f"{ratio:.3f}% inside the outline, under the {limit:.3f}% limit")
        if whole_density >= limit:
            faults.append(f"{whole_density:.3f}% over the whole window, so the marker is not from the notch")

        rows.append((label, ratio, whole_density, notch_share, "FAIL" if faults else "PASS"))
        failures += [f"{label}: {fault}" for fault in faults]

    if rows:
        width = max(len(row[0]) for row in rows)
        print(f"{'window (um)':<{width}}  inside   whole  notch  result")
        for label, inside_density, whole_density, notch_share, verdict in rows:
            print(f"{label:<{width}}  {inside_density:6.3f}% {whole_density:6.3f}% {notch_share:5.1f}%  {verdict}")
    counts = ", ".join(f"{category} {count}" for category, count in sorted(ignored.items()))
    print(f"notch windows: {sum(ignored.values())} markers of rules that are not window rules ignored"
          f"{' (' + counts + ')' if counts else ''}")

    passed = sum(row[-1] == "PASS" for row in rows)
    print(f"notch windows: {passed} of {checked} window markers overlap the notch and hold their limit inside the outline")
    for failure in failures:
        print(f"FAIL notch windows: {failure}")
    if failures:
        return 1
    print("notch windows: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
