#!/usr/bin/env python3
# ----------------------------------------------------------------------
# internal_checks.py
# Testbench runs with the checks on internal state
# ----------------------------------------------------------------------

import argparse
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--sources", nargs="+", required=True, help="RTL and macro models")
parser.add_argument("--work", required=True)
parser.add_argument("--define", action="append", default=[])
parser.add_argument("--design", required=True, help="design.json with the bench")
parser.add_argument("--runs", nargs="*", type=int, default=[], help="run numbers from 1, all when empty")
parser.add_argument("--timeout", type=float, help="seconds per run, the bench's own figure when absent")
parser.add_argument("--simulate", required=True, help="command with {files} and {top}")
args = parser.parse_args()


def fail(text):
    print(f"internal_checks: FAIL {text}")
    sys.exit(1)


# ======================================================================
# Inputs
# ======================================================================

try:
    design_path = Path(args.design)
    bench = json.loads(design_path.read_text())["bench"]
    bench_files = [design_path.parent / name for name in bench["files"]]
    plusarg_sets = bench["plusargs"]
    top = bench["top"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail(f"cannot read the bench from {args.design}: {error}")

if not plusarg_sets:
    fail(f"no runs in {args.design}")
for path in [*map(Path, args.sources), *bench_files]:
    if not path.is_file():
        fail(f"cannot read {path}")
for number in args.runs:
    if not 1 <= number <= len(plusarg_sets):
        fail(f"run {number} not in 1..{len(plusarg_sets)}")

runs = args.runs or list(range(1, len(plusarg_sets) + 1))
timeout = args.timeout or float(bench.get("seconds") or 0) or 600.0
sources = [str(Path(path).resolve()) for path in [*args.sources, *bench_files]]
defines = [f"+define+{name}" for name in args.define]

# ======================================================================
# Runs
# ======================================================================

# The simulator runs in a session of its own, so that a run past its time
# is ended together with every process it started.
def simulate(command, log):
    with open(log, "w") as output:
        try:
            process = subprocess.Popen(command, stdout=output, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            fail(f"cannot start the simulator: {error}")
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


work = Path(args.work)
work.mkdir(parents=True, exist_ok=True)
failed = []
started = time.monotonic()

for number in runs:
    plusargs = plusarg_sets[number - 1]
    files = work / f"run_{number:02d}.f"
    files.write_text("\n".join([*sources, *defines, *shlex.split(plusargs)]) + "\n")
    log = work / f"run_{number:02d}.log"
    command = [word.format(files=files, top=top) for word in shlex.split(args.simulate)]

    start = time.monotonic()
    status = simulate(command, log)
    seconds = time.monotonic() - start

    text = log.read_text(errors="replace")
    lines = text.splitlines()
    message = next((line for line in lines if re.match(r"\[\d[^]]*\] (cycle \d+|model): ", line)), None)
    if status is None:
        verdict = f"no end after {timeout:g} s"
    elif "BENCH FAIL" in lines or message:
        verdict = message or next((line for line in lines if "mismatches" in line), "bench failed")
    elif status != 0:
        error = next((line for line in lines if "error" in line.lower()), None)
        verdict = f"simulator exit {status}" + (f" ({error.strip()})" if error else "")
    elif "BENCH PASS" not in lines:
        verdict = "no pass line from the bench"
    else:
        verdict = None

    if verdict:
        failed.append(number)
        print(f"internal_checks: run {number} ({plusargs}) failed in {seconds:.1f} s: {verdict}, see {log}")
    else:
        print(f"internal_checks: run {number} ({plusargs}) passed in {seconds:.1f} s")

# ======================================================================
# Verdict
# ======================================================================

total = time.monotonic() - started
if failed:
    fail(f"{len(failed)} of {len(runs)} runs failed (runs {' '.join(map(str, failed))}) in {total:.0f} s")
print(f"internal_checks: PASS {len(runs)} runs in {total:.0f} s")
