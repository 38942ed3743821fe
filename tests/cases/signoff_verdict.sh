#!/bin/bash
# ----------------------------------------------------------------------
# signoff_verdict.sh
# Stand-in sign-off command ending on a chosen verdict
# ----------------------------------------------------------------------

# CASE_VERDICT is PASS, OPEN, PARTIAL or NONE. Every one exits 0, as
# signoff run does on all but SIGNOFF FAIL and SIGNOFF ERROR.
name=$(basename "${2:-design.toml}" .toml)

echo "PASS  design       12 of 12 items passed, 3 s"
case ${CASE_VERDICT:-NONE} in
PASS)
    echo "SIGNOFF PASS $name: 30 passed; not applicable: antenna, levels, faults" ;;
OPEN)
    echo "OPEN  gatesim      23 of 24 items passed, 2287 s"
    echo "SIGNOFF OPEN $name (not signed off): 29 passed; open: gatesim; not applicable: antenna, levels, faults" ;;
PARTIAL)
    echo "SIGNOFF PARTIAL $name (not signed off): 1 passed; not run: bench, gatesim, slack" ;;
NONE)
    echo "gatesim: the simulator stopped without a report" ;;
esac
exit 0
