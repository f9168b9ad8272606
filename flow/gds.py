# GDS merge of a level

import glob
import os
import sys

import klayout.db as db

# Inputs from the command line
level = globals()["level"]
def_file = os.path.abspath(globals()["def"])
gds_file = os.path.abspath(globals()["gds"])
platform = os.path.abspath(globals()["platform"])

# Hardened blocks as name, abstract and stream, from the caller
blocks = [entry.split(",") for entry in globals().get("blocks", "").split()]

# Macros that ship without a layout stay empty cells, which sign-off reads as black boxes
black_boxes = ["fakeram_256x128"]

# Take the platform's layer map and DEF options
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Name every LEF and cell layout by full path
# The technology file gives its LEF relative to the DEF's folder, which would drop the vias of a
# DEF read from anywhere else, so the list is replaced.
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [
    os.path.join(platform, "lef", name + ".lef") for name in black_boxes] + [
    os.path.abspath(lef) for name, lef, stream in blocks]
lefdef.macro_layout_files = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_resolution_mode = 0

# Read the DEF with the cells' layouts as instances
layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(level)
if top is None:
    sys.exit(f"flow: {def_file} has no cell {level}")
print(f"flow: read {def_file}, {layout.cells()} cells, database unit {layout.dbu} um")

# Empty the black boxes
# The DEF reader draws their LEF pins and obstructions; sign-off draws their pins itself.
for name in black_boxes:
    cell = layout.cell(name)
    if cell is not None:
        cell.clear_shapes()
        print(f"flow: {name} left empty as a black box")

# Put each block's stream in place of its abstract
# The kit's cells in the block's stream are the same layouts as those read above, so every cell
# of the same name is overwritten, the block's own cell included.
for name, lef, stream in blocks:
    cell = layout.cell(name)
    if cell is None:
        sys.exit(f"flow: {def_file} places no {name}")
    cell.clear()
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    layout.read(os.path.abspath(stream), block_options)
    if layout.cell(name).is_empty():
        sys.exit(f"flow: {stream} has no cell {name}")
    print(f"flow: {name} merged from {stream}")

# Check that every placed cell has a layout
empty = sorted({layout.cell(instance.cell_index).name for instance in top.each_inst()
                if layout.cell(instance.cell_index).is_empty()} - set(black_boxes))
if empty:
    sys.exit(f"flow: no layout for {', '.join(empty)}")

# Write the stream
layout.write(gds_file)
print(f"flow: wrote {gds_file}, {top.child_instances()} instances in {level}")
