#!/usr/bin/env python3
# ----------------------------------------------------------------------
# eco3_rename.py
# Patched netlist for equivalence, spare flops renamed
# ----------------------------------------------------------------------
import re
import sys
from pathlib import Path


def main():
    if len(sys.argv) != 4:
        print("eco3_rename: FAIL usage: eco3_rename.py REGISTERS NETLIST OUT")
        sys.exit(1)
    registers, netlist, out = sys.argv[1:]
    text = Path(netlist).read_text()
    pairs = [line.split() for line in Path(registers).read_text().splitlines() if line.strip()]
    for pair in pairs:
        if len(pair) != 2:
            print(f"eco3_rename: FAIL unparsed line: {' '.join(pair)}")
            sys.exit(1)
        spare, register = pair
        text, count = re.subn(rf"(\s){re.escape(spare)} \(", rf"\1\\{register}$_DFFE_PP_  (", text)
        if count != 1:
            print(f"eco3_rename: FAIL {spare} is found {count} times in {netlist}")
            sys.exit(1)
    # The chains' outputs leave the ports, as the reference leaves them
    text, header = re.subn(r",\s*scan_out\)", ")", text, count=1)
    text, declared = re.subn(r"\n\s*output \[7:0\] scan_out;", "\n wire [7:0] scan_out;", text, count=1)
    if header != 1 or declared != 1:
        print(f"eco3_rename: FAIL scan_out is not the last port of {netlist}")
        sys.exit(1)
    Path(out).write_text(text)
    print(f"eco3_rename: {len(pairs)} spare flops renamed, scan_out made a wire")


if __name__ == "__main__":
    main()
