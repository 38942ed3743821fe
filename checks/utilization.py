#!/usr/bin/env python3
# ----------------------------------------------------------------------
# utilization.py
# Cells and macros over the core of a DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEFs")
parser.add_argument("--target", type=float, help="starting utilization, e.g. 0.53")
parser.add_argument("--tolerance", type=float, default=0.01)
parser.add_argument("--core", help="frozen core as WIDTHxHEIGHT in um, e.g. 238.14x119.34")
args = parser.parse_args()


def fail(text):
    print(f"utilization: FAIL {text}")
    sys.exit(1)


for path in [args.def_file, *args.lef]:
    if not Path(path).is_file():
        fail(f"cannot read {path}")

# ======================================================================
# Views
# ======================================================================

sizes = {}
sites = {}
for path in args.lef:
    name = None
    site = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
        elif words[0] == "SITE" and name is None:
            site = words[1]
        elif words[0] == "SIZE" and name is not None:
            sizes[name] = (float(words[1]), float(words[3]))
        elif words[0] == "SIZE" and site is not None:
            sites[site] = (float(words[1]), float(words[3]))
        elif words[0] == "END" and len(words) > 1 and words[1] in (name, site):
            name = site = None

# ======================================================================
# Core and components
# ======================================================================

text = Path(args.def_file).read_text()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    fail(f"no UNITS in {args.def_file}")
scale = float(units.group(1))

# The core is the box around the rows; rows stop at the macro halos, so
# the box and not their sum is the core.
rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)
if not rows:
    fail(f"no ROW in {args.def_file}")
boxes = []
for site, x, y, across, up, step_x, step_y in rows:
    if site not in sites:
        fail(f"site {site} not in the LEFs")
    width, height = sites[site]
    x, y = int(x) / scale, int(y) / scale
    x1 = x + (int(across) - 1) * int(step_x) / scale + width
    y1 = y + (int(up) - 1) * int(step_y) / scale + height
    boxes.append((x, y, x1, y1))
core_x0 = min(box[0] for box in boxes)
core_y0 = min(box[1] for box in boxes)
core_x1 = max(box[2] for box in boxes)
core_y1 = max(box[3] for box in boxes)
core = (core_x1 - core_x0) * (core_y1 - core_y0)

section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"no COMPONENTS in {args.def_file}")
cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M):
    if master not in sizes:
        fail(f"master {master} not in the LEFs")
    if PHYSICAL.match(master):
        continue
    width, height = sizes[master]
    if height > 2 * sites[rows[0][0]][1]:
        macro_area += width * height
        macros += 1
    else:
        cell_area += width * height
        cells += 1

# ======================================================================
# Verdict
# ======================================================================

utilization = (cell_area + macro_area) / core
if args.core:
    width, height = (float(size) for size in args.core.split("x"))
    if abs(core_x1 - core_x0 - width) > 1e-3 or abs(core_y1 - core_y0 - height) > 1e-3:
        fail(f"core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um is not the frozen {width} x {height} um")
line = (f"{100 * utilization:.2f}% of core {core_x1 - core_x0:.3f} x {core_y1 - core_y0:.3f} um "
        f"({cells} cells {cell_area:.1f} um2, {macros} macros {macro_area:.1f} um2)")
if args.target is None:
    print(f"utilization: PASS {line}")
    sys.exit(0)
line += f" against {100 * args.target:.0f}% +/- {100 * args.tolerance:.0f}"
if abs(utilization - args.target) > args.tolerance:
    fail(line)
print(f"utilization: PASS {line}")
