# GDS merge

import os
import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_out = os.environ["GDS"]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()

# Take the layer map from the kit's technology, with the LEF files named in full, because the
# technology's own paths count from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % flavor) for flavor in ("R", "L", "SL")
] + macro_lefs
config.read_lef_with_def = True

# read the routed design
print("gds: reading %s" % def_file)
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
top_name = top.name

# Replace each cell's outline with its drawn layout, cell by cell.
for flavor in ("R", "L", "SL"):
    cells = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
    print("gds: merging %s" % os.path.basename(cells))
    layout.read(cells)

# drop library cells that the design does not use
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell_rec(cell.cell_index())

# report cells that stay empty
empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()]
print("gds: %d cells without layout: %s" % (len(empty), " ".join(sorted(set(empty))[:12])))

layout.write(gds_out)
print("gds: wrote %s" % gds_out)
