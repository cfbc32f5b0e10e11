# GDS merge

import os
import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
gds_out = os.environ["GDS"]
macro_lefs = os.environ.get("MACRO_LEFS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()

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
top_name = layout.top_cell().name

# Empty every cell but the top and the vias, so that LEF pins and obstructions never reach the GDS.
for cell in layout.each_cell():
    if cell.name != top_name and not cell.name.startswith("VIA_"):
        cell.clear()

# Fill the standard cells from the kit's drawings.
for flavor in ("R", "L", "SL"):
    cells = os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % flavor)
    print("gds: merging %s" % os.path.basename(cells))
    layout.read(cells)

# Copy each partition's own GDS into its cell. A copy keeps the partition's vias and cells apart
# from the top's, whose generated names can be equal but whose shapes need not be.
for path in block_gds:
    block = pya.Layout()
    block.read(path)
    name = block.top_cell().name
    target = layout.cell(name)
    if target is None:
        raise SystemExit("gds: %s is not used in %s" % (name, def_file))
    target.copy_tree(block.top_cell())
    print("gds: merged partition %s from %s" % (name, path))

# drop library cells that the design does not use
top = layout.cell(top_name)
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        layout.delete_cell_rec(cell.cell_index())

# Report cells that stay empty. The SRAMs have no drawing in the kit.
empty = sorted({cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index()})
print("gds: %d cells without layout: %s" % (len(empty), " ".join(empty[:12])))
unexpected = [name for name in empty if not name.startswith("fakeram")]
if unexpected:
    raise SystemExit("gds: cells without layout besides the SRAMs: %s" % " ".join(unexpected[:12]))

# Write the cells' and the library's dates as zero, so that two streams of one layout are equal byte for byte.
save = pya.SaveLayoutOptions()
save.set_format_from_filename(gds_out)
save.gds2_write_timestamps = False
layout.write(gds_out, save)
print("gds: wrote %s" % gds_out)
