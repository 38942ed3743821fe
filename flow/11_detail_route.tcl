# ----------------------------------------------------------------------
# 11_detail_route.tcl
# Detailed routing on M2 to M7 and its checks
# ----------------------------------------------------------------------

define_corners slow fast
read_db $::env(RESULTS)/10_input_hold.odb
source flow/read_corners.tcl

set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ======================================================================
# Macro pins
# ======================================================================

source flow/macro_pins.tcl
set blockages [block_macro_pins]

# ======================================================================
# Route
# ======================================================================

lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
set route {
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer \
        -output_drc $reports/11_route_drc.rpt \
        -droute_end_iter $::env(DRT_END_ITERATION) \
        -verbose 1
}
eval $route

proc route_violations {report} {
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set nets {}
    set insts {}
    foreach line [lsearch -all -inline $lines "*srcs:*"] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
            lappend nets [string map {\\ {}} $name]
        }
        foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
            lappend insts [string map {\\ {}} $name]
        }
    }
    return [list [llength [lsearch -all $lines "violation type:*"]] [lsort -unique $nets] [lsort -unique $insts]]
}

# Repair rounds
# A few markers can stay on one or two nets where the search ends. Their
# wires are removed and the router runs again, which reroutes only the
# nets without wire and keeps every other route. Where the same markers
# come back, they sit at a cell's pin: that cell is mirrored in its row,
# which keeps its box and moves its pins, and its nets are routed again.
set flipped {R0 MY MY R0 MX R180 R180 MX}
set last -1
for {set round 1} {$round <= $::env(DRT_REPAIR_ROUNDS)} {incr round} {
    lassign [route_violations $reports/11_route_drc.rpt] violations nets insts
    if {$violations == 0} break
    set mirrored 0
    if {$violations == $last} {
        foreach name $insts {
            set inst [$block findInst $name]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
            set location [$inst getLocation]
            $inst setOrient [dict get $flipped [$inst getOrient]]
            $inst setLocation {*}$location
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    lappend nets [$net getName]
                }
            }
            incr mirrored
        }
    }
    set cleared 0
    foreach name [lsort -unique $nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "flow: route: repair $round: $violations violations, $mirrored cells mirrored, $cleared wires removed"
    if {$cleared == 0} break
    set last $violations
    eval $route
}

free_macro_pins $blockages

write_db $results/11_detail_route.odb

# ======================================================================
# Checks
# ======================================================================

# Violations left by the router
lassign [route_violations $reports/11_route_drc.rpt] violations nets insts
puts "flow: route: $violations violations left"

# Layers
# No signal wire may lie above the top signal layer.
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    $decoder begin [$net getWire]
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        if {[[$decoder getLayer] getRoutingLevel] > $top_level} {
            incr high
            break
        }
    }
}
if {$high} {
    flow_fail "route: $high signal nets have wire above $top_layer"
}
flow_pass "route: every signal wire lies on $::env(ROUTE_SIGNAL_LAYERS)"

set antennas [check_antennas -report_file $reports/11_antenna.rpt]
puts "flow: route: $antennas antenna violations"

if {$violations > 0} {
    flow_fail "route: $violations violations, see $reports/11_route_drc.rpt"
}
