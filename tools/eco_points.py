#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco_points.py
# Differing compare points from an eqcheck report
# ----------------------------------------------------------------------
"""Reads the report of an eqcheck run of the synthesized release RTL
against the synthesized new RTL, with registers paired by name and the
search 'points', and writes the points that differ one a line: data
REGISTER, pin INSTANCE PIN or output PORT. Any undecided point, any
register without partner, or any other verdict than EQUIVALENT or
points-left fails."""
import json
import re
import sys
from pathlib import Path


def fail(text):
    print(f"eco_points: FAIL {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_points.py REPORT.json NETLIST_PORTS OUT")
    report = json.loads(Path(sys.argv[1]).read_text())
    ports = set(Path(sys.argv[2]).read_text().split())
    verdict = report.get("verdict")
    lines = []
    if verdict == "EQUIVALENT":
        pass
    elif verdict == "INCONCLUSIVE":
        reasons = report.get("reasons", [])
        if len(reasons) != 1 or reasons[0].get("code") != "points-left":
            fail(f"verdict {verdict}: {report.get('why')}")
        detail = reasons[0].get("detail", "")
        match = re.search(r"(\d+) compare points seem to differ and (\d+) are not decided", detail)
        if not match:
            fail(f"unparsed reason: {detail}")
        if int(match.group(2)):
            fail(f"{match.group(2)} compare points are undecided")
        if report.get("diagnosis", {}).get("unmatched"):
            fail("registers without partner")
        objects = reasons[0].get("objects", [])
        if len(objects) != int(match.group(1)) or len(objects) != reasons[0].get("objects_count"):
            fail("the report lists fewer points than it counts")
        for item in objects:
            kind, _, point = item.partition(" ")
            if kind != "differs":
                fail(f"unparsed point: {item}")
            if re.sub(r"\[\d+\]$", "", point) in ports and ":" not in point:
                lines.append(f"output {point}")
                continue
            name, _, pin = point.rpartition(":")
            if not name:
                fail(f"unparsed point: {item}")
            lines.append(f"data {name}" if pin == "data" else f"pin {name} {pin}")
    else:
        fail(f"verdict {verdict}: {report.get('why')}")
    Path(sys.argv[3]).write_text("".join(line + "\n" for line in lines))
    print(f"eco_points: {len(lines)} compare points differ (verdict {verdict})")


if __name__ == "__main__":
    main()
