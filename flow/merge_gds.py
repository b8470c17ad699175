# Routed DEF to GDS: the platform's layer map, the kit's cell layouts merged in place of the LEF views
import sys

import klayout.db as db

platform = globals()["platform"]
tech = db.Technology()
tech.load(platform + "/KLayout/asap7.lyt")
options = tech.load_layout_options
# The LEF paths in the platform's technology count from the DEF's folder, so they are given in full here
options.lefdef_config.lef_files = [platform + "/lef/asap7_tech_1x_201209.lef"] + [
    "%s/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % (platform, vt) for vt in ("R", "L", "SL")
] + [platform + "/lef/fakeram_256x128.lef"]

layout = db.Layout()
layout.read(globals()["layout_def"], options)
top = layout.top_cell()

# cell views from LEF give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for vt in ("R", "L", "SL"):
    layout.read("%s/gds/asap7sc7p5t_28_%s_220121a.gds" % (platform, vt))

# The SRAM has no layout in the kit and stays a black box; any other empty cell is an error
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "fakeram_256x128")
orphans = sorted(cell.name for cell in layout.each_cell() if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index())
for cell in [layout.cell(name) for name in orphans]:
    cell.delete()

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
result.write(globals()["out"])
print("cells %d, top %s, kit cells not used %d" % (result.cells(), top.name, len(orphans)))
if empty:
    print("cells without a layout: " + " ".join(empty))
    sys.exit(1)
