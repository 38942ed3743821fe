#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_banned.py
# No banned cell in the ECO's netlist and DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_[A-Z]+$")
INSTANCE = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+(\S+)\s*\(")

parser = argparse.ArgumentParser()
parser.add_argument("--banned", required=True, help="banned cells, one full name a line")
parser.add_argument("--netlist", required=True)
parser.add_argument("--def", dest="def_file", required=True)
args = parser.parse_args()


def fail(text):
    print(f"eco_banned: FAIL {text}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    return Path(path).read_text().splitlines()


# ======================================================================
# Banned list
# ======================================================================

banned = set()
for number, line in enumerate(read(args.banned), 1):
    name = line.strip()
    if not name:
        continue
    if not CELL.match(name):
        fail(f"{args.banned} line {number} is no cell name: {name}")
    banned.add(name)
if not banned:
    fail(f"{args.banned} lists no cell")

# ======================================================================
# Netlist
# ======================================================================

# Cell instances: a kit cell's name followed by the instance and its pins
netlist = []
module = False
for line in read(args.netlist):
    if line.startswith("module "):
        module = True
    match = INSTANCE.match(line)
    if match:
        netlist.append((match.group(2), match.group(1)))
if not module or not netlist:
    fail(f"no module or no kit cell in {args.netlist}")

# ======================================================================
# DEF
# ======================================================================

# Components may span lines: each runs from '-' to ';'
def_lines = read(args.def_file)
try:
    start = next(i for i, line in enumerate(def_lines) if line.startswith("COMPONENTS "))
    end = next(i for i, line in enumerate(def_lines) if line.startswith("END COMPONENTS"))
except StopIteration:
    fail(f"no COMPONENTS section in {args.def_file}")
declared = int(def_lines[start].split()[1])
components = []
for record in " ".join(def_lines[start + 1:end]).split(";"):
    words = record.split()
    if not words:
        continue
    if words[0] != "-" or len(words) < 3:
        fail(f"unparsed component in {args.def_file}: {record.strip()[:80]}")
    components.append((words[1], words[2]))
if len(components) != declared:
    fail(f"{args.def_file} declares {declared} components and holds {len(components)}")

# ======================================================================
# Verdict
# ======================================================================

faults = []
for view, cells in (("netlist", netlist), ("DEF", components)):
    found = [f"{name} ({master})" for name, master in cells if master in banned]
    if found:
        faults.append(f"{len(found)} banned instances in the {view}: {', '.join(found[:10])}")
if faults:
    fail("; ".join(faults))
print(f"eco_banned: PASS no banned cell among {len(netlist)} netlist and {len(components)} DEF instances "
      f"({len(banned)} cells banned)")
