#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import ViewError, read_lef  # noqa: E402

GENERATOR = "scripts/handoff/pin_order.py"

# orientation as a matrix on (x, y): DEF name -> (xx, xy, yx, yy)
ORIENTATIONS = {
    "N": (1, 0, 0, 1),
    "W": (0, -1, 1, 0),
    "S": (-1, 0, 0, -1),
    "E": (0, 1, -1, 0),
    "FN": (-1, 0, 0, 1),
    "FW": (0, -1, -1, 0),
    "FS": (1, 0, 0, -1),
    "FE": (0, 1, 1, 0),
}
OPPOSITE = {"N": "S", "S": "N", "E": "W", "W": "E"}


def rotate(orientation, x, y):
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    return xx * x + xy * y, yx * x + yy * y


def rotate_rect(orientation, rect):
    x1, y1 = rotate(orientation, rect[0], rect[1])
    x2, y2 = rotate(orientation, rect[2], rect[3])
    return (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))


# die outline, components and pins of a DEF; the nets and wiring after them are not read
def read_def(path, masters=None):
    if not os.path.isfile(path):
        raise ViewError(f"missing input {path}")
    design = {"name": None, "dbu": None, "die": None, "components": {}, "pins": {}}
    section = None
    pending = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    design["die"] = points
                elif words[0] in ("COMPONENTS", "PINS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if section == "PINS":
                    break
                section = None
                continue
            pending.append(line)
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            if section == "COMPONENTS":
                read_component(statement, design["components"], masters)
            else:
                read_pin(statement, design["pins"], path)
    if design["name"] is None or design["dbu"] is None or not design["die"]:
        raise ViewError(f"{path}: no DESIGN, UNITS or DIEAREA")
    if not design["pins"]:
        raise ViewError(f"{path}: no PINS section")
    return design


def read_component(statement, components, masters):
    words = statement.split()
    if len(words) < 3 or words[0] != "-":
        return
    if masters is None or words[2] not in masters:
        return
    match = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", statement)
    if not match:
        raise ViewError(f"component {words[1]} of {words[2]} is not placed")
    components[words[1]] = (words[2], int(match.group(2)), int(match.group(3)), match.group(4))


def read_pin(statement, pins, path):
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2 or words[0] != "-":
        return
    name = words[1]
    pin = {"direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words):
            keyword = words[index + 1]
            if keyword == "DIRECTION":
                pin["direction"] = words[index + 2].lower()
            elif keyword == "USE":
                pin["use"] = words[index + 2]
            elif keyword == "PORT" or (keyword in ("LAYER", "PLACED", "FIXED", "COVER") and port is None):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            if keyword == "LAYER":
                numbers = []
                inside = False
                position = index + 3
                while len(numbers) < 4 and position < len(words) and words[position] not in ("+", ";"):
                    if words[position] in ("(", ")"):
                        inside = words[position] == "("
                    elif inside:
                        numbers.append(int(words[position]))
                    position += 1
                if len(numbers) < 4:
                    raise ViewError(f"{path}: cannot read the shape of pin {name}")
                x1, y1, x2, y2 = numbers
                port["shapes"].append((words[index + 2], (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                port["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
            elif keyword == "POLYGON":
                raise ViewError(f"{path}: pin {name} has a polygon, which is not read")
        index += 1
    pins[name] = pin


# every shape of a pin in the design's frame, as (layer, rect)
def pin_shapes(name, pin):
    shapes = []
    for port in pin["ports"]:
        if port["place"] is None:
            raise ViewError(f"pin {name} is not placed")
        x, y, orientation = port["place"]
        for layer, rect in port["shapes"]:
            x1, y1, x2, y2 = rotate_rect(orientation, rect)
            shapes.append((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
    if not shapes:
        raise ViewError(f"pin {name} has no shape")
    return shapes


def bounding_box(shapes):
    return (min(r[0] for _, r in shapes), min(r[1] for _, r in shapes),
            max(r[2] for _, r in shapes), max(r[3] for _, r in shapes))


# notch pin setback in database units (flow/aou/settings.tcl, notch_pin_setback 0.096 um)
SETBACK = 96

# the outline walked counterclockwise from its south-west corner, one entry an edge
class Outline:
    def __init__(self, points):
        if len(points) == 2:
            (x1, y1), (x2, y2) = points
            points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
        area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(points, points[1:] + points[:1]))
        if area < 0:
            points = points[::-1]
        start = min(range(len(points)), key=lambda i: (points[i][1], points[i][0]))
        points = points[start:] + points[:start]
        self.box = (min(p[0] for p in points), min(p[1] for p in points),
                    max(p[0] for p in points), max(p[1] for p in points))
        self.edges = []
        walked = 0
        for a, b in zip(points, points[1:] + points[:1]):
            if a == b:
                continue
            if a[0] != b[0] and a[1] != b[1]:
                raise ViewError(f"outline edge {a} to {b} is not horizontal or vertical")
            # the interior lies to the left of a counterclockwise walk, so the outward side is to the right
            if a[1] == b[1]:
                facing = "S" if b[0] > a[0] else "N"
                outer = a[1] == (self.box[1] if facing == "S" else self.box[3])
            else:
                facing = "E" if b[1] > a[1] else "W"
                outer = a[0] == (self.box[2] if facing == "E" else self.box[0])
            side = facing if outer else "notch-" + OPPOSITE[facing]
            length = abs(b[0] - a[0]) + abs(b[1] - a[1])
            self.edges.append({"from": a, "to": b, "side": side, "outer": outer, "walked": walked})
            walked += length

    # side, position along the side and width along it, and the distance walked to the pin
    # a notch pin stands up to SETBACK back from its edge, because the router keeps wide-metal
    # spacing to the notch
    def place(self, name, rect):
        found = []
        for edge in self.edges:
            (ax, ay), (bx, by) = edge["from"], edge["to"]
            reach = 0 if edge["outer"] else SETBACK
            if ay == by:
                centre = (rect[0] + rect[2]) / 2
                if rect[1] - reach <= ay <= rect[3] + reach and min(ax, bx) <= centre <= max(ax, bx):
                    found.append((edge, abs(centre - ax), rect[2] - rect[0]))
            else:
                centre = (rect[1] + rect[3]) / 2
                if rect[0] - reach <= ax <= rect[2] + reach and min(ay, by) <= centre <= max(ay, by):
                    found.append((edge, abs(centre - ay), rect[3] - rect[1]))
        if len(found) != 1:
            where = "no side" if not found else "the sides " + ", ".join(f[0]["side"] for f in found)
            raise ViewError(f"pin {name} at {[r / 1000 for r in rect]} lies on {where} of the outline")
        edge, along, width = found[0]
        side = edge["side"]
        x_min, y_min, x_max, y_max = self.box
        if edge["outer"]:
            centre_x = (rect[0] + rect[2]) / 2
            centre_y = (rect[1] + rect[3]) / 2
            position = {"S": centre_x - x_min, "E": centre_y - y_min,
                        "N": x_max - centre_x, "W": y_max - centre_y}[side]
        else:
            position = along
        return side, position, width, edge["walked"] + along


def um(value, dbu):
    text = f"{value / dbu:.4f}"
    return text[:-1] if text.endswith("0") else text


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    return lines


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# pins of a level in edge order
def level_rows(design):
    dbu = design["dbu"]
    outline = Outline(design["die"])
    rows = []
    for name, pin in signal_pins(design).items():
        shapes = pin_shapes(name, pin)
        rect = bounding_box(shapes)
        side, position, width, walked = outline.place(name, rect)
        layers = "/".join(sorted({layer for layer, _ in shapes}))
        rows.append((walked, name, pin["direction"], side, layers, um(position, dbu), um(width, dbu),
                     um((rect[0] + rect[2]) / 2, dbu), um((rect[1] + rect[3]) / 2, dbu)))
    rows.sort(key=lambda row: (row[0], row[1]))
    return outline, [row[1:] for row in rows]


# the block's pins as its abstract gives them must be those of its own layout
def compare_abstract(design, macro, lef_path, def_path):
    dbu = design["dbu"]
    own = signal_pins(design)
    abstract = {name: pin for name, pin in macro.pins.items() if pin.use not in ("POWER", "GROUND")}
    if set(own) != set(abstract):
        difference = sorted(set(own) ^ set(abstract))
        raise ViewError(f"{lef_path} and {def_path} differ in pins {difference[:5]}")
    ox, oy = macro.origin
    for name, pin in abstract.items():
        lef_shapes = sorted((layer, tuple(round(value * dbu) for value in (r[0] + ox, r[1] + oy, r[2] + ox, r[3] + oy)))
                            for layer, r in pin.shapes)
        def_shapes = sorted(pin_shapes(name, own[name]))
        if lef_shapes != def_shapes:
            raise ViewError(f"{lef_path} and {def_path} place pin {name} differently")


# each copy's pins in the parent's frame, on the copy's edge that faces the spine
def copy_sections(parent, macro):
    dbu = parent["dbu"]
    die = Outline(parent["die"]).box
    width = round(macro.size[0] * dbu)
    height = round(macro.size[1] * dbu)
    ox, oy = macro.origin
    sections = []
    copies = {name: place for name, place in parent["components"].items() if place[0] == macro.name}
    if not copies:
        raise ViewError(f"no copy of {macro.name} in the parent layout")
    for name in sorted(copies, key=lambda copy: (copies[copy][1], -copies[copy][2], copy)):
        _, x, y, orientation = copies[name]
        box = rotate_rect(orientation, (0, 0, width, height))
        shift_x, shift_y = x - box[0], y - box[1]
        outline = Outline([(x, y), (x + box[2] - box[0], y + box[3] - box[1])])
        spine = "E" if (outline.box[0] + outline.box[2]) < (die[0] + die[2]) else "W"
        rows = []
        for pin_name, pin in macro.pins.items():
            if pin.use in ("POWER", "GROUND"):
                continue
            rects = []
            for _, r in pin.shapes:
                rect = tuple(round(value * dbu) for value in (r[0] + ox, r[1] + oy, r[2] + ox, r[3] + oy))
                x1, y1, x2, y2 = rotate_rect(orientation, rect)
                rects.append((x1 + shift_x, y1 + shift_y, x2 + shift_x, y2 + shift_y))
            rect = bounding_box([(None, r) for r in rects])
            side, _, along, _ = outline.place(f"{name}/{pin_name}", rect)
            if side != spine:
                raise ViewError(f"pin {pin_name} of {name} ({orientation}) is on its {side} edge, "
                                f"not on the {spine} edge that faces the spine")
            layers = "/".join(sorted({layer for layer, _ in pin.shapes}))
            centre = (rect[1] + rect[3]) / 2
            rows.append((centre, pin_name, pin.direction.lower(), layers, um(centre, dbu), um(along, dbu)))
        rows.sort(key=lambda row: (row[0], row[1]))
        edge_x = outline.box[2] if spine == "E" else outline.box[0]
        sections.append((name, orientation, x, y, spine, edge_x, [row[1:] for row in rows]))
    return sections


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", default="", help="abstract of the level, read by its parent")
    parser.add_argument("--parent-def", default="", help="final DEF of the parent that places copies of the level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design = read_def(args.def_path)
    dbu = design["dbu"]
    outline, rows = level_rows(design)
    level = design["name"]
    sources = [args.def_path] + [path for path in (args.lef, args.parent_def) if path]

    lines = [f"# generated by {GENERATOR} from {', '.join(sources)}",
             "# Signal pins are listed in edge order, counterclockwise around the outline from its south-west corner.",
             "# The position is the pin's centre along its side, from the corner where the walk enters the side.",
             "# The width is the pin's extent along its side, and x and y give its centre, all in um.",
             "# Supply pins are straps across the core and are not listed.", ""]
    x_min, y_min, x_max, y_max = outline.box
    lines.append(f"{level}: die {um(x_max - x_min, dbu)} x {um(y_max - y_min, dbu)} um, {len(rows)} pins")
    lines += table(("pin", "direction", "side", "layer", "position", "width", "x", "y"), rows)

    if args.parent_def and not args.lef:
        raise ViewError("the copies in a parent need the level's abstract (--lef)")
    if args.lef:
        macro = read_lef([args.lef]).get(level)
        if macro is None or macro.size is None:
            raise ViewError(f"{args.lef}: no macro {level}")
        compare_abstract(design, macro, args.lef, args.def_path)
    if args.parent_def:
        parent = read_def(args.parent_def, masters={level})
        if parent["dbu"] != dbu:
            raise ViewError(f"{args.parent_def}: {parent['dbu']} units per um, {args.def_path} has {dbu}")
        for name, orientation, x, y, spine, edge_x, copy_rows in copy_sections(parent, macro):
            lines += ["", f"{name}: {orientation} at ({um(x, dbu)}, {um(y, dbu)}), pins on its {spine} edge "
                      f"at x = {um(edge_x, dbu)} um, which faces the spine",
                      "# listed south to north, with y and width in um in the parent's frame"]
            lines += table(("pin", "direction", "layer", "y", "width"), copy_rows)

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"pin order: {level}, {len(rows)} pins written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"pin order: error: {error}", file=sys.stderr)
        sys.exit(1)
