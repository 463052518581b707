#!/usr/bin/env python3

import argparse
import collections
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from lef import ViewError, read_lef, read_text  # noqa: E402
from spares import read_spares  # noqa: E402

GENERATOR = "scripts/handoff/spare_cells.py"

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
NAMES = {matrix: name for name, matrix in ORIENTATIONS.items()}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


def rotate(orientation, x, y):
    xx, xy, yx, yy = ORIENTATIONS[orientation]
    return xx * x + xy * y, yx * x + yy * y


def rotate_rect(orientation, rect):
    x1, y1 = rotate(orientation, rect[0], rect[1])
    x2, y2 = rotate(orientation, rect[2], rect[3])
    return min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


# a cell's orientation seen from the top: the copy's matrix applied after the cell's own
def compose(outer, inner):
    a, b, c, d = ORIENTATIONS[outer]
    e, f, g, h = ORIENTATIONS[inner]
    return NAMES[(a * e + b * g, a * f + b * h, c * e + d * g, c * f + d * h)]


# design name, units, die and placed components of a DEF; nothing after the components is read
def read_def(path):
    if not os.path.isfile(path):
        raise ViewError(f"missing input {path}")
    design = {"path": path, "name": None, "dbu": None, "die": None, "components": {}}
    section = False
    pending = []
    with open(path, encoding="utf-8", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not section:
                if words[0] == "DESIGN":
                    design["name"] = words[1]
                elif words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                elif words[0] == "COMPONENTS":
                    section = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            pending.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            statement = " ".join(pending)
            pending = []
            match = COMPONENT.match(statement)
            if match:
                name, master, _, x, y, orientation = match.groups()
                design["components"][name.replace("\\", "")] = (master, int(x), int(y), orientation)
    if design["name"] is None or design["dbu"] is None or not design["die"] or not design["components"]:
        raise ViewError(f"{path}: no DESIGN, UNITS, DIEAREA or placed COMPONENTS")
    return design


# each listed cell as the layout places it, which must be where the list puts it
def placed_spares(design, spares, spares_path):
    dbu = design["dbu"]
    cells = []
    for name, spare in sorted(spares.items(), key=lambda item: (item[1]["island"], item[0])):
        component = design["components"].get(name)
        if component is None:
            raise ViewError(f"{spares_path}: {name} is not placed in {design['path']}")
        master, x, y, orientation = component
        if master != spare["master"]:
            raise ViewError(f"{spares_path}: {name} is a {master} in {design['path']}, the list gives {spare['master']}")
        if abs(x - spare["x"] * dbu) > 1 or abs(y - spare["y"] * dbu) > 1:
            raise ViewError(f"{spares_path}: {name} is placed at ({x / dbu:.3f}, {y / dbu:.3f}) in {design['path']}, "
                            f"the list gives ({spare['x']:.3f}, {spare['y']:.3f})")
        cells.append({"name": name, "master": master, "x": x, "y": y, "orientation": orientation,
                      "island": spare["island"], "role": spare["role"], "clock": spare["clock"]})
    return cells


# copies of the block, placed as the level's settings plan them
def block_copies(design, block, settings_path):
    planned = {}
    match = re.search(r"^set slice_places \{(.*?)\}", read_text(settings_path), re.M | re.S)
    if not match:
        raise ViewError(f"{settings_path}: no slice_places setting")
    for line in match.group(1).strip().splitlines():
        words = line.split()
        if len(words) != 4 or words[3] not in ORIENTATIONS:
            raise ViewError(f"{settings_path}: cannot read the slice place '{line.strip()}'")
        planned[words[0]] = words[3]
    copies = {name: component for name, component in design["components"].items() if component[0] == block}
    if sorted(copies) != sorted(planned):
        raise ViewError(f"{design['path']} places copies {sorted(copies)} of {block}, {settings_path} plans {sorted(planned)}")
    for name, (_, _, _, orientation) in copies.items():
        if orientation != planned[name]:
            raise ViewError(f"{design['path']} turns {name} {orientation}, {settings_path} plans {planned[name]}")
    return dict(sorted(copies.items()))


# the master's cells in a copy's place and orientation, in the parent's units
def translate(cells, copy, macros, block_size):
    _, copy_x, copy_y, copy_orientation = copy
    width, height = block_size
    frame = rotate_rect(copy_orientation, (0, 0, width, height))
    shift_x, shift_y = copy_x - frame[0], copy_y - frame[1]
    moved = []
    for cell in cells:
        size = macros[cell["master"]].size
        cell_width, cell_height = round(size[0] * 1000), round(size[1] * 1000)
        if cell["orientation"] in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        outline = rotate_rect(copy_orientation, (cell["x"], cell["y"], cell["x"] + cell_width, cell["y"] + cell_height))
        moved.append(dict(cell, x=outline[0] + shift_x, y=outline[1] + shift_y,
                          orientation=compose(copy_orientation, cell["orientation"])))
    return moved


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    return ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
            for row in [header] + rows]


def cell_rows(cells, dbu, prefix=""):
    return [(prefix + cell["name"], cell["master"], f"{cell['x'] / dbu:.3f}", f"{cell['y'] / dbu:.3f}",
             cell["orientation"], cell["island"], cell["role"], cell["clock"]) for cell in cells]


def summary(cells):
    roles = collections.Counter(cell["role"] for cell in cells)
    islands = len({cell["island"] for cell in cells})
    return f"{len(cells)} cells in {islands} islands ({roles['spare']} spares, {roles['tie']} tie cells)"


HEADER = ("instance", "master", "x (um)", "y (um)", "orientation", "island", "role", "clock")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the level")
    parser.add_argument("--spares", required=True, help="spare cell list of the level, from the island placement")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the kit's cells")
    parser.add_argument("--block-def", default="", help="final DEF of the hardened block")
    parser.add_argument("--block-spares", default="", help="spare cell list of the hardened block")
    parser.add_argument("--block-lef", default="", help="abstract of the hardened block")
    parser.add_argument("--settings", default="", help="flow settings of the level, with slice_places")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    design = read_def(args.layout)
    if design["dbu"] != 1000:
        raise ViewError(f"{args.layout}: {design['dbu']} units per um, 1000 expected")
    cells = placed_spares(design, read_spares(args.spares), args.spares)
    for cell in cells:
        if cell["master"] not in macros:
            raise ViewError(f"no LEF view of {cell['master']}")
    sources = [args.layout, args.spares]
    lines = []
    level = design["name"]
    lines.append(f"{level}: {summary(cells)}, at the level's own coordinates")
    lines += table(HEADER, cell_rows(cells, design["dbu"]))
    copies = {}

    if args.block_def:
        for option in ("block_spares", "block_lef", "settings"):
            if not getattr(args, option):
                parser.error(f"--{option.replace('_', '-')} is needed with --block-def")
        block = read_def(args.block_def)
        block_cells = placed_spares(block, read_spares(args.block_spares), args.block_spares)
        die = block["die"]
        xs, ys = [x for x, _ in die], [y for _, y in die]
        if len(die) != 2 or min(xs) != 0 or min(ys) != 0:
            raise ViewError(f"{args.block_def}: the die is no rectangle from the origin")
        abstract = read_lef([args.block_lef]).get(block["name"])
        size = (max(xs), max(ys))
        if abstract is None or (round(abstract.size[0] * 1000), round(abstract.size[1] * 1000)) != size:
            raise ViewError(f"{args.block_lef}: the abstract of {block['name']} does not match the die of {args.block_def}")
        copies = block_copies(design, block["name"], args.settings)
        sources += [args.block_def, args.block_spares, args.settings]
        for name, copy in copies.items():
            moved = translate(block_cells, copy, macros, size)
            lines += ["", f"{name}: copy of {block['name']} at ({copy[1] / 1000:.3f}, {copy[2] / 1000:.3f}) {copy[3]}, "
                      f"{summary(moved)}, at the coordinates of {level}"]
            lines += table(HEADER, cell_rows(moved, design["dbu"], f"{name}/"))
    else:
        lines[0] = (f"{level}: {summary(cells)}, at the coordinates of the {level} master; the list of the parent "
                    f"level gives every copy's")

    text = [f"# generated by {GENERATOR} from {', '.join(sources)}",
            "# Spare cells are kept for metal-only fixes. Every input of an island is tied low by its tie cell and",
            "# every output is open. A spare flop is clocked by the tree of the domain in the clock column.",
            "# x and y give the lower-left corner of the cell's placed outline.",
            ""] + lines
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out + ".new", "w", encoding="utf-8") as handle:
        handle.write("\n".join(text) + "\n")
    os.replace(args.out + ".new", args.out)
    print(f"spare cells: {level}, {summary(cells)}" + (f", and {len(copies)} copies of the block" if copies else "")
          + f", written to {args.out}")


if __name__ == "__main__":
    try:
        main()
    except ViewError as error:
        print(f"spare cells: error: {error}", file=sys.stderr)
        sys.exit(1)
