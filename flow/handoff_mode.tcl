# ----------------------------------------------------------------------
# handoff_mode.tcl
# Constraints of one mode, written out flat
# ----------------------------------------------------------------------

define_corners slow fast
read_db $::env(HANDOFF_DB)
source flow/read_corners.tcl

# Port budgets stand against the mean clock arrival of the routed tree, so
# the written file names the reference registers that the budgets chose.
set ::clock_tree_built 1
flow_read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_OUT)
