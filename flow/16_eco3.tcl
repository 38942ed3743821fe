# ----------------------------------------------------------------------
# 16_eco3.tcl
# Metal-only ECO on the released functional ECO
# ----------------------------------------------------------------------

# ECO_STEP names the part that runs: patch (the mapped patch wired into
# the released layout, written as a DEF with no new wire), time (one mode
# of one DEF timed at both corners), or final (the routed DEF read back
# and checked against its start, with the views). The patch starts from
# the released DEF, whose SHA-256 must be the release's.
set step $::env(ECO_STEP)
set_thread_count $::env(THREADS)

define_corners slow fast

# ======================================================================
# Layout
# ======================================================================

switch $step {
    patch {
        set design $::env(ECO3_START)
        if {![file exists $design]} {
            puts "flow: FAIL eco3: no start DEF $design"
            exit 1
        }
        set sum [lindex [exec sha256sum $design] 0]
        if {$sum ne $::env(ECO3_START_SHA256)} {
            puts "flow: FAIL eco3: $design has SHA-256 $sum, the release recorded $::env(ECO3_START_SHA256)"
            exit 1
        }
        puts "flow: eco3: start $design matches the release (SHA-256 $sum)"
    }
    time  { set design $::env(ECO3_TIME_DEF) }
    final { set design $::env(RESULTS)/routed.def }
    default { puts "flow: FAIL eco3: unknown step $step"; exit 1 }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(LAYOUT_EXTRA_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $design
source flow/read_corners.tcl

# Updated wire parasitics of the kit update
source $::env(KIT_UPDATE)/setRC.tcl
set rules $::env(KIT_UPDATE)/rcx_patterns.rules

set mode [expr {[info exists ::env(ECO3_MODE)] ? $::env(ECO3_MODE) : "func"}]
set sdc [dict get {func constraints/func.sdc shift constraints/shift.sdc} $mode]
set ::clock_tree_built 1
flow_read_sdc $sdc
set_propagated_clock [all_clocks]

# ======================================================================
# Tables and figures
# ======================================================================

proc corner_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures $corner [list \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $figures
}

proc print_figures {label figures} {
    dict for {corner values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        puts [format "flow: eco3: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

# Cells as placed, fillers and taps included: name, master, origin, orientation
proc cell_table {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Worst setup and hold slack through each patch cell and into each new
# flop, at both corners
proc patch_paths {cells report} {
    set channel [open $report w]
    set worst {}
    foreach corner {slow fast} {
        foreach delay {max min} {
            set paths [find_timing_paths -through [get_pins -of_objects $cells -filter "direction == output"] \
                -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1]
            foreach path $paths {
                set end [get_full_name [get_property $path endpoint]]
                set slack [get_property $path slack]
                puts $channel [format "%-5s %-3s %10.1f  %s" $corner $delay $slack $end]
                set key "$corner $delay"
                if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                    dict set worst $key $slack
                }
            }
        }
    }
    close $channel
    return $worst
}

# ======================================================================
# Patch: the mapped connections, no new wire
# ======================================================================

if {$step eq "patch"} {
    set block [ord::get_db_block]
    set start_cells [cell_table]

    # Released design under the updated rules
    extract_parasitics -ext_model_file $rules -for_timing
    print_figures "released, extracted" [corner_figures]

    # Connections of the mapped patch
    set channel [open $::env(ECO3_PATCH)]
    set connects 0
    foreach line [split [read $channel] "\n"] {
        if {[string match "#*" $line] || [string trim $line] eq ""} continue
        lassign $line what inst_name pin_name net_name
        if {$what ne "connect"} {
            flow_fail "eco3: unparsed patch line: $line"
        }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            flow_fail "eco3: no instance $inst_name"
        }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL"} {
            flow_fail "eco3: $inst_name has no pin $pin_name"
        }
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            if {![string match "eco3_*" $net_name]} {
                flow_fail "eco3: no net $net_name"
            }
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        $iterm disconnect
        $iterm connect $net
        incr connects
    }
    close $channel
    puts "flow: eco3: $connects pins connected"

    # Metal only: every cell as it was
    if {[cell_table] ne $start_cells} {
        flow_fail "eco3: the patch changed a cell or its place"
    }
    flow_pass "eco3: every cell keeps its master and place"

    # Nets left with no load or no driver
    set open_nets 0
    foreach net [$block getNets] {
        if {![string match "eco3_*" [$net getName]]} continue
        set drivers 0
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { incr drivers } else { incr sinks }
        }
        if {$drivers != 1 || $sinks == 0} {
            puts "flow: eco3: net [$net getName] has $drivers drivers and $sinks loads"
            incr open_nets
        }
    }
    if {$open_nets} {
        flow_fail "eco3: $open_nets new nets are open or driven twice"
    }

    write_def $::env(RESULTS)/patched.def
    write_verilog -remove_cells [concat $::env(FP_TAP_CELL) $::env(FILL_CELLS)] $::env(RESULTS)/patched.v
    flow_pass "eco3: patched DEF and netlist written"
}

# ======================================================================
# Time: one mode of one DEF, before or after the wires
# ======================================================================

if {$step eq "time"} {
    set label $::env(ECO3_TIME_LABEL)
    # Patched: the released wires of every held net, extracted, and the
    # nets whose pins change estimated from placement
    switch $::env(ECO3_PARASITICS) {
        extracted {
            extract_parasitics -ext_model_file $rules -for_timing
        }
        patched {
            extract_parasitics -ext_model_file $rules -for_timing
            set spef $::env(RESULTS)/time_${label}_${mode}.spef
            write_spef $spef
            exec python3 flow/spef_filter.py --spef $spef --drop $::env(ECO3_NETS) --out $spef.held
            estimate_parasitics -placement
            read_spef $spef.held
            file delete $spef $spef.held
        }
        default { flow_fail "eco3: unknown parasitics $::env(ECO3_PARASITICS)" }
    }
    set figures [corner_figures]
    print_figures "$label, $mode" $figures

    set reports $::env(REPORTS)
    set used {}
    foreach cell [get_cells spare_g*] {
        set name [get_full_name $cell]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        foreach pin $inputs {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne "" && ![string match "spare_g*_lo_*" [get_full_name $net]]} {
                lappend used $cell
                break
            }
        }
    }
    if {[llength $used]} {
        set worst [patch_paths $used $reports/16_eco3_${label}_${mode}_patch.txt]
        dict for {key slack} $worst {
            puts [format "flow: eco3: %s, %s: worst %s through the patch %.1f ps" $label $mode $key $slack]
        }
    }

    # Clock pins of the new flops against the other sinks of their leaves
    set channel [open $reports/16_eco3_${label}_${mode}_clocks.txt w]
    foreach cell $used {
        if {![string match "*sdfh*" [get_full_name $cell]]} continue
        set clock_pin [get_pins [get_full_name $cell]/CLK]
        set leaf [get_nets -of_objects $clock_pin]
        set arrivals {}
        foreach sink [get_pins -of_objects $leaf -filter "direction == input"] {
            if {$sink ne $clock_pin} {
                lappend arrivals [get_property $sink arrival_max_rise]
            }
        }
        puts $channel [format "%-22s %-24s arrival %7.1f ps, other sinks %7.1f to %7.1f ps, slew %6.1f ps" \
            [get_full_name $cell] [get_full_name $leaf] [get_property $clock_pin arrival_max_rise] \
            [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
            [get_property $clock_pin slew_max_rise]]
    }
    close $channel

    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        > $reports/16_eco3_${label}_${mode}_timing.rpt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 \
        >> $reports/16_eco3_${label}_${mode}_timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > $reports/16_eco3_${label}_${mode}_electrical.rpt
    set channel [open $reports/16_eco3_${label}_${mode}.txt w]
    puts $channel [list label $label mode $mode figures $figures]
    close $channel
}

# ======================================================================
# Final: the routed DEF, its database, netlists and extracted timing
# ======================================================================

# The final DEF is the spliced DEF itself, so that every held net stays
# byte for byte as released; the database and netlists are read from it.
if {$step eq "final"} {
    set results $::env(RESULTS)
    set reports $::env(REPORTS)
    write_db $results/16_eco3.odb
    file copy -force $design $results/final.def
    write_verilog -remove_cells [concat $::env(FP_TAP_CELL) $::env(FILL_CELLS)] $results/final.v
    write_verilog $results/final_physical.v

    extract_parasitics -ext_model_file $rules -for_timing
    set figures [corner_figures]
    print_figures "routed, extracted" $figures
    set report $reports/16_eco3_timing.rpt
    report_clock_skew > $reports/16_eco3_skew.rpt
    report_clock_skew -hold >> $reports/16_eco3_skew.rpt
    report_checks -path_delay max -group_path_count 20 -format end > $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/16_eco3_electrical.rpt
    set channel [open $reports/16_eco3_electrical.rpt]
    set violators [regexp -all -line {VIOLATED} [read $channel]]
    close $channel
    if {$violators} {
        flow_fail "eco3: $violators slew, load or fanout violations, see $reports/16_eco3_electrical.rpt"
    }
    flow_pass "eco3: no slew, load or fanout violation"
}
