# ----------------------------------------------------------------------
# clock_report.tcl
# Clock insertion delay, skew and port register spread
# ----------------------------------------------------------------------

# A script error is a failed check, never a silent pass
proc clock_fail {text} {
    puts "clock_report: FAIL $text"
    exit 1
}

if {[catch {

# ======================================================================
# Design
# ======================================================================

foreach name {CLOCK_DESIGN CLOCK_SDC CLOCK_LEFS CLOCK_LIBS CLOCK_MAX_LATENCY CLOCK_MAX_SKEW
              CLOCK_LIMIT_LATENCY CLOCK_LIMIT_SKEW PLATFORM_DIR} {
    if {![info exists ::env($name)]} {
        clock_fail "$name is not set"
    }
}
set design $::env(CLOCK_DESIGN)
foreach file [concat $design $::env(CLOCK_SDC) $::env(CLOCK_LEFS) $::env(CLOCK_LIBS)] {
    if {![file readable $file]} {
        clock_fail "cannot read $file"
    }
}

# Views of every Vt, so that any cell of a later netlist is timed
foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
}
if {[file extension $design] eq ".def"} {
    foreach lef $::env(CLOCK_LEFS) {
        read_lef $lef
    }
    read_def $design
} else {
    read_db $design
}
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $::env(CLOCK_SDC)

# Parasitics
# Extracted ones where given, else estimated from the placement.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted"
} else {
    estimate_parasitics -placement
    set parasitics "estimated"
}

# Arrivals are taken at SS without the OCV derates, as the tree is built
unset_timing_derate

set block [ord::get_db_block]
set clocks {clk cfg_clk}

# ======================================================================
# Tree
# ======================================================================

# Without a tree the clock port drives its registers itself, and any
# propagated figure would be the delay of one huge net.
set untreed {}
foreach clock $clocks {
    set sinks [all_registers -clock $clock -clock_pins]
    set names [dict create]
    foreach pin $sinks {
        dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
    set direct 0
    set net [[$block findBTerm $clock] getNet]
    foreach iterm [$net getITerms] {
        if {[dict exists $names [[$iterm getInst] getName]]} {
            incr direct
        }
    }
    set sink_count($clock) [llength $sinks]
    if {$direct > 0} {
        puts "clock_report: $clock has no clock tree, $direct of [llength $sinks] sinks on the port net"
        lappend untreed $clock
    }
}
if {[llength $untreed] > 0} {
    clock_fail "no clock tree for [join $untreed { and }] in $design (ideal clocks)"
}

set_propagated_clock [all_clocks]

# ======================================================================
# Latency and skew
# ======================================================================

set max_latency $::env(CLOCK_MAX_LATENCY)
set max_skew    $::env(CLOCK_MAX_SKEW)
set faults {}

foreach clock $clocks {
    set latencies {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival > 1e6} {
            lappend faults "$clock sink [get_full_name $pin] has no arrival"
            continue
        }
        set instance [get_full_name [get_cells -of_objects $pin]]
        dict set latencies $instance $arrival
    }
    set values [dict values $latencies]
    if {[llength $values] == 0} {
        lappend faults "$clock has no sinks"
        continue
    }
    set latest   [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mean     [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew     [expr {$latest - $earliest}]
    set latency_of($clock) $latencies
    puts [format "clock_report: %-8s %6d sinks  latency max %6.1f mean %6.1f  skew %5.1f ps  (target %s/%s, limit %s/%s)" \
        $clock [llength $values] $latest $mean $skew $max_latency $max_skew \
        $::env(CLOCK_LIMIT_LATENCY) $::env(CLOCK_LIMIT_SKEW)]
    if {$latest > $max_latency} {
        lappend faults [format "%s insertion delay %.1f ps over %s" $clock $latest $max_latency]
    }
    if {$skew > $max_skew} {
        lappend faults [format "%s skew %.1f ps over %s" $clock $skew $max_skew]
    }
}

# ======================================================================
# Port registers
# ======================================================================

# Registers that take an axi_, cxl_ or mem_ input or drive such an output
set inputs  [get_ports -quiet {axi_* cxl_* mem_*} -filter "direction == input"]
set outputs [get_ports -quiet {axi_* cxl_* mem_*} -filter "direction == output"]
set port_cells [concat \
    [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]

foreach clock $clocks {
    if {![info exists latency_of($clock)]} continue
    set values {}
    foreach cell $port_cells {
        set name [get_full_name $cell]
        if {[dict exists $latency_of($clock) $name]} {
            dict set values $name [dict get $latency_of($clock) $name]
        }
    }
    if {[dict size $values] == 0} continue
    set values [dict values $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set spread 0.0
    foreach value $values {
        set spread [expr {max($spread, abs($value - $mean))}]
    }
    set period [get_property [get_clocks $clock] period]
    set allowed [expr {max(0.05 * $period, 30.0)}]
    puts [format "clock_report: %-8s %6d port registers  mean %6.1f  spread %5.1f ps  (allowed %.1f)" \
        $clock [llength $values] $mean $spread $allowed]
    if {$spread > $allowed} {
        lappend faults [format "%s port registers spread %.1f ps over %.1f" $clock $spread $allowed]
    }
}
if {[llength $port_cells] == 0} {
    lappend faults "no port registers found"
}

# ======================================================================
# Verdict
# ======================================================================

foreach fault $faults {
    puts "clock_report: $fault"
}
if {[llength $faults] > 0} {
    clock_fail "[llength $faults] faults at SS, $parasitics parasitics, in $design"
}
puts "clock_report: PASS clk and cfg_clk at SS, $parasitics parasitics, in $design"

} message]} {
    clock_fail "script error: $message"
}
exit 0
