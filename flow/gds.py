# dfs layout stream: the routed DEF with the cells' own layouts, written as GDS
#   klayout -zz -r flow/gds.py -rd layout_def=DEF -rd layout_gds=GDS

import glob
import os
import sys

import pya

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))

# The platform's technology, with its layer map; the LEF paths in the .lyt
# count from the folder that the DEF is read in, so they are given in full
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef/asap7_tech_1x_201209.lef")] + sorted(
    glob.glob(os.path.join(platform, "lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    + [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64")]
)
lefdef.read_lef_with_def = False

# Cells from their own GDS, by the LEF's FOREIGN names
cell_layouts = sorted(glob.glob(os.path.join(platform, "gds/asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0

layout = pya.Layout()
layout.read(layout_def, options)
top = layout.top_cell()

# The fakerams ship no layout, so their cells stay empty: black boxes
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
print("cells: %d, instances in the top: %d" % (layout.cells(), top.child_instances()))
print("empty cells: %s" % (", ".join(empty) or "none"))

# A cell library that was not found leaves its cells empty with only a
# warning, as a relative LEF or GDS path does: that must stop the merge
missing = [name for name in empty if not name.startswith("fakeram")]
if missing:
    print("FAIL GDS merge: %d standard cells have no layout, first %s" % (len(missing), ", ".join(missing[:5])))
    sys.exit(1)

layout.write(layout_gds)
print("written %s" % layout_gds)
