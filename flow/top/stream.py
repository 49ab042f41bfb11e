# turriff_rhe GDS: the final DEF read with the kit's layer map and LEFs, the cells', SRAMs' and partition's layouts merged in.
# Run as: klayout -zz -r stream.py -rd input=final.def -rd partition=rhe_channel.gds -rd output=final.gds
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
views_dir = os.environ.get("TOP_PARTITION_VIEWS", "build/rhe_channel/views")
srams = ["RM_IHPSG13_2P_256x32_c2_bm_bist"]
design = "turriff_rhe"
partition_master = "rhe_channel"

# The SRAMs' bit-cell kit has a few cells that are empty by design
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
kit_cell = re.compile(r"^(sg13g2_|RM_IHPSG13_)")

tech = pya.Technology()
tech.load(os.path.join(platform, "sg13g2.lyt"))
options = tech.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.join(platform, "lef", "sg13g2_tech.lef"),
                                   os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
                                   os.path.join(views_dir, partition_master + ".lef")] + \
                                  [os.path.join(sram_dir, "lef", name + ".lef") for name in srams]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(input, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"stream: no cell {design} in the DEF")

# Cells come from their own GDS, so the abstracts that the LEFs gave are cleared first and marked as
# ghosts, which a later read fills whatever the conflict mode.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True

# The partition's own via cells would meet the top's by name, so they get the partition's name in
# front before its layout is merged.
partition = pya.Layout()
partition.read(partition_gds)
if partition.cell(partition_master) is None:
    sys.exit(f"stream: no cell {partition_master} in {partition_gds}")
for cell in partition.each_cell():
    if cell.name != partition_master and not kit_cell.match(cell.name):
        cell.name = f"{partition_master}_{cell.name}"
staged = output + ".partition.gds"
partition.write(staged)

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.SkipNewCell
for name in [staged, os.path.join(platform, "gds", "sg13g2_stdcell.gds")] + \
            [os.path.join(sram_dir, "gds", name + ".gds") for name in srams]:
    layout.read(name, merge)
os.remove(staged)

result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(layout.cell(design))

faults = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        faults += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: cell {cell.name} is not placed in {design}")
        faults += 1
if faults:
    sys.exit(f"stream: {faults} faults, no GDS written")

result.write(output)
print(f"stream: wrote {output}, {sum(1 for _ in result.each_cell())} cells")
