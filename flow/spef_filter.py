#!/usr/bin/env python3
# ----------------------------------------------------------------------
# spef_filter.py
# SPEF without the nets of a list
# ----------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path


def fail(text):
    print(f"spef_filter: FAIL {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--drop", required=True, help="file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    drop = {line.strip() for line in Path(args.drop).read_text().splitlines() if line.strip()}
    names = {}
    kept = dropped = 0
    skipping = False
    section = None
    with open(args.spef) as source, open(args.out, "w") as target:
        for line in source:
            if line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET"):
                section = "nets"
                fields = line.split()
                if len(fields) < 3:
                    fail(f"unparsed line: {line.strip()}")
                name = names.get(fields[1], fields[1])
                skipping = name in drop
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            elif section == "names" and line.startswith("*") and not line.startswith("*PORTS"):
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = re.sub(r"\\(.)", r"\1", fields[1])
            elif line.startswith("*PORTS") or line.startswith("*POWER_NETS") or line.startswith("*GROUND_NETS"):
                section = None
            if not skipping:
                target.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if kept == 0:
        fail(f"{args.spef} holds no net")
    missing = len(drop) - dropped
    print(f"spef_filter: {kept} nets kept, {dropped} dropped, {missing} of the list not in the SPEF")


if __name__ == "__main__":
    main()
