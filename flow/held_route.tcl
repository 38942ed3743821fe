# ----------------------------------------------------------------------
# held_route.tcl
# Route of changed nets around held wiring
# ----------------------------------------------------------------------

# HELD_STEP route: read the scratch DEF HELD_DEF, whose held nets are
# special, route its regular nets, check them and write HELD_ROUTED.
# HELD_STEP check: read a final DEF HELD_DEF and check the nets named in
# the file HELD_NETS (first word of each line).
set step $::env(HELD_STEP)
set_thread_count $::env(THREADS)

source flow/read_kit.tcl
foreach lef $::env(LAYOUT_EXTRA_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}
read_def $::env(HELD_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ======================================================================
# Connectivity
# ======================================================================

# Metal and cut boxes of a net's wire, one group for each via
proc wire_groups {net} {
    set groups {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $groups
    }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} {
            lappend groups [list [list [[$shape getTechLayer] getName] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        set group {}
        foreach box [$via getBoxes] {
            lappend group [list [[$box getTechLayer] getName] [expr {[$box xMin] + $x}] \
                [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
        }
        lappend groups $group
    }
    return $groups
}

proc pin_groups {net} {
    set groups {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set transform [$inst getTransform]
        set group {}
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL"} continue
                set rect [$box getBox]
                $transform apply $rect
                lappend group [list [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            }
        }
        lappend groups [list "[$inst getName]/[[$iterm getMTerm] getName]" $group]
    }
    foreach bterm [$net getBTerms] {
        set group {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend group [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        lappend groups [list "PIN/[$bterm getName]" $group]
    }
    return $groups
}

proc find_root {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

proc touching {a b} {
    lassign $a layer_a xl_a yl_a xh_a yh_a
    lassign $b layer_b xl_b yl_b xh_b yh_b
    return [expr {$layer_a eq $layer_b && $xl_a <= $xh_b && $xl_b <= $xh_a && $yl_a <= $yh_b && $yl_b <= $yh_a}]
}

# Pieces of a net: groups of wire and pins joined by touching boxes on one
# layer. Returns the number of pieces and the pins outside the first
# pin's piece.
proc net_pieces {net} {
    set groups {}
    set names {}
    foreach pin [pin_groups $net] {
        lappend names [lindex $pin 0]
        lappend groups [lindex $pin 1]
    }
    set pins [llength $groups]
    lappend groups {*}[wire_groups $net]
    set count [llength $groups]
    for {set node 0} {$node < $count} {incr node} {
        set parent($node) $node
    }
    for {set one 0} {$one < $count} {incr one} {
        for {set two [expr {$one + 1}]} {$two < $count} {incr two} {
            set joined 0
            foreach a [lindex $groups $one] {
                foreach b [lindex $groups $two] {
                    if {[touching $a $b]} {
                        set joined 1
                        break
                    }
                }
                if {$joined} break
            }
            if {$joined} {
                set parent([find_root parent $one]) [find_root parent $two]
            }
        }
    }
    set roots {}
    for {set node 0} {$node < $count} {incr node} {
        dict set roots [find_root parent $node] 1
    }
    set open {}
    if {$pins > 0} {
        set first [find_root parent 0]
        for {set node 1} {$node < $pins} {incr node} {
            if {[find_root parent $node] != $first} {
                lappend open [lindex $names $node]
            }
        }
    }
    return [list [dict size $roots] $open]
}

proc check_nets {nets} {
    set failed 0
    foreach net $nets {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        lassign [net_pieces $net] pieces open
        set name [$net getName]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            puts "flow: held route: net $name has $pins pins and no wire"
            incr failed
        } elseif {[llength $open]} {
            puts "flow: held route: net $name leaves [llength $open] of $pins pins apart: [lrange $open 0 4]"
            incr failed
        } elseif {$pieces > 1} {
            puts "flow: held route: net $name joins its $pins pins, with [expr {$pieces - 1}] loose wire pieces"
            incr failed
        } else {
            puts "flow: held route: net $name joins its $pins pins in one piece"
        }
    }
    return $failed
}

# ======================================================================
# Check of a final DEF
# ======================================================================

if {$step eq "check"} {
    set nets {}
    set channel [open $::env(HELD_NETS)]
    foreach line [split [read $channel] "\n"] {
        set name [lindex [split [string trim [lindex [split $line #] 0]]] 0]
        if {$name eq ""} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            flow_fail "held route: no net $name in $::env(HELD_DEF)"
        }
        lappend nets $net
    }
    close $channel
    set failed [check_nets $nets]
    if {$failed} {
        flow_fail "held route: $failed of [llength $nets] nets are open or in pieces"
    }
    flow_pass "held route: [llength $nets] nets each join their pins in one piece"
    exit
}
if {$step ne "route"} {
    flow_fail "held route: unknown step $step"
}

# ======================================================================
# Route
# ======================================================================

set nets {}
set held 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net isSpecial]} {
        incr held
    } else {
        lappend nets $net
    }
}
if {[llength $nets] == 0} {
    flow_fail "held route: $::env(HELD_DEF) has no regular net to route"
}
puts "flow: held route: [llength $nets] nets to route, $held nets held"

# Global routes
# Special wires count as obstacles here, so only the listed nets get
# guides, in what room the held wiring leaves.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(GRT_TRUNK_LAYERS)
set_global_routing_layer_adjustment $::env(GRT_LOWER_LAYERS) $::env(GRT_LOWER_ADJUSTMENT)
set_global_routing_layer_adjustment $::env(GRT_UPPER_LAYERS) $::env(GRT_UPPER_ADJUSTMENT)
global_route -allow_congestion -verbose

# Macro pins
# As in the flow's route, a blockage on the layer above each fakeram pin
# stub of a routed net keeps the via off it. Stubs of held nets get none:
# their held vias would meet it as violations.
set blockages {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set transform [$inst getTransform]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set pin [$box getBox]
                $transform apply $pin
                set above [$tech findRoutingLayer [expr {[[$box getTechLayer] getRoutingLevel] + 1}]]
                lappend blockages [odb::dbObstruction_create $block $above \
                    [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
            }
        }
    }
}

# Detailed route
set report $::env(HELD_REPORTS)/held_route_drc.rpt
file delete $report
lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
set start [clock seconds]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1
puts "flow: held route: detailed route took [expr {[clock seconds] - $start}] s"
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# The router writes its report even when it finds nothing, so a missing
# one means that the count cannot be trusted.
if {![file exists $report]} {
    flow_fail "held route: the router wrote no violation report $report"
}

# Grafts
# A graft net (NAME_graft) joins new pins to one pin taken from the held
# net NAME. Markers between the two, or on NAME alone, come from that
# split and are left to the check of the spliced DEF, where both are one
# net; every other marker counts.
set grafts {}
foreach net $nets {
    set name [$net getName]
    if {[regexp {^(.*)_graft$} $name match base]} {
        set held_net [$block findNet $base]
        if {$held_net ne "NULL" && [$held_net isSpecial]} {
            dict set grafts [string map {\\ {}} $base] [string map {\\ {}} $name]
        }
    }
}
set channel [open $report]
set lines [split [read $channel] "\n"]
close $channel
set violations 0
set split_markers 0
foreach index [lsearch -all $lines "violation type:*"] {
    set sources [string trim [lindex $lines [expr {$index + 1}]]]
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend names [string map {\\ {}} $name]
    }
    set others [regexp -all {[a-z]+:} $sources]
    set from_split 0
    if {[llength $names] > 0 && $others == [llength $names] + 1} {
        dict for {base graft} $grafts {
            set outside 0
            foreach name $names {
                if {$name ne $base && $name ne $graft} {
                    set outside 1
                }
            }
            if {!$outside} {
                set from_split 1
            }
        }
    }
    if {$from_split} {
        incr split_markers
    } else {
        incr violations
    }
}
puts "flow: held route: $violations router violations, and $split_markers between a graft and its held net"

set failed [check_nets $nets]
write_def $::env(HELD_ROUTED)
if {$violations > 0} {
    flow_fail "held route: $violations router violations, see $report"
}
if {$failed} {
    flow_fail "held route: $failed of [llength $nets] routed nets are open or in pieces"
}
flow_pass "held route: [llength $nets] nets routed without violations, each in one piece"
