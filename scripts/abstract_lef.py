#!/usr/bin/env python3
import os
import sys
from decimal import Decimal, InvalidOperation

CHECK = "abstract_lef"
BUILD = os.environ.get("BUILD") or "build"
LEF = os.environ.get("ABSTRACT_LEF") or f"{BUILD}/views/nilgiri_itic.lef"
DEF = os.environ.get("FINAL_DEF") or f"{BUILD}/final/nilgiri_itic.def"

# The integration notes, section "Routing over the block", give the open strip along the west edge.
WEST_STRIP_UM = Decimal("2.16")
ROUTING_LAYERS = [f"M{index}" for index in range(1, 10)]


class ParseError(Exception):
    pass


def fail(message):
    print(f"FAIL {CHECK}: {message}")
    sys.exit(1)


# LEF opens and closes blocks with lines that carry no semicolon.
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS"}


def statements(path, lef=False):
    """The words of every statement, which ends at a semicolon, or is an END line (DEF) or a block line (LEF)."""
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if lef:
                line_words = line.split("#", 1)[0].replace(";", " ; ").split()
                opens = line_words and line_words[0] in BLOCK_WORDS and ";" not in line_words
            else:
                if line.lstrip().startswith("#"):
                    continue
                line_words = line.replace(";", " ; ").split()
                opens = line_words[:1] == ["END"]
            if not words and opens:
                yield number, line_words
                continue
            for word in line_words:
                if word == ";":
                    yield number, words
                    words = []
                else:
                    words.append(word)
    if words:
        raise ParseError(f"{path}: the last statement has no semicolon")


def to_dbu(value, units, where):
    try:
        scaled = Decimal(value) * units
    except InvalidOperation:
        raise ParseError(f"{where}: {value} is not a number")
    if scaled != scaled.to_integral_value():
        raise ParseError(f"{where}: {value} um is off the {units} per um grid of the DEF")
    return int(scaled)


# abstract
def read_lef(path, units_def):
    macro = None
    size = None
    origin = (0, 0)
    pins = {}
    obstructions = []
    state = "top"
    pin = None
    layer = None
    for number, words in statements(path, lef=True):
        where = f"{path} line {number}"
        keyword = words[0] if words else ""
        if state == "top":
            if keyword == "MACRO":
                if macro is not None:
                    raise ParseError(f"{where}: a second macro {words[1]}")
                macro = words[1]
                state = "macro"
            elif keyword == "UNITS":
                state = "units"
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "MANUFACTURINGGRID") or words == ["END", "LIBRARY"]:
                pass
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}'")
        elif state == "units":
            if words == ["END", "UNITS"]:
                state = "top"
        elif state == "macro":
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                size = (to_dbu(words[1], units_def, where), to_dbu(words[3], units_def, where))
            elif keyword == "ORIGIN" and len(words) == 3:
                origin = (to_dbu(words[1], units_def, where), to_dbu(words[2], units_def, where))
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "PROPERTY"):
                pass
            elif keyword == "PIN":
                pin = {"name": words[1], "direction": None, "use": None, "shapes": set()}
                if pin["name"] in pins:
                    raise ParseError(f"{where}: pin {pin['name']} is defined twice")
                pins[pin["name"]] = pin
                state = "pin"
            elif keyword == "OBS":
                layer = None
                state = "obs"
            elif words == ["END", macro]:
                state = "top"
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in macro {macro}")
        elif state == "pin":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "SHAPE" or keyword.startswith("ANTENNA"):
                pass
            elif keyword == "PORT":
                layer = None
                state = "port"
            elif words == ["END", pin["name"]]:
                state = "macro"
            else:
                raise ParseError(f"{where}: cannot read '{' '.join(words)}' in pin {pin['name']}")
        elif state in ("port", "obs"):
            if keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT":
                values = words[1:]
                if values and values[0] == "MASK":
                    values = values[2:]
                if len(values) != 4 or layer is None:
                    raise ParseError(f"{where}: cannot read '{' '.join(words)}'")
                x1, y1, x2, y2 = (to_dbu(value, units_def, where) for value in values)
                rect = (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])
                if state == "port":
                    pin["shapes"].add((layer, rect))
                else:
                    obstructions.append((layer, rect))
            elif keyword == "CLASS" and state == "port":
                pass
            elif words == ["END"]:
                state = "pin" if state == "port" else "macro"
            else:
                # polygons and vias are not used by write_abstract_lef for this block
                raise ParseError(f"{where}: cannot read '{' '.join(words)}'")
    if macro is None or size is None:
        raise ParseError(f"{path}: no macro with a SIZE")
    if state != "top":
        raise ParseError(f"{path}: the file ends inside a {state} block")
    return macro, size, pins, obstructions


# layout
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def points(words, where):
    """The coordinate groups of a statement, as lists of strings, with the word before each group."""
    groups = []
    index = 0
    while index < len(words):
        if words[index] == "(":
            end = words.index(")", index) if ")" in words[index:] else -1
            if end < 0:
                raise ParseError(f"{where}: unclosed '('")
            groups.append((words[index - 1] if index else "", words[index + 1:end]))
            index = end + 1
        else:
            index += 1
    return groups


def pin_shapes(words, where):
    """Shapes of one PINS statement in DEF coordinates, one list per port."""
    ports = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            key = words[index + 1]
            if key == "PORT":
                current = {"rects": [], "place": None}
                ports.append(current)
                index += 2
                continue
            if key == "LAYER":
                if current is None:
                    current = {"rects": [], "place": None}
                    ports.append(current)
                layer = words[index + 2]
                rest = index + 3
                while words[rest] != "(":
                    rest += 2
                if words[rest] != "(" or words[rest + 3] != ")" or words[rest + 4] != "(" or words[rest + 7] != ")":
                    raise ParseError(f"{where}: cannot read the layer shape of the pin")
                x1, y1 = int(words[rest + 1]), int(words[rest + 2])
                x2, y2 = int(words[rest + 5]), int(words[rest + 6])
                current["rects"].append((layer, (x1, y1, x2, y2)))
                index = rest + 8
                continue
            if key in ("PLACED", "FIXED", "COVER"):
                if current is None:
                    raise ParseError(f"{where}: placement before any shape")
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise ParseError(f"{where}: cannot read the pin placement")
                current["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 7
                continue
            if key in ("POLYGON", "VIA"):
                raise ParseError(f"{where}: pin shapes of type {key} are not read by this check")
        index += 1
    shapes = set()
    for port in ports:
        if port["place"] is None:
            raise ParseError(f"{where}: a pin port without placement")
        x0, y0, orient = port["place"]
        if orient not in ORIENTATIONS:
            raise ParseError(f"{where}: unknown orientation {orient}")
        turn = ORIENTATIONS[orient]
        for layer, (x1, y1, x2, y2) in port["rects"]:
            ax, ay = turn(x1, y1)
            bx, by = turn(x2, y2)
            shapes.add((layer, (x0 + min(ax, bx), y0 + min(ay, by), x0 + max(ax, bx), y0 + max(ay, by))))
    return shapes


def option(words, key):
    for index in range(len(words) - 2):
        if words[index] == "+" and words[index + 1] == key:
            return words[index + 2]
    return None


def routing_west(words, special, where):
    """The westmost x of the wires of a NETS or SPECIALNETS statement, from the centre lines of regular wires and the
    edges of special ones."""
    west = None
    routing = False
    x = y = None
    width = 0
    previous = ""
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and previous in ("+", "") or word == "NEW":
            layer_index = index + 2 if word == "SHIELD" else index + 1
            width = 0
            if special and layer_index + 1 < len(words) and words[layer_index + 1].isdigit():
                width = int(words[layer_index + 1])
            routing = True
            x = y = None
            previous = word
            index = layer_index + 1
            continue
        if word == "RECT" and special and previous == "+":
            # + RECT layer ( x1 y1 ) ( x2 y2 ), absolute
            shape = words[index + 1:index + 10]
            if len(shape) != 9 or shape[1] != "(" or shape[4] != ")" or shape[5] != "(" or shape[8] != ")":
                raise ParseError(f"{where}: cannot read a special RECT")
            left = min(int(shape[2]), int(shape[6]))
            west = left if west is None else min(west, left)
            previous = ")"
            index += 10
            continue
        if word == "(":
            try:
                end = words.index(")", index)
            except ValueError:
                raise ParseError(f"{where}: unclosed '('")
            values = words[index + 1:end]
            if not routing:
                pass
            elif previous == "RECT":
                # RECT ( dx1 dy1 dx2 dy2 ) after a point, relative to it
                if len(values) != 4 or x is None:
                    raise ParseError(f"{where}: cannot read a RECT")
                left = x + min(int(values[0]), int(values[2]))
                west = left if west is None else min(west, left)
            else:
                if len(values) not in (2, 3):
                    raise ParseError(f"{where}: cannot read the point ( {' '.join(values)} )")
                start = (x, y)
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                if x is None or y is None:
                    raise ParseError(f"{where}: '*' before any point")
                # Special wires end flush at their points, so only a vertical segment reaches past its x.
                left = x - width // 2 if start[0] == x and start[1] not in (None, y) else x
                if previous != "VIRTUAL":
                    west = left if west is None else min(west, left)
            previous = ")"
            index = end + 1
            continue
        previous = word
        index += 1
    return west


def read_def(path):
    """Units, die, pins and the westmost x of every pin, placed cell, net and supply net."""
    units = None
    die = None
    pins = {}
    section = None
    wests = []
    for number, words in statements(path):
        where = f"{path} line {number}"
        if not words:
            continue
        keyword = words[0]
        if section is None:
            if keyword == "UNITS":
                units = int(words[3])
            elif keyword == "DIEAREA":
                groups = points(words, where)
                coordinates = [(int(group[1][0]), int(group[1][1])) for group in groups]
                xs = [point[0] for point in coordinates]
                ys = [point[1] for point in coordinates]
                if len(coordinates) != 2:
                    raise ParseError(f"{where}: the die is not a rectangle")
                die = (min(xs), min(ys), max(xs), max(ys))
            elif keyword in ("PINS", "COMPONENTS", "NETS", "SPECIALNETS"):
                section = keyword
            continue
        if keyword == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if keyword != "-":
            raise ParseError(f"{where}: cannot read '{' '.join(words[:6])}' in {section}")
        if section == "PINS":
            name = words[1]
            shapes = pin_shapes(words, where)
            pins[name] = {"name": name, "direction": option(words, "DIRECTION"), "use": option(words, "USE"),
                          "shapes": shapes}
            if shapes:
                wests.append((min(rect[0] for layer, rect in shapes), f"pin {name}"))
        elif section == "COMPONENTS":
            # The placement point is the lower left corner of the placed cell in every orientation.
            for index in range(len(words) - 4):
                if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER") and words[index + 2] == "(":
                    wests.append((int(words[index + 3]), f"cell {words[1]}"))
        else:
            west = routing_west(words, section == "SPECIALNETS", where)
            if west is not None:
                wests.append((west, f"{'supply net' if section == 'SPECIALNETS' else 'net'} {words[1]}"))
    if units is None or die is None:
        raise ParseError(f"{path}: no UNITS or DIEAREA")
    if not pins:
        raise ParseError(f"{path}: no PINS section")
    return units, die, pins, wests


# coverage of a rectangle by a union of rectangles
def uncovered(target, rects):
    x1, y1, x2, y2 = target
    clipped = [(max(a, x1), max(b, y1), min(c, x2), min(d, y2)) for a, b, c, d in rects]
    clipped = [rect for rect in clipped if rect[0] < rect[2] and rect[1] < rect[3]]
    xs = sorted({x1, x2} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    ys = sorted({y1, y2} | {rect[1] for rect in clipped} | {rect[3] for rect in clipped})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            if not any(a <= left and right <= c and b <= bottom and top <= d for a, b, c, d in clipped):
                return (left, bottom, right, top)
    return None


def um(value, units):
    return f"{value / units:.3f}"


def describe(shapes, units):
    return ", ".join(f"{layer} ({um(r[0], units)} {um(r[1], units)}) ({um(r[2], units)} {um(r[3], units)})"
                     for layer, r in sorted(shapes))


def main():
    for path in (LEF, DEF):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    try:
        units, die, def_pins, wests = read_def(DEF)
        macro, size, lef_pins, obstructions = read_lef(LEF, Decimal(units))
    except (ParseError, ValueError, IndexError) as error:
        fail(f"cannot parse: {error}")

    failures = []
    width = die[2] - die[0]
    height = die[3] - die[1]
    strip = int(WEST_STRIP_UM * units)

    # The abstract's origin is the die's lower left corner.
    def local(rect):
        return (rect[0] - die[0], rect[1] - die[1], rect[2] - die[0], rect[3] - die[1])

    # size
    if macro != "nilgiri_itic":
        failures.append("macro")
        print(f"FAIL {CHECK} macro: the abstract holds {macro}, not nilgiri_itic")
    if size == (width, height):
        print(f"PASS {CHECK} size: {um(size[0], units)} x {um(size[1], units)} um, the die of the layout")
    else:
        failures.append("size")
        print(f"FAIL {CHECK} size: {um(size[0], units)} x {um(size[1], units)} um against the die of "
              f"{um(width, units)} x {um(height, units)} um")

    # pins
    problems = []
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"{name} is missing from the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"{name} is not a pin of the layout")
    for name in sorted(set(def_pins) & set(lef_pins)):
        layout = def_pins[name]
        abstract = lef_pins[name]
        expected = {(layer, local(rect)) for layer, rect in layout["shapes"]}
        if expected != abstract["shapes"]:
            problems.append(f"{name} has {describe(abstract['shapes'] - expected, units) or 'no extra shape'} in the "
                            f"abstract where the layout has {describe(expected - abstract['shapes'], units) or 'nothing'}")
        for key in ("direction", "use"):
            if layout[key] != abstract[key]:
                problems.append(f"{name} has {key} {abstract[key]} in the abstract and {layout[key]} in the layout")
    supply = [name for name, pin in def_pins.items() if pin["use"] in ("POWER", "GROUND")]
    shape_count = sum(len(def_pins[name]["shapes"]) for name in supply)
    if problems:
        failures.append("pins")
        for problem in problems[:20]:
            print(f"FAIL {CHECK} pins: {problem}")
        if len(problems) > 20:
            print(f"FAIL {CHECK} pins: {len(problems) - 20} more differences")
    else:
        print(f"PASS {CHECK} pins: {len(def_pins)} pins ({len(def_pins) - len(supply)} signal, {len(supply)} supply "
              f"with {shape_count} shapes) with the names, directions, uses, layers and shapes of the layout")

    # obstructions
    gaps = []
    for layer in ROUTING_LAYERS:
        rects = [rect for obstruction_layer, rect in obstructions if obstruction_layer == layer]
        hole = uncovered((strip, 0, width, height), rects)
        if hole is not None:
            gaps.append(f"{layer} leaves ({um(hole[0], units)} {um(hole[1], units)}) "
                        f"({um(hole[2], units)} {um(hole[3], units)}) open")
    west = sorted({layer for layer, rect in obstructions if rect[0] < strip})
    if west:
        gaps.append(f"{', '.join(west)} obstructed west of x = {WEST_STRIP_UM} um")
    if gaps:
        failures.append("obstructions")
        for gap in gaps:
            print(f"FAIL {CHECK} obstructions: {gap}")
    else:
        print(f"PASS {CHECK} obstructions: M1 to M9 obstructed from x = {WEST_STRIP_UM} um to the east edge over the "
              f"full height, the strip west of it open")

    # west strip of the layout
    west_items = [label for x, label in wests if x < die[0] + strip]
    if west_items:
        failures.append("west strip")
        print(f"FAIL {CHECK} west strip: {len(west_items)} shapes of the layout lie west of x = {WEST_STRIP_UM} um, "
              f"first {', '.join(west_items[:5])}")
    else:
        print(f"PASS {CHECK} west strip: no pin, cell, routed wire or supply shape of the layout west of "
              f"x = {WEST_STRIP_UM} um")

    if failures:
        print(f"FAIL {CHECK}: {', '.join(failures)} failed, {LEF} against {DEF}")
        sys.exit(1)
    print(f"PASS {CHECK}: {LEF} matches {DEF}")


if __name__ == "__main__":
    main()
