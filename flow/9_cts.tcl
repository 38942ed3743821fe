# ----------------------------------------------------------------------
# 9_cts.tcl
# Clock trees, port budgets and timing repair at both corners
# ----------------------------------------------------------------------

define_corners slow fast
read_db $::env(RESULTS)/7_detail_place.odb
source flow/read_corners.tcl

flow_read_sdc $::env(SDC_FUNC)

# Clock wires
# The trees route on the upper layers, so their estimate is M5's and not
# the platform's mean clock wire.
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# ======================================================================
# SRAM clock pins
# ======================================================================

# The tree builder puts macros on a tree of their own, clocked well ahead
# of the registers that they talk to. Their clock pins leave the clock net
# for the build and join the register tree after it.
set clock_ports {}
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        lappend clock_ports [get_name $port]
    }
}
set macro_clock_pins {}
foreach name $clock_ports {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_clock_pins $iterm $net
        }
    }
}
foreach {iterm net} $macro_clock_pins {
    $iterm disconnect
}
puts "flow: clock tree: [expr {[llength $macro_clock_pins] / 2}] macro clock pins held off the tree"

# ======================================================================
# Tree
# ======================================================================

clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -apply_ndr $::env(CTS_NDR)

# ======================================================================
# Macros onto the register tree
# ======================================================================

# Ungated leaf nets of a tree: reached from its port through tree buffers
# alone, never through a clock gate, and driving register clock pins.
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tree_leaves {root} {
    global register_clock_pins
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            set sinks 0
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
                if {[$iterm isInputSignal] && [llength $cell] && [get_property [lindex $cell 0] is_buffer]} {
                    lappend next [[output_of $inst] getNet]
                } elseif {[dict exists $register_clock_pins [$inst getName]/[[$iterm getMTerm] getName]]} {
                    incr sinks
                }
            }
            if {$sinks && [llength [$net getBTerms]] == 0} {
                lappend leaves $net
            }
        }
        set nets $next
    }
    return $leaves
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

set register_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
}

# Each macro gets a leaf buffer of its own, driven from the input net of
# the nearest register leaf buffer, so its clock pins arrive with the
# registers beside it. A fakeregfile clock pin is 25 fF, and on a register
# leaf it slowed that leaf's edge past the clock slew limit. The buffer is
# CTS_MACRO_BUFFER, sized for the two macro pins and the wire to them: a
# copy of the nearest leaf buffer was a BUFx4 at three data macros of the
# top row, whose pins then saw 106 ps slew and arrived 45 ps after the
# latest register, which set the tree's skew (73 ps against the 70 ps
# target).
set pins_of {}
foreach {iterm net} $macro_clock_pins {
    dict lappend pins_of [[$iterm getInst] getName] $iterm $net
}

set macro_buffer [[ord::get_db] findMaster $::env(CTS_MACRO_BUFFER)]
if {$macro_buffer eq "NULL"} {
    flow_fail "clock tree: no cell $::env(CTS_MACRO_BUFFER) for the macro clock pins"
}
set leaves_of {}
set index 0
dict for {name pins} $pins_of {
    set root [lindex $pins 1]
    if {![dict exists $leaves_of [$root getName]]} {
        dict set leaves_of [$root getName] [tree_leaves $root]
    }
    set sum_x 0
    set sum_y 0
    foreach {iterm net} $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [expr {[llength $pins] / 2}]
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]

    set nearest ""
    set nearest_distance 0
    foreach leaf [dict get $leaves_of [$root getName]] {
        lassign [[driver_of $leaf] getAvgXY] found leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }
    if {$nearest eq ""} {
        flow_fail "clock tree: no leaf net of [$root getName] for $name"
    }
    set leaf_buffer [[driver_of $nearest] getInst]
    set parent [[$leaf_buffer findITerm A] getNet]

    set buffer [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
    set leaf [odb::dbNet_create $block "clknet_macro_$index"]
    $leaf setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $leaf
    foreach {iterm net} $pins {
        $iterm connect $leaf
    }
    puts [format "flow: clock tree: %s on clkbuf_macro_%d (%s), fed like %s" $name $index \
        [$macro_buffer getName] [$leaf_buffer getName]]
    incr index
}
global_connect

# ======================================================================
# Port budgets
# ======================================================================

# With the tree built, the SDC counts the port budgets from the registers'
# mean clock arrival.
set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $reports/9_cts_skew.rpt
report_clock_skew -hold >> $reports/9_cts_skew.rpt
foreach corner {slow fast} {
    puts [format "flow: clock tree: mean arrival of clk at %s %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# ======================================================================
# Repair
# ======================================================================

# The scan enable tree is constant under the mission mode's case analysis,
# so its nets get no wire estimate and repair passes over them, yet their
# slew is judged in shift mode too. The case is lifted for the electrical
# repair alone.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ======================================================================
# Checks
# ======================================================================

# SLVT share of the standard cells, taps aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {double($slvt) / $cells}]
puts [format "flow: cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100 * $share}]]
if {$share > $::env(SLVT_SHARE_MAX)} {
    flow_fail "cells: SLVT share [format %.3f $share] above $::env(SLVT_SHARE_MAX)"
}

foreach corner {slow fast} {
    puts [format "flow: timing at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
flow_check_supply $reports M9

write_db $results/9_cts.odb
