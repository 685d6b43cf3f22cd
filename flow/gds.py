import os
import re
import sys

import pya

design = os.environ["DESIGN"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["PLATFORM_TECH_LEF"], os.environ["PLATFORM_CELL_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["GDS_FILES"].split()

# DEF WITH LEF ABSTRACTS
# Every path is made absolute, because KLayout reads relative LEF and map paths from the
# DEF's folder and then drops the signal vias with a warning only.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [os.path.abspath(lef) for lef in lefs]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# CELL LAYOUTS
# The abstracts are emptied and the kit's layouts read over them. Vias made from the DEF stay.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in cell_gds:
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# The SRAM layouts hold a few empty placeholder cells of their bit kit.
placeholder = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
empty = [cell.name for cell in merged.each_cell()
         if cell.is_empty() and cell.name != design and not placeholder.match(cell.name)]
if empty:
    print("GDS ERROR: cells without layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

# The library and cell dates are written as zero, so that one DEF always gives the same
# bytes and a rebuilt base can be compared with the released one.
writer = pya.SaveLayoutOptions()
writer.format = "GDS2"
writer.gds2_write_timestamps = False
merged.write(out_file, writer)
print("wrote %s with %d cells" % (out_file, merged.cells()))
