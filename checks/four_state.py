#!/usr/bin/env python3
# ----------------------------------------------------------------------
# four_state.py
# Four-state reset run on RTL or a netlist
# ----------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--label", required=True, help="rtl or netlist, for the report")
parser.add_argument("--sources", nargs="+", required=True)
parser.add_argument("--plusargs", nargs="*", default=[])
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
args = parser.parse_args()


def fail(text):
    print(f"four_state: FAIL {args.label}: {text}")
    sys.exit(1)


for path in args.sources:
    if not Path(path).is_file():
        fail(f"cannot read {path}")

# ======================================================================
# Run
# ======================================================================

work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
files = work / f"four_state_{args.label}.f"
sources = [*args.sources, str(Path(__file__).with_suffix(".sv"))]
files.write_text("\n".join([str(Path(path).resolve()) for path in sources] + args.plusargs) + "\n")
command = [word.format(files=files, top="four_state_tb") for word in shlex.split(args.simulate)]
log = work / f"four_state_{args.label}.log"
with open(log, "w") as output:
    status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode

# ======================================================================
# Verdict
# ======================================================================

text = log.read_text()
unknown = re.findall(r"four_state: (\w+) unknown in ([1-9]\d*) (\w+) cycles, first (\d+)", text)
summary = re.search(r"four_state: (\d+) clk cycles, enable requested at (\d+), axi_arready high (-?\d+) cycles later", text)
watched = re.search(r"four_state: outputs (\d+) watched, (\d+) unknown", text)
errors = re.findall(r"ERROR.*?four_state: (.*)", text)

for name, cycles, clock, first in unknown:
    print(f"four_state: {args.label}: {name} unknown in {cycles} {clock} cycles from cycle {first}")
if not summary or not watched:
    fail(f"no result from the testbench (simulator exit {status}, see {log})")
figures = (f"{watched.group(1)} control outputs over {summary.group(1)} clk cycles, "
           f"tag clear ended {summary.group(3)} cycles after the enable request")
if status != 0 or errors or unknown:
    causes = [f"{len(unknown)} unknown ({', '.join(name for name, *_ in unknown)})"] if unknown else []
    causes += [error for error in errors if "control outputs unknown" not in error]
    fail(f"{'; '.join(causes) or f'simulator exit {status}'}; {figures}")
print(f"four_state: PASS {args.label}: {figures}, none unknown")
