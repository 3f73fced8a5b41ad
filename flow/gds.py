# ============================================================================
# gds.py : routed DEF streamed with the cell and macro layouts
# ============================================================================
# klayout -zz -r flow/gds.py -rd def_file=D -rd out=G -rd lefs='L..' -rd gds='G..' -rd tech=T
import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(tech), "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = lefs.split()

# Macros come from their own layouts, cells from the kit's library.
macro_layouts = []
for name in gds.split():
    layout = pya.Layout()
    layout.read(name)
    macro_layouts.append(layout)
config.macro_layouts = macro_layouts
# Every macro, the hardened partition too, is taken from its layout by name.
config.macro_resolution_mode = 2

main = pya.Layout()
main.read(def_file, options)

top = main.top_cells()
if len(top) != 1:
    print(f"expected one top cell, found {[cell.name for cell in top]}")
    sys.exit(1)

empty = [cell.name for cell in main.each_cell() if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_1P_BITKIT")]
if empty:
    print(f"cells without layout: {empty[:10]}")
    sys.exit(1)

# Without time stamps the same layout streams to the same bytes.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
main.write(out, save_options)
print(f"wrote {out}: top cell {top[0].name}, {main.cells()} cells")
