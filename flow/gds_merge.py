# ==============================================================================
# gds_merge.py  Final DEF and the kit's cell layouts to one GDS
# ==============================================================================
# Run with the Python that has the klayout module:
#   python flow/gds_merge.py DEF GDS TOP

import glob
import os
import sys

import klayout.db as db

def_file, gds_file, top_name = sys.argv[1:4]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# ==============================================================================
# DEF with its LEF views
# ==============================================================================
# The LEF files are named by absolute path: the technology file would look
# for them beside the DEF and, not finding them, drop the signal vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
# The layout was made with the OpenROAD platform's LEF views, and with the
# kit's for an SRAM that the platform lacks.
sram_lefs = []
for lef in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_bm_bist.lef"))):
    own = os.path.join(platform, "lef", os.path.basename(lef))
    sram_lefs.append(own if os.path.exists(own) else lef)
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + sram_lefs

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# ==============================================================================
# Cell layouts in place of the LEF abstracts
# ==============================================================================
used = {cell.name for cell in layout.each_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for gds in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_*.gds"))):
    if os.path.splitext(os.path.basename(gds))[0] in used:
        layout.read(gds)

# Only the design's own tree goes out
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Every cell that the design places must have come with a layout; some of
# the SRAMs' own inner cells are empty by design and are not judged.
placed = [result.cell(index) for index in result_top.each_child_cell()]
empty = [cell.name for cell in placed if cell.is_empty()]
if empty:
    sys.exit(f"gds_merge: cells without a layout: {' '.join(sorted(empty))}")

result.write(gds_file)
print(f"gds_merge: {gds_file}, {sum(1 for _ in result.each_cell())} cells")
