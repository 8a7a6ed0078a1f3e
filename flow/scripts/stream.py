import os
import re
import sys
import pya

build = os.environ["BUILD"]
design = os.environ["DESIGN"]
platform = os.environ["PLATFORM"]
kit = os.environ["KIT"]

# the platform's technology gives the reader settings, and its LEF paths would count from the DEF's folder,
# where a missing LEF costs the vias with a warning only. The LEFs and the layer map are named in full here.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.environ["TECH_LEF"], os.environ["CELL_LEF"]] + os.environ["SRAM_LEFS"].split()
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.path.join(build, "6_close.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"the DEF holds no cell {design}")

# the LEF views of the cells make way for the kit's layouts; the vias stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
masters = {cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index()}
for gds in [os.path.join(kit, "sg13g2_stdcell/gds/sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram/gds", os.path.basename(lef).replace(".lef", ".gds"))
    for lef in os.environ["SRAM_LEFS"].split()
]:
    layout.read(gds)

# only the design's own tree goes out
stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(design).copy_tree(top)

# the SRAM layouts hold some empty placeholder cells, which the kit ships that way
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
empty = [cell.name for cell in stream.each_cell() if cell.is_empty() and not placeholders.match(cell.name)]
if empty:
    sys.exit(f"no layout for {', '.join(sorted(empty))}")
missing = sorted(name for name in masters if not name.startswith("VIA_") and stream.cell(name) is None)
if missing:
    sys.exit(f"cells lost on the way: {', '.join(missing)}")
vias = sum(1 for cell in stream.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    sys.exit("the stream holds no via")

stream.write(os.path.join(build, "6_close.gds"))
print(f"{sum(1 for _ in stream.each_cell())} cells, {vias} via cells, written to 6_close.gds")
