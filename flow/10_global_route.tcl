# ----------------------------------------------------------------------
# 10_global_route.tcl
# Global routes and timing repair on their parasitics
# ----------------------------------------------------------------------

define_corners slow fast
read_db $::env(RESULTS)/9_cts.odb
source flow/read_corners.tcl

set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ======================================================================
# Route
# ======================================================================

# Layers
# Signals and leaf clock nets take the signal layers; the trunk nets above
# the leaf buffers keep to M6 and M7.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(GRT_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_LOWER_LAYERS) $::env(GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) $::env(GRT_UPPER_ADJUSTMENT)

global_route -congestion_report_file $reports/10_congestion.rpt -verbose
estimate_parasitics -global_routing

proc report_corners {label} {
    foreach corner {slow fast} {
        puts [format "flow: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
}
report_corners "global route"

# ======================================================================
# Repair
# ======================================================================

# The repair works on the routed guides and routes again the nets that it
# changed. The scan enable tree is repaired with its case lifted, as after
# the clock tree.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN)

# The setup repair's new buffers on the long CXL data nets are sized on the
# guides' estimate, which the routed wires exceed, so the electrical repair
# runs again behind it.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "repaired"

report_clock_skew > $reports/10_global_route_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/10_global_route_timing.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $reports/10_global_route_timing.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $reports/10_global_route_timing.rpt

# Constraints as written for the hand-off, for the input hold stage
write_sdc $results/10_global_route.sdc

write_db $results/10_global_route.odb
