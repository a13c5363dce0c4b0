import os
import re
import sys

import pya

top = os.environ["TOP"]
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "$^")

# DEF with the kit's layer map
# The technology file names its LEF by a path that counts from the DEF's folder, so the LEF files are
# given here whole.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH"])
options = technology.load_layout_options
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(os.environ["DEF_FILE"], options)

# The cells that the DEF brought are empty frames from LEF. They are cleared, vias aside, so that the
# kit's GDS fills them.
top_index = layout.cell(top).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# A partition's GDS, which has its block as its one top cell, brings the kit's cells again. Read over
# them it would add every shape a second time, so the block's frame is taken out and put back after a
# read that renames every cell whose name stands. A renamed cell drawn as the standing one, as the
# kit's cells are, is merged back into it. Grid vias that two levels gave one name and drew apart
# stay apart.
def drawing(cell):
    shapes = sorted((layout.get_info(index).to_s(), str(shape)) for index in layout.layer_indexes() for shape in cell.shapes(index).each())
    instances = sorted((layout.cell(instance.cell_index).name.split("$")[0], str(instance.cplx_trans)) for instance in cell.each_inst())
    return shapes, instances


for gds in os.environ["GDS_FILES"].split():
    probe = pya.Layout()
    probe.read(gds)
    blocks = [cell.name for cell in probe.top_cells()]
    if len(blocks) != 1 or blocks[0] == top or not layout.has_cell(blocks[0]):
        layout.read(gds)
        continue
    frame = layout.cell(blocks[0])
    placements = [(parent.parent_cell_index(), parent.child_inst().cplx_trans) for parent in frame.each_parent_inst()]
    layout.delete_cell(frame.cell_index())
    standing = {cell.name for cell in layout.each_cell()}
    rename = pya.LoadLayoutOptions()
    rename.cell_conflict_resolution = pya.LoadLayoutOptions.RenameCell
    layout.read(gds, rename)
    merged_cells = 0
    for cell in list(layout.each_cell()):
        name = cell.name.split("$")[0]
        if cell.name == name or name not in standing:
            continue
        kept = layout.cell(name)
        if drawing(kept) != drawing(cell):
            continue
        for parent in list(cell.each_parent_inst()):
            instance = parent.child_inst()
            instance.cell_index = kept.cell_index()
        layout.delete_cell(cell.cell_index())
        merged_cells += 1
    block = layout.cell(blocks[0]).cell_index()
    for parent, transform in placements:
        layout.cell(parent).insert(pya.CellInstArray(block, transform))
    print(f"gds: {blocks[0]} from {gds}, {len(placements)} placements, {merged_cells} cells drawn as the standing ones")

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

errors = 0
for cell in merged.each_cell():
    if cell.is_empty():
        if allow_empty.match(cell.name):
            print(f"gds: {cell.name} has no layout in the kit and stays an empty cell")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"gds: ERROR {cell.name} is not placed under {top}")
        errors += 1
if errors:
    sys.exit(1)

# Without timestamps the same layout gives the same file, which sign-off of the level above compares.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(os.environ["GDS_OUT"], save)
print(f"gds: wrote {os.environ['GDS_OUT']}, {merged.cells()} cells")
