#!/usr/bin/env python3
# ----------------------------------------------------------------------
# vt_share.py
# Standard cells by threshold voltage
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# ASAP7 cell names end in the Vt of their library
VTS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
CELL = re.compile(r"^(\w+)_ASAP7_75t_(SL|L|R|SRAM)$")

# Physical cells carry no logic and are not counted
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")

parser = argparse.ArgumentParser()
parser.add_argument("design", help="netlist (.v) or DEF")
parser.add_argument("--max-slvt", type=float, default=0.35)
args = parser.parse_args()


def fail(text):
    print(f"vt_share: FAIL {text}")
    sys.exit(1)


if not Path(args.design).is_file():
    fail(f"cannot read {args.design}")

# ======================================================================
# Masters
# ======================================================================

text = Path(args.design).read_text()
if args.design.endswith(".def"):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {args.design}")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(1), re.M)
else:
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)
    masters = [master for master in masters if master not in ("module", "assign")]

counts = {vt: 0 for vt in VTS.values()}
other = {}
for master in masters:
    match = CELL.match(master)
    if match:
        if not PHYSICAL.match(match.group(1)):
            counts[VTS[match.group(2)]] += 1
    else:
        other[master] = other.get(master, 0) + 1

# ======================================================================
# Table and verdict
# ======================================================================

total = sum(counts.values())
if total == 0:
    fail(f"no standard cells in {args.design}")
print(f"vt_share: {'Vt':<6} {'cells':>8} {'share':>7}")
for vt, count in counts.items():
    print(f"vt_share: {vt:<6} {count:>8} {100 * count / total:>6.1f}%")
print(f"vt_share: {'total':<6} {total:>8}")
if other:
    print("vt_share: not counted: " + ", ".join(f"{count} {master}" for master, count in sorted(other.items())))

share = counts["SLVT"] / total
line = f"SLVT {counts['SLVT']} of {total} cells, {100 * share:.1f}% against {100 * args.max_slvt:.0f}%"
if share > args.max_slvt:
    fail(line)
print(f"vt_share: PASS {line}")
