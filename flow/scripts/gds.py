import os
import re
import sys

import pya

design = os.environ["DESIGN_NAME"]
folder = os.environ["LEVEL_DIR"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ.get("ADDITIONAL_LEFS", "").split()
streams = os.environ["GDS_FILES"].split() + os.environ.get("ADDITIONAL_GDS", "").split()
allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY") or "(?!)")

# run-time copy of the platform's technology, with LEF paths that hold wherever the DEF lies
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as source:
    text = source.read()
entries = "".join(f"<lef-files>{os.path.abspath(lef)}</lef-files>" for lef in lefs)
text, count = re.subn(r"<lef-files>.*?</lef-files>", lambda match: entries, text, count=1)
if count != 1:
    sys.exit("gds: the platform's .lyt has no lef-files entry")
technology_file = os.path.join(folder, "klayout.lyt")
with open(technology_file, "w") as target:
    target.write(text)

technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options

# the DEF with the platform's layer map, then each cell's layout from the libraries
layout = pya.Layout()
layout.read(os.path.join(folder, "final.def"), options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: final.def holds no cell {design}")
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams:
    layout.read(stream)

# the top cell and what it places, cells kept as instances
final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(design).copy_tree(top)
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: ERROR: cell {cell.name} has no layout in {' '.join(streams)}")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"gds: ERROR: cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

final.write(os.path.join(folder, "final.gds"))
print(f"gds: {design} with {final.cells()} cells written")
