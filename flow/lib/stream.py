# GDS of a finished layout
#
# Run in KLayout: klayout -zz -r stream.py -rd design_def=D -rd design_top=T -rd lef_files='...'
#   -rd gds_files='...' -rd layer_map=M -rd gds_out=O

import re
import sys
import pya


def fail(message):
    print("stream: " + message)
    sys.exit(1)


# Read the DEF against the flow's LEF files, with the kit's layer map; cells
# become empty shells that the kit's layouts fill below
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lef_files.split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_cell_outlines = False
layout = pya.Layout()
layout.read(design_def, options)
print("stream: read %s, %d cells" % (design_def, layout.cells()))

# Fill the shells with the kit's cell and memory layouts
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in gds_files.split():
    layout.read(path, merge)
    print("stream: merged " + path)

# Exactly one top cell of the design's name
design = layout.cell(design_top)
if design is None:
    fail("no cell named " + design_top)

# Every cell that the design places has a layout of its own
placed = list(design.each_child_cell())
empty = [layout.cell(index).name for index in placed if layout.cell(index).is_empty()]
if empty:
    fail("%d placed cells have no layout: %s" % (len(empty), " ".join(sorted(empty)[:10])))

# Every instance lies inside the die. A block whose LEF was not found becomes a
# shell of unknown size, which a mirrored placement puts beside its place.
with open(design_def) as text:
    header = text.read(200000)
units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", header).group(1))
corners = [float(v) / units for v in re.search(
    r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header).groups()]
die = pya.DBox(corners[0], corners[1], corners[2], corners[3]).enlarged(0.01, 0.01)
outside = [inst.cell.name for inst in design.each_inst() if not inst.dbbox().inside(die)]
if outside:
    fail("%d instances leave the die: %s" % (len(outside), " ".join(sorted(set(outside))[:10])))

# Write the design's own tree, leaving the kit's unused cells out
save = pya.SaveLayoutOptions()
save.format = "GDS2"

# Write no time stamps, so that the same layout always gives the same bytes
# and a sign-off report keeps covering a level's GDS when it is streamed again
save.gds2_write_timestamps = False
save.clear_cells()
save.add_cell(design.cell_index())
layout.write(gds_out, save)

# Read the GDS back: one top cell, the design
check = pya.Layout()
check.read(gds_out)
tops = [cell.name for cell in check.top_cells()]
if tops != [design_top]:
    fail("%s has the top cells %s" % (gds_out, tops))
box = check.top_cell().dbbox()
print("stream: wrote %s, top cell %s, %d cells, %.2f by %.2f um"
      % (gds_out, design_top, check.cells(), box.width(), box.height()))
