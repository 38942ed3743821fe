# ----------------------------------------------------------------------
# 5_global_place.tcl
# Port buffers and timing-driven global placement
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/4_scan_swap.odb
set_dont_use $::env(DONT_USE)

flow_read_sdc $::env(SDC_FUNC)
flow_check_constrained $reports/5_global_place_unconstrained.rpt {*/SE */SI}

# Port buffers
# Each switching port gets a buffer of its own next to its pin.
buffer_ports

global_placement -timing_driven -density $::env(PLACE_DENSITY)

estimate_parasitics -placement
report_worst_slack -max > $reports/5_global_place_slack.rpt
report_tns >> $reports/5_global_place_slack.rpt

write_db $results/5_global_place.odb
