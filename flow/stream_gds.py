# run as: klayout -zz -r flow/stream_gds.py -rd design=NAME -rd def_file=DEF -rd gds_file=GDS
import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
thresholds = ["R", "L", "SL"]
macros = ["fakeram_256x64", "fakeram7_64x256", "fakeram7_256x256", "fakeram7_2048x39"]
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in thresholds]
lef_files += [os.path.join(platform, "lef", f"{macro}.lef") for macro in macros]
cell_gds_files = [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in thresholds]

# The kit ships no layout for the SRAMs, so they stay empty cells and the
# sign-off decks take them as black boxes.
black_boxes = re.compile(r"^fakeram")

# layer map and reader options of the platform, with the LEF files given by
# absolute path, since the technology's own paths count from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: no cell {design} in {def_file}")

# the cells take their layout from the kit's GDS, not from their LEF abstract
masters = set()
for lef in lef_files:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and cell.name in masters:
        cell.clear()
for gds in cell_gds_files:
    layout.read(gds)

# only the design's own tree is kept, with its cells as instances
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(design)
result_top.copy_tree(top)

empty = sorted(cell.name for cell in result.each_cell()
               if cell.cell_index() != result_top.cell_index() and cell.is_empty() and not black_boxes.match(cell.name))
if empty:
    sys.exit(f"gds: cells without layout: {' '.join(empty)}")

result.write(gds_file)
print(f"gds: {gds_file}, {result.cells()} cells")
