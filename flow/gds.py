# KLayout script: the routed DEF with the cells' own layouts, as one GDS.
# Run with klayout -zz -r flow/gds.py -rd def_file=.. -rd lefs=".." -rd gds=".." \
#   -rd allow_empty=REGEX -rd layers=TECH.lyt -rd out=OUT.gds

import re
import sys

import pya

technology = pya.Technology()
technology.load(layers)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# cells drawn in the GDS files replace their LEF abstracts
drawn = set()
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds.split():
    names = pya.Layout()
    names.read(path)
    drawn.update(cell.name for cell in names.each_cell())
    layout.read(path, merge)

# only the LEF's macros need a drawn layout; the reader draws the vias itself
macros = set()
for path in lefs.split():
    with open(path) as lef:
        macros.update(line.split()[1] for line in lef if line.startswith("MACRO "))

missing = []
for cell in top.each_child_cell():
    name = layout.cell_name(cell)
    if name in drawn or name not in macros:
        continue
    if allow_empty and re.fullmatch(allow_empty, name):
        layout.cell(cell).clear()
    else:
        missing.append(name)
if missing:
    print(f"gds: no layout for {', '.join(sorted(missing)[:10])}")
    sys.exit(1)

# Pins are drawn on their metal too, so that the next level's wires that end
# on a pin meet drawn metal.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251:
        drawing = layout.layer(info.layer, 0)
        top.shapes(drawing).insert(top.shapes(index))

save = pya.SaveLayoutOptions()
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"gds: {top.name} written to {out} with {len(drawn)} drawn cells")
