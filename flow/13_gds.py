# ----------------------------------------------------------------------
# 13_gds.py
# Final GDS from the routed DEF and the kit's cells
# ----------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

results = os.environ["RESULTS"]
platform = os.environ["PLATFORM_DIR"]
lefs = [os.environ["TECH_LEF"]] + os.environ["CELL_LEFS"].split() \
    + os.environ["LAYOUT_EXTRA_LEFS"].split() + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["GDS_FILES"].split()
allow_empty = re.compile(os.environ["GDS_ALLOW_EMPTY"])
top_name = os.environ["DESIGN_TOP"]


def fail(message):
    print(f"flow: FAIL gds: {message}")
    sys.exit(1)


# ======================================================================
# Routed DEF
# ======================================================================

# The layer map is the platform's. Its LEF paths would count from the
# DEF's folder, so every LEF is named here by its full path.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = db.Layout()
layout.read(os.path.join(results, "final.def"), options)
top = layout.cell(top_name)
if top is None:
    fail(f"no top cell {top_name} in the DEF")

# ======================================================================
# Cells
# ======================================================================

# The cells' LEF views give way to the kit's layouts. Macros with no
# layout of their own stay empty and are matched by GDS_ALLOW_EMPTY. Via
# cells of the DEF keep their shapes.
kit_cells = set()
for path in cell_gds:
    library = db.Layout()
    library.read(path)
    kit_cells |= {cell.name for cell in library.each_cell()}
macros = set()
for path in os.environ["MACRO_LEFS"].split():
    with open(path) as lef:
        macros |= set(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

names = set()
for cell in layout.each_cell():
    if cell.name in kit_cells or cell.name in macros:
        cell.clear_shapes()
        cell.clear_insts()
        names.add(cell.name)

for path in cell_gds:
    layout.read(path)

empty = sorted(name for name in names if layout.cell(name).bbox().empty())
missing = [name for name in empty if not allow_empty.match(name)]
if missing:
    fail(f"{len(missing)} cells have no layout: {', '.join(missing[:10])}")
print(f"flow: gds: {len(names)} cells from the kit, empty as allowed: {', '.join(empty) or 'none'}")

# ======================================================================
# Pins
# ======================================================================

# The block pins come on the layer map's pin datatype alone; the deck reads
# drawn metal, so each pin shape is copied onto its layer's drawn datatype.
pin_datatype = int(os.environ["GDS_PIN_DATATYPE"])
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype != pin_datatype:
        continue
    drawn = layout.layer(info.layer, 0)
    for shape in top.shapes(index).each():
        if not shape.is_text():
            top.shapes(drawn).insert(shape)
            copied += 1
print(f"flow: gds: {copied} pin shapes copied to drawn metal")

# ======================================================================
# Write
# ======================================================================

if abs(layout.dbu - 0.00025) > 1e-9:
    fail(f"unit {layout.dbu} um is not the kit's 0.00025 um")
top.write(os.path.join(results, "final.gds"))
print(f"flow: gds: wrote {os.path.join(results, 'final.gds')}")
