# ----------------------------------------------------------------------
# 10_input_hold.tcl
# Input hold as the chip's fast timing model sees it
# ----------------------------------------------------------------------

# The chip times this block by its hand-off model, made one corner a
# session without input drivers and with zero minimum input delay. Hold
# from the inputs is repaired in that view at FF before routing, so that
# the chip needs no minimum delay on any input. Both corners of the
# session take the fast views, since with the slow views beside them the
# fast corner's clock arrivals come out wrong.
define_corners slow fast
read_db $::env(RESULTS)/10_global_route.odb
foreach lef $::env(LAYOUT_EXTRA_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}
foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
}
source flow/kit_release.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
source checks/flow_checks.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

# ======================================================================
# Model constraints
# ======================================================================

# The constraints as the global route stage wrote them, flat and with the
# reference pins of the routed tree, less the input drivers
set channel [open $results/10_global_route.sdc]
set text [read $channel]
close $channel
set channel [open $results/10_input_hold_model.sdc w]
set dropped 0
foreach line [split $text "\n"] {
    if {[string match set_driving_cell* $line]} {
        incr dropped
        continue
    }
    puts $channel $line
}
close $channel
if {$dropped == 0} {
    flow_fail "input hold: $results/10_global_route.sdc has no input driver to leave out"
}
flow_read_sdc $results/10_input_hold_model.sdc
set_propagated_clock [all_clocks]

proc input_hold_slack {} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min]
    if {[llength $paths] == 0} {
        flow_fail "input hold: no hold path from the inputs"
    }
    set worst [get_property [lindex $paths 0] slack]
    foreach path $paths {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# ======================================================================
# Repair
# ======================================================================

# Paths launched by registers and macros are left out, so that only the
# input paths take buffers here; their hold is repaired in both corners'
# own views by the stages before.
set launches [concat [all_registers] [get_cells -quiet *u_macro]]
set_false_path -hold -from $launches
global_route -start_incremental
estimate_parasitics -global_routing
set before [input_hold_slack]
repair_timing -hold -hold_margin $::env(INPUT_HOLD_MARGIN) -skip_cell_moves
set after [input_hold_slack]
unset_path_exceptions -hold -from $launches

detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
set legal [input_hold_slack]
puts [format "flow: input hold at fast without drivers: %.1f ps before, %.1f ps after repair, %.1f ps legalized" \
    $before $after $legal]
if {$legal < 0} {
    flow_fail "input hold: [format %.1f $legal] ps from the inputs at fast without drivers"
}
flow_check_supply $reports M9

write_db $results/10_input_hold.odb
