#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_shift.py
# Scan chains traced and shifted on a netlist
# ----------------------------------------------------------------------

import argparse
import json
import re
import shlex
import subprocess
import sys
from pathlib import Path

CHAINS = 8
MARGIN = 200


def fail(text):
    print(f"scan_shift: FAIL {text}")
    sys.exit(1)


# ======================================================================
# Netlist
# ======================================================================

def net_name(text):
    text = text.strip()
    return text.rstrip() if text.startswith("\\") else text.replace(" ", "")


def read_netlist(path):
    text = Path(path).read_text()
    aliases = {}
    instances = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if not words:
            continue
        if words[0] == "assign":
            left, right = statement.split(None, 1)[1].split("=", 1)
            aliases[net_name(left)] = net_name(right)
            aliases.setdefault(net_name(right), net_name(right))
        elif len(words) == 3 and words[2].startswith("("):
            pins = {pin: net_name(net) for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", words[2])}
            if pins:
                instances.append((words[0], net_name(words[1]), pins))
    return aliases, instances


# Assigned names are one net
def canonical(aliases):
    parent = {}

    def find(name):
        parent.setdefault(name, name)
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for left, right in aliases.items():
        parent[find(left)] = find(right)
    return find


# ======================================================================
# Trace
# ======================================================================

def trace(netlist):
    aliases, instances = read_netlist(netlist)
    find = canonical(aliases)

    # Loads that a chain passes: buffer and inverter inputs, scan inputs
    loads = {}
    flops = {}
    for master, name, pins in instances:
        if "SI" in pins and "QN" in pins:
            flops[name] = (master, pins)
            loads.setdefault(find(pins["SI"]), []).append(("flop", name))
        elif re.match(r"(BUF|HB)", master) and "A" in pins and "Y" in pins:
            loads.setdefault(find(pins["A"]), []).append(("buffer", pins["Y"]))
        elif name.startswith("scan_out_gate") and "A" in pins and "Y" in pins:
            # output gate: A carries the chain, B is scan_en, high in shift
            loads.setdefault(find(pins["A"]), []).append(("buffer", pins["Y"]))
        elif master.startswith("INV") and "A" in pins and "Y" in pins:
            loads.setdefault(find(pins["A"]), []).append(("inverter", pins["Y"]))
    outputs = {find(f"scan_out[{chain}]"): chain for chain in range(CHAINS)}

    # Ends reached from a net through buffers and inverters
    def ends(net):
        found = []
        stack = [(find(net), 0)]
        while stack:
            net, inversions = stack.pop()
            if net in outputs:
                found.append(("port", outputs[net], inversions))
            for kind, target in loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", target, inversions))
                else:
                    stack.append((find(target), inversions + (kind == "inverter")))
        return found

    chains = []
    seen = set()
    for chain in range(CHAINS):
        order = []
        inversions = 0
        net = f"scan_in[{chain}]"
        error = None
        while True:
            found = ends(net)
            if len(found) != 1:
                where = order[-1] if order else f"scan_in[{chain}]"
                error = f"{len(found)} scan loads after {where}"
                break
            kind, target, count = found[0]
            inversions += count
            if kind == "port":
                if target != chain:
                    error = f"ends on scan_out[{target}]"
                break
            if target in seen:
                error = f"{target} reached twice"
                break
            seen.add(target)
            order.append(target)
            inversions += 1
            net = flops[target][1]["QN"]
        chains.append({"order": order, "inverting": inversions % 2, "error": error})
    return chains, flops


# ======================================================================
# Main
# ======================================================================

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--models", nargs="+", required=True, help="cell and macro models")
parser.add_argument("--record", help="chain order written by the stitch")
parser.add_argument("--work", required=True)
parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
args = parser.parse_args()

for path in [args.netlist, *args.models] + ([args.record] if args.record else []):
    if not Path(path).is_file():
        fail(f"cannot read {path}")

chains, flops = trace(args.netlist)
faults = []
for index, chain in enumerate(chains):
    if chain["error"]:
        faults.append(f"chain {index} broken after {len(chain['order'])} flops: {chain['error']}")
on_chains = sum(len(chain["order"]) for chain in chains)
if on_chains != len(flops):
    faults.append(f"{len(flops) - on_chains} of {len(flops)} scan flops on no chain")

# Stitch record
if args.record:
    try:
        record = [[name.replace("\\", "") for name in item["flops"]] for item in json.load(open(args.record))["chains"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read {args.record}: {error}")
    if len(record) != CHAINS:
        fail(f"{args.record} holds {len(record)} chains")
    for index, chain in enumerate(chains):
        names = record[index]
        traced = [name.lstrip("\\") for name in chain["order"]]
        if traced != names:
            position = next((i for i, pair in enumerate(zip(traced, names)) if pair[0] != pair[1]),
                            min(len(traced), len(names)))
            faults.append(f"chain {index} leaves the stitch order at flop {position}")

# Simulation
work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
longest = max(len(chain["order"]) for chain in chains)
plusargs = [f"+cycles={longest + MARGIN}"]
for index, chain in enumerate(chains):
    length = 0 if chain["error"] else len(chain["order"])
    plusargs += [f"+length{index}={length}", f"+invert{index}={chain['inverting']}"]
files = work / "scan_shift.f"
sources = [*args.models, args.netlist, str(Path(__file__).with_suffix(".sv"))]
files.write_text("\n".join([str(Path(path).resolve()) for path in sources] + plusargs) + "\n")
command = [word.format(files=files, top="scan_shift_tb") for word in shlex.split(args.simulate)]
log = work / "scan_shift.log"
with open(log, "w") as output:
    status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode

results = {}
for line in log.read_text().splitlines():
    match = re.match(r"scan_shift: chain (\d+) expected (\d+) measured (\d+) inverting (\d) early (\d+) mismatches (\d+)", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
for index in range(CHAINS):
    if index not in results:
        faults.append(f"chain {index} not simulated (simulator exit {status}, see {log})")
        continue
    expected, measured, inverting, early, mismatches = results[index]
    print(f"scan_shift: chain {index} length {len(chains[index]['order'])} traced, {measured} shifted, "
          f"{'inverting' if inverting else 'not inverting'}, {mismatches} mismatches")
    if measured != expected or early or mismatches:
        faults.append(f"chain {index} shift: {measured} flops measured against {expected}, "
                      f"{early} early and {mismatches} wrong bits")
if status != 0 and not faults:
    faults.append(f"simulator exit {status}, see {log}")

lengths = " ".join(str(len(chain["order"])) for chain in chains)
for fault in faults:
    print(f"scan_shift: {fault}")
if faults:
    fail(f"{len(faults)} fault{'s' if len(faults) > 1 else ''}; chains of {lengths} flops, {len(flops)} scan flops")
print(f"scan_shift: PASS {CHAINS} chains of {lengths} flops, all {len(flops)} scan flops shifted")
