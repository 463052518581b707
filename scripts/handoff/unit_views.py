#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import ViewError, read_text  # noqa: E402

GENERATOR = "scripts/handoff/unit_views.py"


def um(value, dbu):
    return f"{value / dbu:.4f}".rstrip("0").rstrip(".")


def box_text(rect, dbu):
    return " ".join(um(value, dbu) for value in rect)


# rectangles as (x1, y1, x2, y2) in database units

def overlap(first, second):
    x1, y1 = max(first[0], second[0]), max(first[1], second[1])
    x2, y2 = min(first[2], second[2]), min(first[3], second[3])
    if x1 < x2 and y1 < y2:
        return (x1, y1, x2, y2)
    return None


def subtract(rect, cut):
    common = overlap(rect, cut)
    if common is None:
        return [rect]
    x1, y1, x2, y2 = rect
    pieces = [
        (x1, y1, x2, common[1]),
        (x1, common[3], x2, y2),
        (x1, common[1], common[0], common[3]),
        (common[2], common[1], x2, common[3]),
    ]
    return [piece for piece in pieces if piece[0] < piece[2] and piece[1] < piece[3]]


def subtract_all(rects, cuts):
    for cut in cuts:
        rects = [piece for rect in rects for piece in subtract(rect, cut)]
    return rects


def area(rects):
    return sum((rect[2] - rect[0]) * (rect[3] - rect[1]) for rect in rects)


def union_area(rects):
    xs = sorted({x for rect in rects for x in (rect[0], rect[2])})
    total = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered, top = 0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


# a rectilinear polygon cut into horizontal slabs, slabs of one span merged upwards
def polygon_rects(points):
    edges = []
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if x1 != x2 and y1 != y2:
            raise ViewError(f"polygon edge ({x1} {y1}) ({x2} {y2}) is not rectilinear")
        if x1 == x2 and y1 != y2:
            edges.append((x1, min(y1, y2), max(y1, y2)))
    levels = sorted({y for _, y in points})
    rects, open_rects = [], {}
    for low, high in zip(levels, levels[1:]):
        crossings = sorted(x for x, bottom, top in edges if bottom <= low and top >= high)
        spans = list(zip(crossings[0::2], crossings[1::2]))
        following = {}
        for span in spans:
            if span in open_rects and open_rects[span][3] == low:
                rect = open_rects[span]
                following[span] = (rect[0], rect[1], rect[2], high)
            else:
                following[span] = (span[0], low, span[1], high)
        rects.extend(rect for span, rect in open_rects.items() if span not in following)
        open_rects = following
    rects.extend(open_rects.values())
    return rects


# layout: die outline and pin names of the DEF
def read_layout(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input {path}")
    layout = {"name": None, "dbu": None, "die": None, "pins": set()}
    in_pins = False
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if in_pins:
                if words[0] == "END" and words[1:2] == ["PINS"]:
                    break
                if words[0] == "-":
                    layout["pins"].add(words[1])
            elif words[0] == "DESIGN":
                layout["name"] = words[1]
            elif words[0] == "UNITS":
                layout["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                if len(points) == 2:
                    (x1, y1), (x2, y2) = points
                    points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
                layout["die"] = points
            elif words[0] == "PINS":
                in_pins = True
    if layout["name"] is None or layout["dbu"] is None or not layout["die"] or not layout["pins"]:
        raise ViewError(f"{path}: no DESIGN, UNITS, DIEAREA or PINS")
    return layout


class Outline:
    def __init__(self, layout):
        self.dbu = layout["dbu"]
        points = layout["die"]
        xs, ys = [x for x, _ in points], [y for _, y in points]
        self.bbox = (min(xs), min(ys), max(xs), max(ys))
        self.points = [(x - self.bbox[0], y - self.bbox[1]) for x, y in points]
        self.bbox = (0, 0, self.bbox[2] - self.bbox[0], self.bbox[3] - self.bbox[1])
        self.rects = polygon_rects(self.points)
        self.notches = subtract_all([self.bbox], self.rects)
        # edges off the bounding box face a notch, which lies on their outer side
        self.notch_edges = []
        for index, (x1, y1) in enumerate(self.points):
            x2, y2 = self.points[(index + 1) % len(self.points)]
            if x1 == x2 and x1 not in (self.bbox[0], self.bbox[2]):
                outward = 1 if self.inside((x1 - 1, (y1 + y2) // 2)) else -1
                self.notch_edges.append(("x", x1, min(y1, y2), max(y1, y2), outward))
            elif y1 == y2 and y1 not in (self.bbox[1], self.bbox[3]):
                outward = 1 if self.inside(((x1 + x2) // 2, y1 - 1)) else -1
                self.notch_edges.append(("y", y1, min(x1, x2), max(x1, x2), outward))

    def inside(self, point):
        return any(rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3] for rect in self.rects)

    def contains(self, rect):
        return not subtract_all([rect], self.rects)

    # the outline edge nearest a shape: (distance, notch edge or None)
    def nearest_edge(self, rect):
        x1, y1, x2, y2 = self.bbox
        best = (min(rect[0] - x1, rect[1] - y1, x2 - rect[2], y2 - rect[3]), None)
        for edge in self.notch_edges:
            axis, fixed, low, high, _ = edge
            if axis == "x":
                across = max(rect[0] - fixed, fixed - rect[2], 0)
                along = max(low - rect[3], rect[1] - high, 0)
            else:
                across = max(rect[1] - fixed, fixed - rect[3], 0)
                along = max(low - rect[2], rect[0] - high, 0)
            distance = math.hypot(across, along)
            if distance <= best[0]:
                best = (distance, edge)
        return best


def side_name(edge):
    axis, _, _, _, outward = edge
    if axis == "x":
        return "west" if outward > 0 else "east"
    return "north" if outward < 0 else "south"


# technology: spacing to an obstruction on each routing layer and whether an overlap layer is defined
def read_technology(path):
    text = re.sub(r"#[^\n]*", "", read_text(path))
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    statements, current = [], []
    for token in tokens:
        if token == ";":
            statements.append(current)
            current = []
        elif token == "END" and not current:
            current = [token]
        else:
            if current and current[0] == "END":
                statements.append(current + [token])
                current = []
                continue
            current.append(token)
    technology = {"min_spacing_obs": False, "layers": {}}
    layer = None
    definitions = False
    for words in statements:
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or definitions:
            definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "USEMINSPACING" and words[1:2] == ["OBS"]:
            technology["min_spacing_obs"] = words[2] == "ON"
        elif words[0] == "LAYER" and layer is None and len(words) >= 2:
            layer = {"name": words[1], "type": None, "spacing": 0.0, "table": None}
            technology["layers"][words[1]] = layer
            words = words[2:]
            if words and words[0] == "TYPE":
                layer["type"] = words[1]
        elif words[0] == "END" and layer is not None and words[1:2] == [layer["name"]]:
            layer = None
        elif layer is None:
            continue
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "SPACING" and len(words) == 2:
            layer["spacing"] = max(layer["spacing"], float(words[1]))
        elif words[0] == "SPACINGTABLE" and words[1:2] == ["PARALLELRUNLENGTH"]:
            rest = words[2:]
            first = rest.index("WIDTH")
            lengths = [float(value) for value in rest[:first]]
            rows = []
            while rest[first:]:
                rest = rest[first + 1:]
                following = rest.index("WIDTH") if "WIDTH" in rest else len(rest)
                rows.append((float(rest[0]), [float(value) for value in rest[1:following]]))
                first = following
            layer["table"] = (lengths, rows)
    return technology


def obstruction_spacing(technology, name, run_length):
    layer = technology["layers"].get(name)
    if layer is None:
        raise ViewError(f"the technology defines no layer {name}")
    spacing = layer["spacing"]
    if layer["table"] and not technology["min_spacing_obs"]:
        lengths, rows = layer["table"]
        column = max(index for index, length in enumerate(lengths) if length <= run_length or index == 0)
        spacing = max(spacing, rows[-1][1][column])
    return spacing


# abstract: the macro's pins and obstructions, every geometry line read or refused
class Abstract:
    def __init__(self, path, name):
        self.path = path
        self.lines = read_text(path).splitlines()
        self.dbu = None
        self.size = None
        self.pins = {}
        self.obstructions = []
        self.obs_span = None
        self.macro_span = None
        self.read(name)

    def coordinates(self, words, number):
        values = [word for word in words[1:] if word != ";"]
        if values[:1] == ["MASK"]:
            values = values[2:]
        if words[-1] != ";" or (words[0] == "RECT" and len(values) != 4) or (words[0] == "POLYGON" and (
                len(values) < 8 or len(values) % 2)):
            raise ViewError(f"{self.path}:{number}: cannot read '{' '.join(words)}'")
        try:
            return [round(float(value) * self.dbu) for value in values]
        except ValueError:
            raise ViewError(f"{self.path}:{number}: cannot read '{' '.join(words)}'")

    def shape(self, words, number):
        values = self.coordinates(words, number)
        if words[0] == "RECT":
            return ("rect", (min(values[0], values[2]), min(values[1], values[3]),
                             max(values[0], values[2]), max(values[1], values[3])))
        return ("polygon", list(zip(values[0::2], values[1::2])))

    def read(self, name):
        pin = None
        layer = None
        section = None
        for number, line in enumerate(self.lines, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword == "DATABASE" and words[1:2] == ["MICRONS"]:
                self.dbu = int(float(words[2]))
            elif keyword == "MACRO" and words[1] == name:
                section = "macro"
                self.macro_span = [number - 1, None]
                if self.dbu is None:
                    self.dbu = 100
            elif section is None:
                continue
            elif section == "macro":
                if keyword == "END" and words[1:2] == [name]:
                    self.macro_span[1] = number - 1
                    section = None
                elif keyword == "SIZE":
                    self.size = (round(float(words[1]) * self.dbu), round(float(words[3]) * self.dbu))
                elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                    raise ViewError(f"{self.path}:{number}: the macro's origin is not at 0 0")
                elif keyword == "PIN":
                    pin = words[1]
                    self.pins[pin] = []
                    section = "pin"
                elif keyword == "OBS":
                    self.obs_span = [number - 1, None]
                    section = "obs"
                    layer = None
            elif section == "pin":
                if keyword == "END" and words[1:2] == [pin]:
                    section = "macro"
                elif keyword == "PORT":
                    section = "port"
                    layer = None
            elif section in ("port", "obs"):
                if keyword == "END" and len(words) == 1:
                    if section == "obs":
                        self.obs_span[1] = number
                    section = "pin" if section == "port" else "macro"
                elif keyword == "LAYER":
                    layer = (words[1], line.strip())
                elif keyword in ("RECT", "POLYGON") and layer is not None:
                    kind, geometry = self.shape(words, number)
                    if section == "port":
                        self.pins[pin].append((layer[0], kind, geometry))
                    else:
                        self.obstructions.append((layer, kind, geometry))
                elif keyword == "CLASS" and section == "port":
                    continue
                else:
                    raise ViewError(f"{self.path}:{number}: cannot read '{line.strip()}'")
        if self.macro_span is None or self.macro_span[1] is None or self.size is None:
            raise ViewError(f"{self.path}: no complete macro {name} with a SIZE")
        if self.obs_span is not None and self.obs_span[1] is None:
            raise ViewError(f"{self.path}: the OBS of {name} has no END")


def shape_box(kind, geometry):
    if kind == "rect":
        return geometry
    xs, ys = [x for x, _ in geometry], [y for _, y in geometry]
    return (min(xs), min(ys), max(xs), max(ys))


def shape_rects(kind, geometry):
    return [geometry] if kind == "rect" else polygon_rects(geometry)


# the window that a notch pin needs on its own layer: the pin and its stub to the notch edge, widened by the
# spacing to an obstruction on each side
def pin_window(rect, edge, spacing):
    axis, fixed, _, _, outward = edge
    x1, y1, x2, y2 = rect
    if axis == "x":
        window = (x1, y1 - spacing, fixed, y2 + spacing) if outward > 0 else (fixed, y1 - spacing, x2, y2 + spacing)
        stub = fixed - x2 if outward > 0 else x1 - fixed
    else:
        window = (x1 - spacing, y1, x2 + spacing, fixed) if outward > 0 else (x1 - spacing, fixed, x2 + spacing, y2)
        stub = fixed - y2 if outward > 0 else y1 - fixed
    return window, stub


def notch_pins(abstract, outline, technology):
    found = []
    for name, shapes in sorted(abstract.pins.items()):
        for layer, kind, geometry in shapes:
            box = shape_box(kind, geometry)
            _, edge = outline.nearest_edge(box)
            if edge is None:
                continue
            length = box[2] - box[0] if edge[0] == "x" else box[3] - box[1]
            spacing = round(obstruction_spacing(technology, layer, length / outline.dbu) * outline.dbu)
            window, stub = pin_window(box, edge, spacing)
            found.append({"pin": name, "layer": layer, "box": box, "edge": edge, "window": window,
                          "stub": stub, "spacing": spacing})
    return found


def check_outline(abstract, layout, outline, technology, overlap_layer):
    failures = []
    dbu = outline.dbu
    if abstract.dbu != dbu:
        failures.append(f"the abstract's database unit is {abstract.dbu} per um, the layout's {dbu}")
    if abstract.size != (outline.bbox[2], outline.bbox[3]):
        failures.append(f"the abstract is {box_text(abstract.size, dbu)} um but the layout's die is "
                        f"{box_text(outline.bbox[2:], dbu)} um")
    missing = sorted(layout["pins"] - set(abstract.pins))
    extra = sorted(set(abstract.pins) - layout["pins"])
    if missing or extra:
        failures.append(f"{len(missing)} pins of the layout are not in the abstract ({' '.join(missing[:4])}), "
                        f"{len(extra)} pins of the abstract are not in the layout ({' '.join(extra[:4])})")

    # pins
    for name, shapes in sorted(abstract.pins.items()):
        if not shapes:
            failures.append(f"pin {name} has no shape")
        outside = [(layer, rect) for layer, kind, geometry in shapes for rect in shape_rects(kind, geometry)
                   if not outline.contains(rect)]
        if outside:
            layers = " ".join(sorted({layer for layer, _ in outside}))
            failures.append(f"pin {name}: {len(outside)} shapes on {layers} lie outside the outline, the first "
                            f"at ({box_text(outside[0][1], dbu)})")

    # obstructions
    by_layer = {}
    outline_shapes = []
    for (layer, _), kind, geometry in abstract.obstructions:
        for rect in shape_rects(kind, geometry):
            if layer == overlap_layer:
                outline_shapes.append(rect)
            else:
                by_layer.setdefault(layer, []).append(rect)
            for notch in outline.notches:
                common = overlap(rect, notch)
                if common:
                    failures.append(f"OBS on {layer} at ({box_text(rect, dbu)}) meets the notch at "
                                    f"({box_text(notch, dbu)}) over ({box_text(common, dbu)})")
            if overlap(rect, outline.bbox) != rect:
                failures.append(f"OBS on {layer} at ({box_text(rect, dbu)}) reaches past the die")
    if not outline_shapes:
        failures.append(f"no OBS on {overlap_layer} gives the outline")
    elif union_area(outline_shapes) != area(outline.rects):
        failures.append(f"the OBS on {overlap_layer} covers {union_area(outline_shapes) / dbu ** 2:.3f} um2, "
                        f"the die {area(outline.rects) / dbu ** 2:.3f} um2")

    # stubs of the notch pins
    pins = notch_pins(abstract, outline, technology)
    for pin in pins:
        for rect in by_layer.get(pin["layer"], []):
            common = overlap(rect, pin["window"])
            if common:
                failures.append(f"stub of {pin['pin']} on {pin['layer']} to the {side_name(pin['edge'])} side of "
                                f"the notch, ({box_text(pin['window'], dbu)}), meets OBS at ({box_text(common, dbu)})")
                break
    return failures, pins, by_layer, outline_shapes


def report_outline(path, failures, pins, by_layer, outline, stream):
    dbu = outline.dbu
    sides = {}
    for pin in pins:
        key = (side_name(pin["edge"]), pin["layer"])
        sides[key] = sides.get(key, 0) + 1
    count = sum(len(rects) for rects in by_layer.values())
    print(f"{path}: {count} OBS rectangles on {len(by_layer)} layers, notch "
          + ", ".join(f"({box_text(notch, dbu)})" for notch in outline.notches), file=stream)
    for (side, layer), number in sorted(sides.items()):
        spacing = next(pin["spacing"] for pin in pins if (side_name(pin["edge"]), pin["layer"]) == (side, layer))
        print(f"  {number} pins on the {side} side of the notch on {layer}, spacing to OBS {um(spacing, dbu)} um",
              file=stream)
    if pins:
        stubs = [pin["stub"] for pin in pins]
        print(f"  stubs from {um(min(stubs), dbu)} to {um(max(stubs), dbu)} um", file=stream)
    for failure in failures:
        print(f"FAIL {failure}", file=stream)
    if not failures:
        print("PASS every pin inside the outline, no OBS in the notch, every notch pin's stub free", file=stream)


def technology_with_overlap(path):
    text = read_text(path)
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.match(r"\s*LAYER\s+\S+\s*$", line):
            definition = "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n\n"
            return "".join(lines[:index]) + definition + "".join(lines[index:])
    raise ViewError(f"{path} defines no layer")


def write_outline(args):
    layout = read_layout(args.layout)
    outline = Outline(layout)
    dbu = outline.dbu
    technology = read_technology(args.tech)
    source = Abstract(args.abstract, layout["name"])
    if source.obs_span is None:
        raise ViewError(f"{args.abstract}: the macro has no OBS")
    overlap_layers = [name for name, layer in technology["layers"].items() if layer["type"] == "OVERLAP"]
    overlap_layer = overlap_layers[0] if overlap_layers else "OVERLAP"

    # obstructions clipped to the die and opened at the notch pins
    windows = {}
    source_pins = notch_pins(source, outline, technology)
    for pin in source_pins:
        windows.setdefault(pin["layer"], []).append(pin["window"])
    lines = ["  OBS", f"    LAYER {overlap_layer} ;",
             "      POLYGON " + " ".join(f"{um(x, dbu)} {um(y, dbu)}" for x, y in outline.points) + " ;"]
    current = None
    for (layer, statement), kind, geometry in source.obstructions:
        if layer == overlap_layer:
            continue
        if kind != "rect":
            raise ViewError(f"{args.abstract}: a POLYGON obstruction on {layer} is not clipped by this script")
        pieces = [piece for die in outline.rects for piece in [overlap(geometry, die)] if piece]
        pieces = subtract_all(pieces, windows.get(layer, []))
        if not pieces:
            continue
        if statement != current:
            lines.append(f"    {statement}")
            current = statement
        lines.extend(f"      RECT {box_text(piece, dbu)} ;" for piece in pieces)
    lines.append("  END")

    if overlap_layers:
        layer_note = [f"# The technology LEF defines the overlap layer {overlap_layer}."]
    else:
        with open(args.tech_output, "w") as handle:
            handle.write(f"# generated by {GENERATOR} from {args.tech}, with an overlap layer added\n")
            handle.write(technology_with_overlap(args.tech))
        layer_note = [
            f"# {os.path.basename(args.tech)} defines no layer of TYPE OVERLAP (its definition is commented out),",
            "# and LEF 5.8 lets an OBS name only a defined layer. The outline is given as a POLYGON on LAYER OVERLAP,",
            f"# which {os.path.basename(args.tech_output)} adds to a copy of that technology LEF. A reader on the stock",
            "# technology LEF drops the OVERLAP shapes and keeps the routing obstructions, which leave the notch",
            "# open on their own.",
        ]
    spacings = sorted({(pin["layer"], pin["spacing"]) for pin in source_pins})
    header = [
        f"# generated by {GENERATOR} from {args.abstract} and the DIEAREA of {args.layout}",
        "# Every OBS rectangle is clipped to the die polygon, so the notch is free on every layer.",
        *layer_note,
        "# On its own layer each notch pin is cut out of the OBS with its stub to the notch edge, widened on",
        "# both sides by the spacing that the technology asks between a wire and "
        + ("an obstruction." if technology["min_spacing_obs"] else "wide metal, because USEMINSPACING OBS is off."),
        "# The spacings are " + ", ".join(f"{layer} {um(value, dbu)} um" for layer, value in spacings) + ".",
    ]
    # the abstract's own header comment goes, and its OBS is replaced
    first = next(index for index, line in enumerate(source.lines) if not line.startswith("#"))
    start, end = source.obs_span
    text = "\n".join(header + source.lines[first:start] + lines + source.lines[end:]) + "\n"
    with open(args.output, "w") as handle:
        handle.write(text)

    # a view that fails its checks is kept aside for inspection, never under its own name
    written = Abstract(args.output, layout["name"])
    failures, pins, by_layer, _ = check_outline(written, layout, outline, technology, overlap_layer)
    report_outline(args.output, failures, pins, by_layer, outline, sys.stdout)
    if failures:
        os.replace(args.output, args.output + ".rejected")
        print(f"{args.output} is kept as {args.output}.rejected")
        return 1
    return 0


def check_abstract(args):
    layout = read_layout(args.layout)
    outline = Outline(layout)
    technology = read_technology(args.tech)
    abstract = Abstract(args.abstract, layout["name"])
    failures, pins, by_layer, outline_shapes = check_outline(abstract, layout, outline, technology, "OVERLAP")
    if args.readback_overlap:
        failures += compare_readback(args.readback_overlap, True, abstract, by_layer, outline_shapes, outline)
    if args.readback_stock:
        failures += compare_readback(args.readback_stock, False, abstract, by_layer, outline_shapes, outline)
    report_outline(args.abstract, failures, pins, by_layer, outline, sys.stdout)
    return 1 if failures else 0


# the router's reading of the abstract against what the file holds
def compare_readback(path, expect_overlap, abstract, by_layer, outline_shapes, outline):
    failures = []
    read = {"obstruction": {}}
    for line in read_text(path).splitlines():
        words = line.split()
        if words[:1] == ["master"]:
            read["master"] = words[1:]
        elif words[:1] == ["pins"]:
            read["pins"] = int(words[1])
        elif words[:1] == ["obstruction"]:
            read["obstruction"][words[1]] = int(words[2])
        else:
            failures.append(f"{path}: cannot read '{line}'")
    if "master" not in read or "pins" not in read:
        return failures + [f"{path}: the router's reading gives no master or pins"]
    _, kind, width, height, dbu = read["master"]
    if int(dbu) != outline.dbu or (int(width), int(height)) != abstract.size or kind != "BLOCK":
        failures.append(f"{path}: the router reads a {kind} of {width} x {height} at {dbu} per um")
    if read["pins"] != len(abstract.pins):
        failures.append(f"{path}: the router reads {read['pins']} pins, the file holds {len(abstract.pins)}")
    expected = {layer: area(rects) for layer, rects in by_layer.items()}
    if expect_overlap:
        expected["OVERLAP"] = area(outline_shapes)
    for layer in sorted(set(expected) | set(read["obstruction"])):
        if expected.get(layer) != read["obstruction"].get(layer):
            failures.append(f"{path}: OBS on {layer} covers {read['obstruction'].get(layer, 0)} dbu2 as read, "
                            f"{expected.get(layer, 0)} in the file")
    if not failures:
        print(f"{path}: the router reads {read['pins']} pins and the OBS of {len(read['obstruction'])} layers"
              + (" with the outline" if expect_overlap else ", the OVERLAP shapes left out"))
    return failures


# liberty: groups, simple and complex attributes
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = read_text(path)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if not token.startswith("/*") and token != "\\\n"]
    position = 0
    root = Group("file", [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise ViewError(f"{path}: unbalanced braces")
            position += 1
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else None
        if following == ":":
            value = tokens[position + 2]
            stack[-1].attributes[name] = value.strip('"')
            position += 3
            if position < len(tokens) and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = tokens.index(")", position)
            values = [item.strip('"') for item in tokens[position + 2:end] if item != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                group = Group(name, values)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].complex[name] = values
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        else:
            raise ViewError(f"{path}: cannot read the Liberty near '{' '.join(tokens[position:position + 6])}'")
    if len(stack) != 1:
        raise ViewError(f"{path}: unbalanced braces")
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ViewError(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def axis(values):
    return [float(value) for text in values for value in text.split(",") if value.strip()]


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    index = max(0, min(len(points) - 2, next((i - 1 for i, point in enumerate(points) if point > at), len(points) - 2)))
    low, high = points[index], points[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (at - low) / (high - low)


# a table's value at the given variables, read between its points
def table_value(table, templates, point):
    template = templates.get(table.names[0]) if table.names else None
    rows = [axis([row]) for row in table.complex.get("values", [])]
    if not rows:
        raise ViewError(f"table {table.kind} has no values")
    if template is None or table.names[0] == "scalar":
        return rows[0][0]
    variables = [template.attributes.get(f"variable_{index}") for index in (1, 2)]
    indices = [axis(table.complex.get(f"index_{index}", template.complex.get(f"index_{index}", [])))
               for index in (1, 2)]
    if any(variable is not None and variable not in point for variable in variables):
        raise ViewError(f"table {table.kind} on {template.names[0]} varies with {variables}, not {sorted(point)}")
    if variables[1] is None:
        return interpolate(indices[0], rows[0], point[variables[0]])
    across = [interpolate(indices[0], list(column), point[variables[0]]) for column in zip(*rows)]
    return interpolate(indices[1], across, point[variables[1]])


def liberty_pins(cell):
    for pin in cell.children("pin"):
        yield pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            if "direction" not in pin.attributes:
                pin.attributes["direction"] = bus.attributes.get("direction")
            yield pin


# resolved constraints: periods, uncertainties, clock transition limits, port budgets and loads
def read_constraints(path):
    constraints = {"clocks": {}, "input": {}, "output": {}, "load": {}}
    text = read_text(path).replace("\\\n", " ")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        command = words[0]
        if command == "create_clock":
            match = re.fullmatch(r"create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            constraints["clocks"][match.group(1)] = {"period": float(match.group(2)), "port": match.group(3)}
        elif command == "set_clock_uncertainty" and words[1] == "-setup":
            constraints["clocks"][words[3]]["uncertainty"] = float(words[2])
        elif command == "set_max_transition" and words[1] == "-clock_path":
            clock = re.search(r"\[get_clocks \{(\S+)\}\]", line).group(1)
            constraints["clocks"][clock]["transition"] = float(words[2])
        elif command in ("set_input_delay", "set_output_delay"):
            match = re.fullmatch(r"set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\](?: -(max|min))? "
                                 r"-add_delay \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            direction, value, clock, bound, port = match.groups()
            if bound != "min":
                if port in constraints[direction]:
                    raise ViewError(f"{path}:{number}: {port} has a second max {direction} delay")
                constraints[direction][port] = (clock, float(value))
        elif command == "set_load":
            match = re.fullmatch(r"set_load -pin_load (\S+) \[get_ports \{(\S+)\}\]", line.strip())
            if not match:
                raise ViewError(f"{path}:{number}: cannot read '{line.strip()}'")
            constraints["load"][match.group(2)] = float(match.group(1))
    for name, clock in constraints["clocks"].items():
        if "uncertainty" not in clock or "transition" not in clock:
            raise ViewError(f"{path}: clock {name} has no setup uncertainty or clock path transition limit")
    return constraints


GROUP_TITLES = {"fabric": "Fabric", "cache": "Last-level cache", "link": "Link layer", "ahb": "AHB-Lite"}


def port_timing(liberty_path, constraints, groups, design):
    library = read_liberty(liberty_path)
    if library.attributes.get("time_unit") != "1ps" or library.complex.get("capacitive_load_unit") != ["1", "fF"]:
        raise ViewError(f"{liberty_path}: time unit {library.attributes.get('time_unit')} and capacitance unit "
                        f"{library.complex.get('capacitive_load_unit')}, 1ps and 1fF expected")
    templates = {group.names[0]: group for group in library.children("lu_table_template")}
    cells = [cell for cell in library.children("cell") if cell.names == [design]]
    if len(cells) != 1:
        raise ViewError(f"{liberty_path}: no cell {design}")
    pins = {pin.names[0]: pin for pin in liberty_pins(cells[0])}
    clock_ports = {clock["port"]: name for name, clock in constraints["clocks"].items()}

    # clock insertion: midway between the view's min and max clock tree path at the clock transition limit
    insertion = {}
    for port, name in clock_ports.items():
        pin = pins.get(port)
        if pin is None:
            raise ViewError(f"{liberty_path}: no clock pin {port}")
        transition = constraints["clocks"][name]["transition"]
        paths = {}
        for arc in pin.children("timing"):
            kind = arc.attributes.get("timing_type")
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                paths[kind] = table_value(arc.children("cell_rise")[0], templates,
                                          {"input_net_transition": transition})
        if len(paths) != 2:
            raise ViewError(f"{liberty_path}: clock pin {port} has no min and max clock tree path")
        insertion[name] = (paths["min_clock_tree_path"] + paths["max_clock_tree_path"]) / 2

    failures = []
    rows = []
    for group, direction in dict.fromkeys((entry[0], entry[1]) for entry in groups):
        ports = [entry[2:] for entry in groups if entry[:2] == (group, direction)]
        worst = None
        untimed = 0
        for port, unused, slew in ports:
            budget = constraints[direction].get(port)
            if budget is None:
                failures.append(f"{group} {direction} {port} has no budget in the constraints")
                continue
            clock_name, delay = budget
            clock = constraints["clocks"][clock_name]
            pin = pins.get(port)
            if pin is None:
                failures.append(f"{group} {direction} {port} is not in {liberty_path}")
                continue
            wanted = ("setup_rising",) if direction == "input" else ("rising_edge",)
            tables = ("rise_constraint", "fall_constraint") if direction == "input" else ("cell_rise", "cell_fall")
            if direction == "input":
                point = {"related_pin_transition": clock["transition"], "constrained_pin_transition": slew}
            else:
                load = constraints["load"].get(port)
                if load is None:
                    failures.append(f"{group} output {port} has no load in the constraints")
                    continue
                point = {"input_net_transition": clock["transition"], "total_output_net_capacitance": load}
            figures = []
            for arc in pin.children("timing"):
                if arc.attributes.get("timing_type") not in wanted:
                    continue
                if arc.attributes.get("related_pin") != clock["port"]:
                    failures.append(f"{group} {direction} {port} is timed to {arc.attributes.get('related_pin')}, "
                                    f"its budget to {clock_name}")
                    continue
                figures += [table_value(table, templates, point) for name in tables for table in arc.children(name)]
            if not figures and unused:
                untimed += 1
                continue
            if not figures:
                failures.append(f"{group} {direction} {port} has no {wanted[0]} arc to {clock['port']} "
                                f"in {liberty_path}")
                continue
            figure = max(figures)
            if direction == "input":
                used = delay + insertion[clock_name] + figure
            else:
                used = delay + figure - insertion[clock_name]
            margin = clock["period"] - clock["uncertainty"] - used
            if margin < 0:
                failures.append(f"{group} {direction} {port}: budget {delay:.0f} ps and "
                                f"{'setup' if direction == 'input' else 'clock to output'} {figure:.1f} ps "
                                f"against {clock_name} leave {margin:.1f} ps")
            if worst is None or margin < worst["margin"]:
                worst = {"port": port, "figure": figure, "margin": margin, "budget": delay, "clock": clock_name}
        rows.append({"group": group, "direction": direction, "ports": len(ports), "untimed": untimed,
                     "worst": worst})
    return rows, insertion, failures


def macro_estimates(args):
    macros = []
    hardened = {os.path.splitext(name)[0] for name in os.listdir(os.path.dirname(args.design) or ".")
                if name.endswith(".json")}
    for path in [args.design] + [os.path.join(os.path.dirname(args.design), f"{name}.json")
                                 for name in json.loads(read_text(args.design))["macros"] if name in hardened]:
        for name in json.loads(read_text(path))["macros"]:
            if name not in hardened and name not in macros:
                macros.append(name)
    views = {}
    for name in macros:
        files = sorted(file for file in os.listdir(args.macro_libs)
                       if re.fullmatch(re.escape(name) + r"(_.*)?\.lib(\.gz)?", file))
        conditions = []
        for file in files:
            conditions += re.findall(r"operating_conditions\s*\(\s*\"?([^\s\")]+)",
                                     read_text(os.path.join(args.macro_libs, file)))
        views[name] = (files, conditions)
    powers = {}
    for path in args.limits:
        with open(path, "rb") as handle:
            powers.update(tomllib.load(handle).get("power", {}).get("macro_mw", {}))

    # layout masters in the merged gds
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(args.gds)
    empty = {}
    for cell in layout.each_cell():
        master = next((name for name in macros if cell.name == name or cell.name.endswith("_" + name)), None)
        if master is not None:
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            empty.setdefault(master, []).append((cell.name, shapes, cell.child_cells()))
    return macros, views, powers, empty


def write_timing(args):
    constraints = read_constraints(args.constraints)
    groups = []
    for number, line in enumerate(read_text(args.groups).splitlines(), 1):
        words = line.split()
        if len(words) != 5 or words[1] not in ("input", "output"):
            raise ViewError(f"{args.groups}:{number}: cannot read '{line}'")
        try:
            slew = float(words[4])
        except ValueError:
            raise ViewError(f"{args.groups}:{number}: cannot read '{line}'")
        groups.append((words[0], words[1], words[2], words[3] == "INF", slew))
    if not groups:
        raise ViewError(f"{args.groups}: no port groups")
    rows, insertion, failures = port_timing(args.liberty, constraints, groups, args.design_name)
    macros, views, powers, empty = macro_estimates(args)
    library_power = len(re.findall(r"\b(internal_power|leakage_power)\s*\(", read_text(args.liberty)))

    lines = [f".. generated by {GENERATOR} from {args.liberty} and {args.constraints}", "",
             "Port timing of the unit's views", "===============================", "",
             f"The unit's Liberty view at the slow corner ({os.path.basename(args.liberty)}) is held to the port "
             "budgets of its functional constraints. An input fits when its budget, the view's clock insertion "
             "and its setup constraint fit in the clock period less the setup uncertainty. An output fits when "
             "its budget and its clock-to-output delay, less the clock insertion, fit in the same time. The "
             "budgets are given against the mean clock arrival at the port registers, so the view's clock "
             "insertion stands for that arrival, taken midway between its minimum and maximum clock tree path.", "",
             "Each table is read at the clock transition limit of the constraints. A setup constraint is read at "
             "the data transition that the driving cell of the constraints gives at the port, and a "
             "clock-to-output delay at the output load of the constraints. The worst rise or fall arc of a port "
             "counts. A port that the view does not time must have no timed path in the unit, as an unused input "
             "or a constant output has.", ""]
    clock_rows = [[name, f"{clock['period']:.0f}", f"{clock['uncertainty']:.0f}", f"{clock['transition']:.0f}",
                   f"{insertion[name]:.1f}"] for name, clock in constraints["clocks"].items()]
    lines += table(["Clock", "Period (ps)", "Setup uncertainty (ps)", "Clock transition (ps)",
                    "Clock insertion (ps)"], clock_rows)
    body = []
    for row in rows:
        worst = row["worst"]
        title = [GROUP_TITLES.get(row["group"], row["group"]), row["direction"], str(row["ports"]),
                 str(row["untimed"])]
        if worst is None:
            body.append(title + ["", "", "", "", ""])
            continue
        body.append(title + [worst["clock"], f"{worst['budget']:.0f}", f"``{worst['port']}``",
                             f"{worst['figure']:.1f}", f"{worst['margin']:.1f}"])
    lines += table(["Group", "Direction", "Ports", "Not timed", "Clock", "Budget (ps)", "Worst port",
                    "Setup or clock to output (ps)", "Margin (ps)"], body)
    lines += ["Hold against the minimum budgets and the scan ports, which are timed only in the shift mode, are "
              "not checked here.", ""]
    if failures:
        lines += ["The following ports do not fit:", ""] + [f"- {failure}" for failure in failures] + [""]

    lines += ["Estimates", "---------", "",
              "The views rest on estimates where the SRAM macros enter them.", ""]
    estimate_rows = []
    for name in macros:
        files, conditions = views[name]
        timing = (f"one Liberty view ({', '.join(sorted(set(conditions)))}) at every corner" if len(files) == 1
                  else f"{len(files)} Liberty views")
        power = f"{powers[name]:g}" if name in powers else "none given"
        cells = empty.get(name, [])
        layout = ("empty cell" if cells and all(shapes == 0 and children == 0 for _, shapes, children in cells)
                  else f"{len(cells)} cells, {sum(shapes for _, shapes, _ in cells)} shapes")
        estimate_rows.append([f"``{name}``", timing, power, layout])
    lines += table(["Macro", "Timing", "Power (mW)", "GDS"], estimate_rows)
    lines += ["The timing views of the unit and of its slice are therefore estimates wherever a path enters or "
              "leaves a macro, since the macros have only a typical view, which the constraints derate. "
              + ("The unit's Liberty views carry no power. " if library_power == 0 else "")
              + "The drop figures rest on the specification's macro powers in the table. The GDS holds each SRAM "
              "master as an empty cell, so the chip's GDS must take the macros' own layout in their place.", ""]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))

    for row in rows:
        worst = row["worst"]
        if worst:
            print(f"{row['group']} {row['direction']}: {row['ports']} ports, {row['untimed']} not timed, "
                  f"worst {worst['port']} {worst['margin']:.1f} ps")
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    outline = commands.add_parser("outline")
    outline.add_argument("--abstract", required=True)
    outline.add_argument("--layout", required=True)
    outline.add_argument("--tech", required=True)
    outline.add_argument("--output", required=True)
    outline.add_argument("--tech-output", required=True)
    check = commands.add_parser("check")
    check.add_argument("--abstract", required=True)
    check.add_argument("--layout", required=True)
    check.add_argument("--tech", required=True)
    check.add_argument("--readback-overlap")
    check.add_argument("--readback-stock")
    timing = commands.add_parser("timing")
    timing.add_argument("--liberty", required=True)
    timing.add_argument("--constraints", required=True)
    timing.add_argument("--groups", required=True)
    timing.add_argument("--design", required=True)
    timing.add_argument("--design-name", required=True)
    timing.add_argument("--macro-libs", required=True)
    timing.add_argument("--limits", nargs="+", required=True)
    timing.add_argument("--gds", required=True)
    timing.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        if args.command == "outline":
            return write_outline(args)
        if args.command == "check":
            return check_abstract(args)
        return write_timing(args)
    except (ViewError, OSError, KeyError, ValueError, IndexError, ImportError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
