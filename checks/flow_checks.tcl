# ----------------------------------------------------------------------
# flow_checks.tcl
# Checks that stop the layout flow
# ----------------------------------------------------------------------

proc flow_fail {what} {
    puts "flow: FAIL $what"
    exit 1
}

proc flow_pass {what} {
    puts "flow: pass $what"
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# ======================================================================
# Constraints
# ======================================================================

# SDC queries
# Every query of the SDC that finds nothing is counted, unless it says
# -quiet. OpenSTA would only warn and drop the constraint.
set ::flow_unmatched {}

proc flow_watch_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query ::flow_query_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_query_QUERY {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                lappend ::flow_unmatched "QUERY $args"
            }
            return $found
        }]
    }
}

proc flow_unwatch_queries {} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$query {}
        rename ::flow_query_$query ::$query
    }
}

proc flow_read_sdc {file} {
    set ::flow_unmatched {}
    flow_watch_queries
    set failed [catch {read_sdc $file} message]
    flow_unwatch_queries
    if {$failed} {
        flow_fail "constraints: $file does not read: $message"
    }
    foreach query $::flow_unmatched {
        puts "flow: matches nothing: $query"
    }
    if {[llength $::flow_unmatched]} {
        flow_fail "constraints: [llength $::flow_unmatched] queries of $file match nothing"
    }
    flow_pass "constraints: every query of [file tail $file] matches"
}

# Timing coverage
# Every data endpoint, port and register clock pin must be timed. Before the
# stitch the scan pins of the flops are open, and pins that match one of
# the patterns in unstitched are let pass.
proc flow_check_constrained {report {unstitched {}}} {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
    set channel [open $report]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    set warnings 0
    set excused 0
    set open {}
    foreach line $lines {
        set item [string trim $line]
        if {$item eq ""} continue
        if {[string match "Warning:*" $item]} {
            incr warnings
            continue
        }
        set expected 0
        foreach pattern $unstitched {
            if {[string match $pattern $item]} { set expected 1 }
        }
        if {$expected} {
            incr excused
        } else {
            lappend open $item
        }
    }
    if {[llength $open] || ($warnings && !$excused)} {
        puts [join [lrange $lines 0 20] "\n"]
        flow_fail "constraints: [llength $open] unconstrained endpoints or unclocked registers, see $report"
    }
    flow_pass "constraints: every endpoint is constrained"
}

# ======================================================================
# Macros
# ======================================================================

# Legal macro placement
# Each macro is placed and fixed, inside the core, on the row and site
# grid, in an orientation that its LEF allows, and clear of every other
# macro's halo.
proc flow_check_macros {halo} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set gap [dbu $halo]
    set faults {}
    set boxes {}

    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]

        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_width || ($y0 - [$core yMin]) % $row_height} {
            lappend faults "$name is off the placement grid at ([microns $x0], [microns $y0])"
        }
        set orient [$inst getOrient]
        set allowed {R0}
        if {[$master getSymmetryX]} { lappend allowed MX }
        if {[$master getSymmetryY]} { lappend allowed MY }
        if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
        if {$orient ni $allowed} {
            lappend faults "$name has orientation $orient, its LEF allows $allowed"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 + $gap && $ox0 < $x1 + $gap && $y0 < $oy1 + $gap && $oy0 < $y1 + $gap} {
                lappend faults "$name and $other stand closer than the halo of $halo um"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }

    if {[llength $boxes] == 0} {
        lappend faults "no macro found"
    }
    foreach fault $faults {
        puts "flow: macro: $fault"
    }
    if {[llength $faults]} {
        flow_fail "macros: [llength $faults] illegal placements"
    }
    flow_pass "macros: [expr {[llength $boxes] / 5}] placed legally"
}

# ======================================================================
# Supply
# ======================================================================

# Supply connections
# Every supply pin of every instance is on VDD or VSS, the block has its
# supply pins on the top layer, and each net's grid reaches all of them.
proc flow_check_supply {report_dir pin_layer {grid_options {}}} {
    set block [ord::get_db_block]
    set faults {}

    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
            }
        }
    }

    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            lappend faults "no net $name"
            continue
        }

        # Macro pins
        # The grid checker takes a macro's pin as joined without any via on
        # it, so each macro must show vias of this net landing on its bars.
        set landings {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia]} continue
                set via [$sbox getBlockVia]
                set bottom [expr {$via ne "NULL" ? [$via getBottomLayer] : [[$sbox getTechVia] getBottomLayer]}]
                if {[$bottom getName] eq "M4"} {
                    lappend landings [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
                }
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set box [$inst getBBox]
            set count 0
            foreach {x y} $landings {
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr count }
            }
            if {$count == 0} {
                lappend faults "[$inst getName] has no $name via on its supply bars"
            }
        }
        set pins 0
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq $pin_layer} { incr pins }
                }
            }
        }
        if {$pins == 0} {
            lappend faults "$name has no block pin on $pin_layer"
        }
        if {[catch {check_power_grid -net $name -error_file $report_dir/supply_$name.rpt {*}$grid_options} message]} {
            lappend faults "$name grid leaves shapes or pins unconnected: $message"
        }
    }

    foreach fault [lrange $faults 0 20] {
        puts "flow: supply: $fault"
    }
    if {[llength $faults]} {
        flow_fail "supply: [llength $faults] unconnected supply pins or nets"
    }
    flow_pass "supply: every supply pin reaches the grid"
}
