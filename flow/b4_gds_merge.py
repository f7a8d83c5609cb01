# ==============================================================================
# b4_gds_merge.py  Derivative top's DEF, cell layouts and partition to GDS
# ==============================================================================
# Run with the Python that has the klayout module:
#   python flow/b4_gds_merge.py DEF GDS TOP BLOCK_LEF BLOCK_GDS

import glob
import os
import sys
import tempfile

import klayout.db as db

def_file, gds_file, top_name, block_lef, block_gds = sys.argv[1:6]
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# ==============================================================================
# DEF with its LEF views
# ==============================================================================
# LEF files are named by absolute path, since the technology file would
# look for them beside the DEF and drop the signal vias.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False
sram_lefs = []
for lef in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_*_bm_bist.lef"))):
    own = os.path.join(platform, "lef", os.path.basename(lef))
    sram_lefs.append(own if os.path.exists(own) else lef)
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + sram_lefs + [os.path.abspath(block_lef)]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)

# ==============================================================================
# Cell layouts in place of the LEF abstracts
# ==============================================================================
# The partition's abstract is set aside under another name, so that its
# own GDS brings the cell in whole.
block_name = "rpn_fft"
abstract = layout.cell(block_name)
if abstract is None:
    sys.exit(f"b4_gds_merge: the DEF places no {block_name}")
abstract.name = block_name + "_abstract"

used = {cell.name for cell in layout.each_cell()}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

layout.read(os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"))
for gds in sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "gds", "RM_IHPSG13_*.gds"))):
    if os.path.splitext(os.path.basename(gds))[0] in used:
        layout.read(gds)

# The partition's GDS holds the kit's cells and the router's vias by the
# same names as the top. A cell whose shapes and placed children equal the
# top's is shared. The SRAM files of the kit give some inner cells one name
# and different layouts (22 cells differ between the 256x48 and the 256x32
# banks), so a cell that differs is kept for the partition under its own
# name, and the partition comes in exactly as its GDS stands. Shapes are
# compared merged and placements without repeats.
def contents(owner, cell):
    shapes = {}
    for index in owner.layer_indexes():
        if cell.shapes(index).is_empty():
            continue
        info = owner.get_info(index)
        shapes[(info.layer, info.datatype)] = db.Region(cell.shapes(index)).merged()
    children = {(owner.cell(child.cell_index).name, str(child.cplx_trans), child.na, child.nb,
                 str(child.a), str(child.b)) for child in cell.each_inst()}
    return shapes, children


def same_cell(first_owner, first, second_owner, second):
    first_shapes, first_children = contents(first_owner, first)
    second_shapes, second_children = contents(second_owner, second)
    if first_children != second_children or set(first_shapes) != set(second_shapes):
        return False
    return all((first_shapes[key] ^ second_shapes[key]).is_empty() for key in first_shapes)


partition = db.Layout()
partition.read(block_gds)
if not partition.has_cell(block_name):
    sys.exit(f"b4_gds_merge: {block_gds} has no cell {block_name}")

# Children before parents, so that a cell whose child is kept apart is
# kept apart too
below = set(partition.cell(block_name).called_cells())
kept_apart = set()
shared = 0
for index in partition.each_cell_bottom_up():
    if index not in below:
        continue
    cell = partition.cell(index)
    if not layout.has_cell(cell.name):
        continue
    mine = layout.cell(cell.name)
    children = {partition.cell(child).name for child in cell.each_child_cell()}
    if children & kept_apart or not same_cell(layout, mine, partition, cell):
        kept_apart.add(cell.name)
    else:
        shared += 1
for name in kept_apart:
    partition.rename_cell(partition.cell(name).cell_index(), block_name + "_" + name)

skip = db.LoadLayoutOptions()
skip.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
with tempfile.TemporaryDirectory() as folder:
    renamed = os.path.join(folder, block_name + ".gds")
    partition.write(renamed)
    layout.read(renamed, skip)
block = layout.cell(block_name)
if block is None or block.is_empty():
    sys.exit(f"b4_gds_merge: {block_name} came in empty from {block_gds}")

placed = 0
for instance in list(top.each_inst()):
    if instance.cell_index == abstract.cell_index():
        instance.cell_index = block.cell_index()
        placed += 1
if placed != 1:
    sys.exit(f"b4_gds_merge: {placed} instances of {block_name}, not one")
layout.delete_cell(abstract.cell_index())

# Only the design's own tree goes out
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top_name)
result_top.copy_tree(top)

# Every cell that the design places must have come with a layout; some of
# the SRAMs' own inner cells are empty by design and are not judged.
children = [result.cell(index) for index in result_top.each_child_cell()]
empty = [cell.name for cell in children if cell.is_empty()]
if empty:
    sys.exit(f"b4_gds_merge: cells without a layout: {' '.join(sorted(empty))}")

result.write(gds_file)
print(f"b4_gds_merge: {gds_file}, {sum(1 for _ in result.each_cell())} cells, {block_name} from {block_gds}, "
      f"{shared} cells of it shared with the top, {len(kept_apart)} kept apart")
