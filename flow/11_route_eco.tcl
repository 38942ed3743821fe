# ----------------------------------------------------------------------
# 11_route_eco.tcl
# Last timing and slew repair on the routed database
# ----------------------------------------------------------------------

define_corners slow fast
read_db $::env(RESULTS)/11_detail_route.odb
source flow/read_corners.tcl

set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

proc figures {label} {
    foreach corner {slow fast} {
        puts [format "flow: route eco: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner]]
    }
    set report $::reports/11_route_eco_electrical_[string map {" " _} $label].rpt
    unset_case_analysis [get_ports scan_en]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
    set_case_analysis 0 [get_ports scan_en]
    set channel [open $report]
    set violations [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "flow: route eco: $label: $violations slew, capacitance or fanout violations"
}

# ======================================================================
# Repair on extracted wires
# ======================================================================

extract_parasitics -ext_model_file $::env(KIT_UPDATE)/rcx_patterns.rules -for_timing
figures "routed"

# Cells and connections before the repair, to find what it changes
set before_cells {}
foreach inst [$block getInsts] {
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    return [lsort $pins]
}
set before_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before_nets [$net getName] [net_pins $net]
}

# The scan enable tree is repaired with its case lifted, as in the stages
# before. Cells stay where they stand, so that only new and resized cells
# move at legalization.
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(ROUTE_ECO_SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(ROUTE_ECO_SETUP_MARGIN) -skip_cell_moves
repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -skip_cell_moves

# Legalization of the changed cells alone
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] && [lindex [dict get $before_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or whose cells moved or resized
set touched {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_cells $name] &&
        [dict get $before_cells $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set touched [$net getName] 1
        }
    }
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "flow: route eco: $changed cells new, resized or moved, [dict size $touched] nets to route again"
global_route -end_incremental

# ======================================================================
# Route
# ======================================================================

source flow/macro_pins.tcl
set blockages [block_macro_pins]
lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $reports/11_route_eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
free_macro_pins $blockages

set channel [open $reports/11_route_eco_drc.rpt]
set violations [llength [lsearch -all [split [read $channel] "\n"] "violation type:*"]]
close $channel
puts "flow: route eco: $violations route violations left"
set antennas [check_antennas -report_file $reports/11_route_eco_antenna.rpt]
puts "flow: route eco: $antennas antenna violations"
if {$violations > 0} {
    flow_fail "route eco: $violations route violations, see $reports/11_route_eco_drc.rpt"
}

extract_parasitics -ext_model_file $::env(KIT_UPDATE)/rcx_patterns.rules -for_timing
figures "repaired"

write_db $results/11_route_eco.odb
