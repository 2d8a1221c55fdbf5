import glob
import os

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]

# the platform's layer map, with every LEF named by its full path so that vias survive
tech = db.Technology()
tech.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += os.environ["MACRO_LEFS"].split()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(os.environ["DEF"], options)
top = layout.cell(design)

# the LEF outlines of the cells give way to the kit's layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
    layout.read(gds)

# hardened blocks bring their own GDS, whose standard cells are the same as the kit's
for gds in os.environ.get("MACRO_GDS", "").split():
    layout.read(gds)

output = db.Layout()
output.dbu = layout.dbu
output.create_cell(design).copy_tree(top)
empty = [cell.name for cell in output.each_cell() if cell.is_empty()]
print("cells without layout: " + (" ".join(sorted(empty)) if empty else "none"))
for name in empty:
    if not name.startswith("fakeram"):
        raise SystemExit("no layout for cell " + name)
output.write(os.environ["GDS"])
