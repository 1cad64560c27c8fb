#!/usr/bin/env python3
"""The top's metal on a lane layer, over each placed copy of a block, held
against the lanes that the block leaves free of its own fill."""

import argparse
import sys
from pathlib import Path

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PLACEMENTS = {"PLACED", "FIXED", "COVER", "FIRM"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SLOTS", "SCANCHAINS",
                    "GROUPS", "STYLES", "PINPROPERTIES"}

# Tokens that may follow a point in a regular net's path without being a via
PATH_WORDS = {"(", "NEW", "+", ";", "MASK", "RECT", "VIRTUAL"}

# Shapes outside the lanes printed for each copy
SHOWN = 10


class Unread(ValueError):
    pass


def bounding_box(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs), min(ys), max(xs), max(ys)


def intersect(first, second):
    box = (max(first[0], second[0]), max(first[1], second[1]),
           min(first[2], second[2]), min(first[3], second[3]))
    if box[0] < box[2] and box[1] < box[3]:
        return box
    return None


def parse_lanes(text):
    parts = text.split(":")
    if len(parts) != 4:
        raise Unread(f"lanes '{text}' are not LAYER:OFFSET:PITCH:WIDTH")
    try:
        offset, pitch, width = (float(part) for part in parts[1:])
    except ValueError:
        raise Unread(f"lanes '{text}' are not LAYER:OFFSET:PITCH:WIDTH") from None
    if pitch <= 0 or width <= 0 or width >= pitch:
        raise Unread(f"lanes '{text}': the width must be positive and below the pitch")
    return parts[0], offset, pitch, width


# LEF

def read_lefs(paths, block):
    """The block's SIZE in um, and the shapes of every via by layer in um."""
    size = None
    vias = {}
    for path in paths:
        ending = None
        via = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0].upper()
            if ending is not None:
                if keyword == "END" and len(words) > 1 and words[1] == ending:
                    ending = None
                    via = None
                elif ending == block and keyword == "SIZE":
                    size = (float(words[1]), float(words[3]))
                elif via is not None and keyword == "VIARULE":
                    vias[via] = f"via {via} of {path} is generated from a rule, which is not read"
                elif via is not None and keyword == "LAYER":
                    layer = words[1]
                elif via is not None and keyword in ("RECT", "POLYGON") and isinstance(vias[via], dict):
                    values = [float(word) for word in words[1:] if word not in (";", "MASK")]
                    if words[1] == "MASK":
                        values = values[1:]
                    points = list(zip(values[0::2], values[1::2]))
                    vias[via].setdefault(layer, []).append(bounding_box(points))
                continue
            if keyword in ("MACRO", "LAYER", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                ending = words[1]
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS"):
                ending = keyword
            elif keyword == "VIA" and len(words) > 1:
                ending = via = words[1]
                vias[via] = {}
    if size is None:
        raise Unread(f"no SIZE of {block} in {' '.join(str(path) for path in paths)}")
    return size, vias


# DEF statements as (word, line number) lists

def statements(lines, section, raw):
    """Every '- ...' statement of a section, up to its END line."""
    current = []
    for number, line in lines:
        raw[number] = line.rstrip("\n")
        words = line.split("#", 1)[0].split() if "#" in line else line.split()
        if not current and words[:2] == ["END", section]:
            return
        for word in words:
            current.append((word, number))
            if word == ";":
                if current[0][0] != "-":
                    raise Unread(f"{section} line {current[0][1]} not read: {raw[current[0][1]].strip()}")
                yield current
                current = []
                raw.clear()
                raw[number] = line.rstrip("\n")
    raise Unread(f"{section} has no END line")


class Cursor:
    def __init__(self, words, section, raw):
        self.words = words
        self.index = 0
        self.section = section
        self.raw = raw

    def peek(self, ahead=0):
        index = self.index + ahead
        return self.words[index][0] if index < len(self.words) else None

    def line(self):
        return self.words[min(self.index, len(self.words) - 1)][1]

    def take(self):
        if self.index >= len(self.words):
            self.fail("statement ends early")
        word = self.words[self.index][0]
        self.index += 1
        return word

    def expect(self, word):
        if self.take() != word:
            self.index -= 1
            self.fail(f"'{word}' expected")

    def number(self):
        word = self.take()
        try:
            return float(word)
        except ValueError:
            self.index -= 1
            self.fail(f"'{word}' is not a number")

    def fail(self, what, number=None):
        number = number or self.line()
        raise Unread(f"{self.section} line {number} not read ({what}): {self.raw.get(number, '').strip()}")

    def point(self, previous=None):
        """( x y [ext] ), where * repeats the previous point's value."""
        self.expect("(")
        values = []
        while self.peek() != ")":
            word = self.take()
            if word == "*":
                if previous is None or len(values) > 1:
                    self.index -= 1
                    self.fail("'*' without a previous point")
                values.append(previous[len(values)])
            else:
                self.index -= 1
                values.append(self.number())
        self.take()
        if len(values) not in (2, 3):
            self.fail("a point of two or three values expected")
        return values[0], values[1], values[2] if len(values) == 3 else 0.0

    def points(self):
        found = []
        while self.peek() == "(":
            found.append(self.point()[:2])
        return found

    def mask(self):
        if self.peek() == "+" and self.peek(1) == "MASK":
            self.index += 3

    def skip_property(self):
        while self.peek() not in ("+", ";", None):
            self.take()


class Layout:
    """What the DEF holds of the lane layer, and the copies of the block."""

    def __init__(self, layer, block, lef_vias):
        self.layer = layer
        self.block = block
        self.units = None
        self.vias = dict(lef_vias)
        self.copies = []
        self.pieces = []

    def scale(self, shapes):
        return {layer: [tuple(value * self.units for value in rect) for rect in rects]
                for layer, rects in shapes.items()}

    def via_shapes(self, name, cursor, line):
        shapes = self.vias.get(name)
        if shapes is None:
            cursor.fail(f"via {name} is defined neither in the DEF's VIAS section nor in a LEF given", line)
        if isinstance(shapes, str):
            cursor.fail(shapes, line)
        return shapes.get(self.layer, [])

    def add_via(self, name, x, y, orient, kind, owner, line, cursor):
        for left, bottom, right, top in self.via_shapes(name, cursor, line):
            if orient not in ("N", None):
                cursor.fail(f"via {name} in orientation {orient} puts {self.layer} in place, only N is read", line)
            self.pieces.append((kind, owner, line, (x + left, y + bottom, x + right, y + top)))

    # VIAS

    def read_via(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        rule = {}
        shapes = {}
        while cursor.peek() != ";":
            cursor.expect("+")
            keyword = cursor.take()
            if keyword in ("RECT", "POLYGON"):
                layer = cursor.take()
                cursor.mask()
                points = [(x, y) for x, y in cursor.points()]
                if (keyword == "RECT" and len(points) != 2) or len(points) < 2:
                    cursor.fail(f"{keyword} of via {name} not read")
                # A polygon counts as its bounding box, which can only make the check stricter.
                shapes.setdefault(layer, []).append(bounding_box(points))
            elif keyword == "LAYERS":
                rule[keyword] = [cursor.take() for _ in range(3)]
            elif keyword in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[keyword] = [cursor.number(), cursor.number()]
            elif keyword in ("ENCLOSURE", "OFFSET"):
                rule[keyword] = [cursor.number() for _ in range(4)]
            elif keyword in ("VIARULE", "PATTERN"):
                rule[keyword] = cursor.take()
            else:
                cursor.fail(f"via keyword {keyword} not read")
        if "VIARULE" in rule:
            missing = [key for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE") if key not in rule]
            if missing:
                cursor.fail(f"via {name} has no {' '.join(missing)}")
            (cut_x, cut_y), (space_x, space_y) = rule["CUTSIZE"], rule["CUTSPACING"]
            rows, columns = rule.get("ROWCOL", (1, 1))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", (0, 0))
            offsets = rule.get("OFFSET", (0, 0, 0, 0))
            enclosures = rule["ENCLOSURE"]
            bottom, _, top = rule["LAYERS"]
            for layer, (enclose_x, enclose_y), (offset_x, offset_y) in (
                    (bottom, enclosures[0:2], offsets[0:2]), (top, enclosures[2:4], offsets[2:4])):
                half_x = width / 2 + enclose_x
                half_y = height / 2 + enclose_y
                centre_x = origin_x + offset_x
                centre_y = origin_y + offset_y
                shapes.setdefault(layer, []).append(
                    (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y))
        self.vias[name] = shapes

    # COMPONENTS

    def read_component(self, words, raw):
        if len(words) < 3 or words[2][0] != self.block:
            return
        name = words[1][0]
        plain = [word for word, _ in words]
        for index, word in enumerate(plain):
            if word in PLACEMENTS and index + 5 < len(plain) and plain[index + 1] == "(":
                x, y, orient = plain[index + 2], plain[index + 3], plain[index + 5]
                if orient != "N":
                    raise Unread(f"{name} is placed {orient}, and only N is read")
                self.copies.append((name, float(x), float(y)))
                return
        raise Unread(f"{name} of {self.block} is not placed: {raw.get(words[0][1], '').strip()}")

    # PINS

    def read_pin(self, cursor):
        cursor.expect("-")
        name = cursor.take()
        ports = [[[], None]]
        while cursor.peek() != ";":
            cursor.expect("+")
            keyword = cursor.take()
            port = ports[-1]
            if keyword == "PORT":
                ports.append([[], None])
            elif keyword in ("LAYER", "POLYGON"):
                layer = cursor.take()
                while cursor.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    cursor.take()
                    cursor.take()
                line = cursor.line()
                points = cursor.points()
                if len(points) < 2:
                    cursor.fail(f"shape of pin {name} not read")
                if layer == self.layer:
                    port[0].append(("shape", bounding_box(points), line))
            elif keyword == "VIA":
                line = cursor.line()
                via = cursor.take()
                while cursor.peek() == "MASK":
                    cursor.take()
                    cursor.take()
                for x, y in cursor.points():
                    for rect in self.via_shapes(via, cursor, line):
                        port[0].append(("via", (x + rect[0], y + rect[1], x + rect[2], y + rect[3]), line))
            elif keyword in PLACEMENTS:
                x, y, _ = cursor.point()
                port[1] = (x, y, cursor.take(), cursor.line())
            else:
                cursor.skip_property()
        for shapes, placement in ports:
            if not shapes or placement is None:
                continue
            x, y, orient, line = placement
            if orient != "N":
                raise Unread(f"pin {name} is placed {orient} at line {line}, and only N is read")
            for kind, rect, line in shapes:
                self.pieces.append((f"pin {kind}", name, line, (x + rect[0], y + rect[1], x + rect[2], y + rect[3])))

    # SPECIALNETS

    def read_special_net(self, cursor):
        cursor.expect("-")
        net = cursor.take()
        while cursor.peek() == "(":
            while cursor.take() != ")":
                pass
        while True:
            word = cursor.take()
            if word == ";":
                return
            if word != "+":
                cursor.index -= 1
                cursor.fail("'+' or ';' expected")
            keyword = cursor.take()
            if keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                if keyword == "SHIELD":
                    cursor.take()
                self.read_wiring(cursor, net)
            elif keyword in ("RECT", "POLYGON"):
                layer = cursor.take()
                cursor.mask()
                line = cursor.line()
                points = cursor.points()
                if (keyword == "RECT" and len(points) != 2) or len(points) < 2:
                    cursor.fail(f"{keyword} not read")
                if layer == self.layer:
                    self.pieces.append(("wire", net, line, bounding_box(points)))
            elif keyword == "VIA":
                line = cursor.line()
                via = cursor.take()
                cursor.mask()
                orient = cursor.take() if cursor.peek() in ORIENTATIONS else None
                for x, y in cursor.points():
                    self.add_via(via, x, y, orient, "via", net, line, cursor)
            elif keyword in ("USE", "SOURCE", "PATTERN", "ORIGINAL", "WEIGHT", "ESTCAP", "VOLTAGE"):
                cursor.take()
            elif keyword == "FIXEDBUMP":
                pass
            elif keyword == "PROPERTY":
                cursor.skip_property()
            else:
                cursor.index -= 1
                cursor.fail(f"'+ {keyword}' not read")

    def read_wiring(self, cursor, net):
        while True:
            layer = cursor.take()
            width = cursor.number()
            while cursor.peek() == "+" and cursor.peek(1) in ("SHAPE", "STYLE", "MASK"):
                cursor.index += 3
            line = cursor.line()
            if cursor.peek() != "(":
                cursor.fail("routing points expected")
            path = []
            via_seen = False
            while cursor.peek() not in ("NEW", "+", ";", None):
                if cursor.peek() == "(":
                    if via_seen:
                        cursor.fail("the path goes on after a via")
                    path.append(cursor.point(path[-1] if path else None))
                elif cursor.peek() == "MASK":
                    cursor.index += 2
                else:
                    via_line = cursor.line()
                    via = cursor.take()
                    orient = cursor.take() if cursor.peek() in ORIENTATIONS else None
                    columns, rows, step_x, step_y = 1, 1, 0.0, 0.0
                    if cursor.peek() == "DO":
                        cursor.take()
                        columns = int(cursor.number())
                        cursor.expect("BY")
                        rows = int(cursor.number())
                        cursor.expect("STEP")
                        step_x, step_y = cursor.number(), cursor.number()
                    x, y = path[-1][:2]
                    for column in range(columns):
                        for row in range(rows):
                            self.add_via(via, x + column * step_x, y + row * step_y, orient, "via", net, via_line,
                                         cursor)
                    via_seen = True
            if len(path) == 1 and not via_seen:
                cursor.fail("a single point without a via")
            half = width / 2
            for (x1, y1, extension1), (x2, y2, extension2) in zip(path, path[1:]):
                if x1 != x2 and y1 != y2:
                    cursor.fail("a diagonal segment")
                if layer != self.layer:
                    continue
                if y1 == y2:
                    (low, low_extension), (high, high_extension) = sorted(((x1, extension1), (x2, extension2)))
                    rect = (low - low_extension, y1 - half, high + high_extension, y1 + half)
                else:
                    (low, low_extension), (high, high_extension) = sorted(((y1, extension1), (y2, extension2)))
                    rect = (x1 - half, low - low_extension, x1 + half, high + high_extension)
                self.pieces.append(("wire", net, line, rect))
            if cursor.peek() != "NEW":
                return
            cursor.take()

    # FILLS

    def read_fill(self, cursor):
        cursor.expect("-")
        keyword = cursor.take()
        name = cursor.take()
        while cursor.peek() == "+":
            cursor.take()
            if cursor.take() == "MASK":
                cursor.take()
        line = cursor.line()
        if keyword == "LAYER":
            while cursor.peek() in ("RECT", "POLYGON"):
                shape = cursor.take()
                points = cursor.points()
                if (shape == "RECT" and len(points) != 2) or len(points) < 2:
                    cursor.fail(f"{shape} not read")
                if name == self.layer:
                    self.pieces.append(("fill", name, line, bounding_box(points)))
        elif keyword == "VIA":
            for x, y in cursor.points():
                self.add_via(name, x, y, None, "fill via", name, line, cursor)
        else:
            cursor.fail(f"fill of {keyword} not read")
        if cursor.peek() != ";":
            cursor.fail("';' expected")

    # NETS

    def scan_nets(self, lines):
        """Signal wiring on the lane layer is not read, so any of it fails."""
        previous = ""
        layer_vias = {name for name, shapes in self.vias.items()
                      if isinstance(shapes, str) or self.layer in shapes}
        for number, line in lines:
            words = line.split()
            if words[:2] == ["END", "NETS"]:
                return
            for word in words:
                via = previous == ")" and word not in PATH_WORDS
                if word == self.layer or (via and word in layer_vias):
                    raise Unread(f"NETS line {number}: signal wiring on {self.layer} is not read: {line.strip()}")
                if via and word not in self.vias:
                    raise Unread(f"NETS line {number}: via {word} is defined neither in the DEF's VIAS "
                                 f"section nor in a LEF given")
                previous = word
        raise Unread("NETS has no END line")

    def read(self, path):
        handlers = {"VIAS": self.read_via, "PINS": self.read_pin, "SPECIALNETS": self.read_special_net,
                    "FILLS": self.read_fill}
        with open(path) as text:
            lines = enumerate(text, 1)
            for number, line in lines:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                section = words[0]
                if section == "UNITS":
                    self.units = int(words[3])
                    self.vias = {name: self.scale(shapes) if isinstance(shapes, dict) else shapes
                                 for name, shapes in self.vias.items()}
                    continue
                if section in handlers or section == "COMPONENTS" or section == "NETS":
                    if self.units is None:
                        raise Unread(f"line {number}: {section} ahead of UNITS")
                if section == "NETS":
                    self.scan_nets(lines)
                elif section == "COMPONENTS":
                    raw = {}
                    for words in statements(lines, section, raw):
                        self.read_component(words, raw)
                elif section in handlers:
                    raw = {}
                    for words in statements(lines, section, raw):
                        cursor = Cursor(words, section, raw)
                        handlers[section](cursor)
                        if cursor.peek() == ";":
                            cursor.take()
                        if cursor.index != len(words):
                            cursor.fail("more than one statement")
                elif section in SKIPPED_SECTIONS:
                    for number, line in lines:
                        if line.split()[:2] == ["END", section]:
                            break
                    else:
                        raise Unread(f"{section} has no END line")
        if self.units is None:
            raise Unread(f"{path}: no UNITS")


def lane_gap(low, high, offset, pitch, half):
    """How far [low, high] reaches out of the nearest lane, and that lane's number."""
    centre = (low + high) / 2
    nearest = max(0, round((centre - offset) / pitch))
    best = None
    for lane in range(max(0, nearest - 1), nearest + 2):
        middle = offset + lane * pitch
        gap = max(middle - half - low, high - (middle + half), 0)
        if best is None or gap < best[0]:
            best = (gap, lane)
    return best


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="the top's DEF, with its grid")
    parser.add_argument("--block", required=True, help="master of the block whose copies are checked")
    parser.add_argument("--lef", type=Path, action="append", required=True,
                        help="the block's LEF, for its SIZE, and LEFs of the vias that the DEF uses")
    parser.add_argument("--lanes", required=True, metavar="LAYER:OFFSET:PITCH:WIDTH",
                        help="bands WIDTH wide centred OFFSET + k PITCH above the block's bottom edge (um)")
    args = parser.parse_args()

    try:
        layer, offset, pitch, width = parse_lanes(args.lanes)
        size, lef_vias = read_lefs(args.lef, args.block)
        layout = Layout(layer, args.block, lef_vias)
        layout.read(args.def_file)
    except (OSError, Unread) as error:
        print(f"FAIL strap lanes: {error}")
        return 1
    if not layout.copies:
        print(f"FAIL strap lanes: no placed copy of {args.block} in {args.def_file}")
        return 1

    units = layout.units
    wires = sum(1 for piece in layout.pieces if piece[0] == "wire")
    print(f"strap lanes: {layer} lanes {width:.3f} um wide at {offset:.3f} + k * {pitch:.3f} um above the "
          f"bottom edge of {args.block} ({size[0]:.3f} x {size[1]:.3f} um)")
    print(f"strap lanes: {len(layout.copies)} copies, {len(layout.pieces)} shapes on {layer} "
          f"of which {wires} are wires")

    failures = 0
    half = width / 2
    for name, x, y in layout.copies:
        box = (x, y, x + size[0] * units, y + size[1] * units)
        counts = {}
        outside = []
        for kind, owner, line, rect in layout.pieces:
            piece = intersect(rect, box)
            if piece is None:
                continue
            counts[kind] = counts.get(kind, 0) + 1
            gap, lane = lane_gap((piece[1] - y) / units, (piece[3] - y) / units, offset, pitch, half)
            if gap > 0:
                outside.append((kind, owner, line, rect, gap, lane))

        summary = ", ".join(f"{count} {kind}{'s' if count != 1 else ''}" for kind, count in sorted(counts.items()))
        straps = counts.get("wire", 0)
        print(f"strap lanes: {name} at ( {x / units:.3f} {y / units:.3f} ): {straps} straps over it "
              f"({summary or 'nothing'}), {len(outside)} shapes outside the lanes: "
              f"{'PASS' if straps and not outside else 'FAIL'}")
        if not straps:
            print(f"FAIL strap lanes: {name}: no strap on {layer} over it")
            failures += 1
        outside.sort(key=lambda found: (found[0] != "wire", found[2]))
        for kind, owner, line, rect, gap, lane in outside[:SHOWN]:
            middle = offset + lane * pitch
            corners = " ".join(f"{value / units:.3f}" for value in rect)
            print(f"FAIL strap lanes: {name}: {kind} of {owner} at line {line} ( {corners} ) lies {gap:.3f} um "
                  f"outside lane {lane} ({middle - half:.3f} to {middle + half:.3f} um above the edge)")
            failures += 1
        if len(outside) > SHOWN:
            print(f"FAIL strap lanes: {name}: {len(outside) - SHOWN} more shapes outside the lanes")
            failures += len(outside) - SHOWN

    if failures:
        print(f"FAIL strap lanes: {failures} failures")
        return 1
    print("strap lanes: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
