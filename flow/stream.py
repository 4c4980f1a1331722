import os
import re
import sys

import pya

level = os.environ["LEVEL"]
level_dir = os.path.abspath(level_dir)
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_lef = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")

# LIBRARIES
# LEF paths are absolute, since the technology file would look for them beside the DEF.
lefs = [os.path.join(platform, "lef", "sg13g2_tech.lef"), os.path.join(platform, "lef", "sg13g2_stdcell.lef")]
lefs += [os.path.join(sram_lef, macro + ".lef") for macro in os.environ["MACROS"].split()]
lefs += [os.path.abspath(os.path.join(os.environ["VIEWS_DIR"], block + ".lef")) for block in os.environ["BLACK_BOXES"].split()]

technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

# DEF
layout = pya.Layout()
layout.read(os.path.join(level_dir, "final.def"), options)
top = layout.cell(level)
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# CELL LAYOUTS
# A hardened block's GDS holds the standard cells again, so a cell read twice is replaced, not doubled.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files.split():
    print(f"reading {path}")
    layout.read(path, merge)

# Only the top's tree goes out. The SRAMs' empty bit-cell placeholders are expected.
output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(level).copy_tree(layout.cell(level))
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in output.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != level and cell.parent_cells() == 0:
        print(f"ERROR cell {cell.name} is not placed")
        errors += 1

# No time stamps, so that a rebuild from the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
output.write(os.path.join(level_dir, "final.gds"), save)
print(f"STREAM {level}: {output.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
