# ============================================================================
# gds.py  pvf_sector GDS merge of the routed DEF and cell layouts
# ============================================================================

import os
import re
import sys

import pya

tech_file = os.environ["GDS_TECH"]
def_file = os.environ["GDS_DEF"]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
out_file = os.environ["GDS_OUT"]

# The technology's LEF paths are relative to its own folder, which would
# leave the vias out of the stream with only a warning, so the full list is
# given here.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lef_files]
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# The DEF reader draws each LEF macro from its abstract. Those shapes are
# cleared, so that only the cell layouts stand in the stream.
macro_names = set()
for path in lef_files:
    with open(path) as lef:
        macro_names.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))
for cell in layout.each_cell():
    if cell.name in macro_names:
        cell.clear()

for path in cell_gds_files:
    layout.read(path)

missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.bbox().empty():
        if allow_empty.match(cell.name):
            continue
        missing.append(cell.name)

if missing:
    print("gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# Cells that the DEF brought as empty shells and the GDS defined again would
# stand twice; only the top and the cells it places are kept.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out_file)
print(f"gds: {top.name} written to {out_file} with {layout.cells()} cells")
