"""Rectilinear outlines: a DEF's die area and its pieces as rectangles."""

import re
from pathlib import Path

Rect = tuple[int, int, int, int]


def read_die_area(def_path: Path) -> tuple[int, list[tuple[int, int]]]:
    """Database units per micron and the die area's corner points, in database units."""
    units = None
    points = None
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
            if units is not None and points is not None:
                break
    if units is None or not points:
        raise ValueError(f"{def_path}: no UNITS or DIEAREA")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return units, points


def slabs(points: list[tuple[int, int]]) -> list[Rect]:
    """A rectilinear polygon as rectangles, one band between each pair of
    neighbouring y values, split where the polygon's edges cross the band."""
    edges = [(points[i], points[(i + 1) % len(points)]) for i in range(len(points))]
    for (x1, y1), (x2, y2) in edges:
        if x1 != x2 and y1 != y2:
            raise ValueError("outline is not rectilinear")
    levels = sorted({y for _, y in points})
    pieces = []
    for low, high in zip(levels, levels[1:]):
        middle = (low + high) / 2
        crossings = sorted(x1 for (x1, y1), (x2, y2) in edges
                           if x1 == x2 and min(y1, y2) < middle < max(y1, y2))
        for left, right in zip(crossings[0::2], crossings[1::2]):
            pieces.append((left, low, right, high))
    return pieces


def bounding_box(points: list[tuple[int, int]]) -> Rect:
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def intersect(first: Rect, second: Rect) -> Rect | None:
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    if box[0] < box[2] and box[1] < box[3]:
        return box
    return None


def subtract(rect: Rect, hole: Rect) -> list[Rect]:
    """rect less hole, as up to four rectangles."""
    cut = intersect(rect, hole)
    if cut is None:
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = [(x1, y1, x2, cut[1]), (x1, cut[3], x2, y2),
              (x1, cut[1], cut[0], cut[3]), (cut[2], cut[1], x2, cut[3])]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def outside(points: list[tuple[int, int]]) -> list[Rect]:
    """The parts of the bounding box that the outline leaves out (a notch)."""
    remainder = [bounding_box(points)]
    for piece in slabs(points):
        remainder = [part for rect in remainder for part in subtract(rect, piece)]
    return remainder


def area(rects: list[Rect]) -> int:
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)
