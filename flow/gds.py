# ----------------------------------------------------------------------------
# gds.py
# Routed DEF streamed with the cell and macro layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd def_file=DEF -rd gds_file=GDS
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram")
sram_cell = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The technology's LEF list and map file would be taken relative to the
# DEF's folder, so both are given here by full path.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(sram, "lef", sram_cell + ".lef"),
]
config.read_lef_with_def = False

# Cell and macro layouts stand in for their LEF views.
config.macro_layout_files = [
    os.path.join(platform, "gds", "sg13g2_stdcell.gds"),
    os.path.join(sram, "gds", sram_cell + ".gds"),
]

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Every placed cell must have come with a layout. The SRAM's layout holds a
# few empty bit-cell frames of its own.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and cell.is_empty()
         and not cell.name.startswith("VIA") and not allowed_empty.match(cell.name)]
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(set(empty))[:20]), file=sys.stderr)
    sys.exit(1)

layout.write(gds_file)
print("gds: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
