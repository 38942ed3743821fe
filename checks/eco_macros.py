#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_macros.py
# Macros of the ECO's DEF against the frozen DEF
# ----------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--frozen", required=True, help="DEF of the frozen design")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the ECO")
parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
args = parser.parse_args()


def fail(text):
    print(f"eco_macros: FAIL {text}")
    sys.exit(1)


def read(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    return Path(path).read_text()


masters = set()
for path in args.lef:
    masters |= set(re.findall(r"^MACRO\s+(\S+)", read(path), re.MULTILINE))
if not masters:
    fail(f"no macro in {' '.join(args.lef)}")


# Macros of a DEF: name to master, status, origin and orientation
def macros(path):
    units = None
    placed = {}
    section = False
    record = []
    with open(path) as channel:
        for line in channel:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                record.append(line)
                if ";" not in line:
                    continue
                words = " ".join(record).split()
                record = []
                if len(words) < 3 or words[0] != "-":
                    fail(f"unparsed component in {path}: {' '.join(words)[:80]}")
                if words[2] not in masters:
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                  " ".join(words))
                if not place:
                    fail(f"macro {words[1]} has no place in {path}")
                status, x, y, orient = place.groups()
                placed[words[1]] = (words[2], status, int(x), int(y), orient)
    if units is None or not section:
        fail(f"no units or no COMPONENTS section in {path}")
    return units, placed


if not Path(args.frozen).is_file() or not Path(args.def_file).is_file():
    fail(f"cannot read {args.frozen} or {args.def_file}")
frozen_units, frozen = macros(args.frozen)
eco_units, eco = macros(args.def_file)
if not frozen:
    fail(f"no macro in {args.frozen}")
if frozen_units != eco_units:
    fail(f"units differ: {frozen_units} frozen, {eco_units} in the ECO")

faults = []
for name in sorted(set(frozen) - set(eco)):
    faults.append(f"{name} is missing")
for name in sorted(set(eco) - set(frozen)):
    faults.append(f"{name} is new")
for name in sorted(set(frozen) & set(eco)):
    master, _, x, y, orient = frozen[name]
    eco_master, _, eco_x, eco_y, eco_orient = eco[name]
    if eco_master != master:
        faults.append(f"{name} is {eco_master}, was {master}")
    if (eco_x, eco_y) != (x, y):
        faults.append(f"{name} stands at ({eco_x / eco_units}, {eco_y / eco_units}), "
                      f"was at ({x / frozen_units}, {y / frozen_units})")
    if eco_orient != orient:
        faults.append(f"{name} faces {eco_orient}, faced {orient}")
if faults:
    fail(f"{len(faults)} differences: {'; '.join(faults[:10])}")
print(f"eco_macros: PASS {len(frozen)} macros keep their names, places and orientations")
