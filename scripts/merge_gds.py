import os
import re
import tempfile

import pya


def words(text):
    return text.split() if text else []


# layer map of the platform, with the LEF files named here rather than beside the DEF
technology = pya.Technology()
technology.load(tech)
def_options = technology.load_layout_options
lef_files = [os.path.abspath(path) for path in words(lefs)]
config = def_options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.paths_relative_to_cwd = True
def_options.lefdef_config = config

masters = set()
for path in lef_files:
    with open(path) as lef:
        masters |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))

layout = pya.Layout()
layout.read(layout_def, def_options)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"{layout_def} holds no cell {design}")
used = {layout.cell(index).name for index in top.each_child_cell()} & masters

overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell

# kit cells replace the abstracts that the DEF reader drew from their LEF
kit_names = set()
laid_blocks = set()
for path in words(cells):
    library = pya.Layout()
    library.read(path)
    kit_names |= {cell.name for cell in library.each_cell()}
    layout.read(path, overwrite)

# a hardened block keeps its own via and wiring cells apart from those of this level, whose names can match
for path in words(blocks):
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell()
    if block_top.name not in used:
        raise RuntimeError(f"{design} places no {block_top.name}")
    laid_blocks.add(block_top.name)
    for cell in block.each_cell():
        if cell.cell_index() != block_top.cell_index() and cell.name not in kit_names:
            cell.name = f"{block_top.name}_{cell.name}"
    with tempfile.TemporaryDirectory() as folder:
        copy = os.path.join(folder, "block.gds")
        block.write(copy)
        layout.read(copy, overwrite)

# macros that ship no layout stay empty, so that sign-off takes them by their LEF pins
def is_blank(name):
    return any(re.fullmatch(pattern, name) for pattern in words(blank))


for cell in layout.each_cell():
    if is_blank(cell.name):
        cell.clear()

missing = sorted(name for name in used - kit_names - laid_blocks if not is_blank(name))
if missing:
    raise RuntimeError(f"no layout for {', '.join(missing[:10])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

layout.write(output)
print(f"merge_gds: wrote {output} with {len(used)} masters under {design}")
