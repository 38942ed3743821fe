# ----------------------------------------------------------------------
# 12_final.tcl
# Fill, final views and extracted timing
# ----------------------------------------------------------------------

define_corners slow fast
read_db $::env(RESULTS)/11_route_eco.odb
source flow/read_corners.tcl

# ======================================================================
# Fill
# ======================================================================

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
flow_check_supply $reports M9

# Every row is filled from end to end: at each height the cells take the
# whole length of the rows.
set row_length {}
foreach row [$block getRows] {
    dict incr row_length [[$row getBBox] yMin] [[$row getBBox] dx]
}
set cell_length {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict incr cell_length [[$inst getBBox] yMin] [[$inst getBBox] dx]
}
set gaps 0
dict for {y length} $row_length {
    if {![dict exists $cell_length $y] || [dict get $cell_length $y] < $length} {
        incr gaps
    }
}
if {$gaps} {
    flow_fail "fill: $gaps rows are not filled"
}
flow_pass "fill: every row is filled"

# ======================================================================
# Port nets
# ======================================================================

# A port buffer leaves the port on a new net and its old net, which still
# bears the port's name, behind the buffer. A netlist joins a port to the
# net of its name, so the two names are swapped before any view is written.
set renamed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq $name} continue
    set other [$block findNet $name]
    if {$other ne "NULL"} {
        $other rename "${name}_inner"
    }
    $net rename $name
    incr renamed
}
puts "flow: views: $renamed port nets take their port's name"

# Names made from a bus port's name, such as scan_in[0]_buffer, hold bare
# brackets inside the name, which SPEF writes escaped and the netlist does
# not, so their parasitics would be lost. Those brackets become underscores.
set ports {}
foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
}
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\" $name] >= 0 || ![regexp {\[[^\]]*\][^\]]} $name] || [dict exists $ports $name]} continue
    $object rename [string map {[ _ ] _} $name]
    incr renamed
}
puts "flow: views: $renamed names lose their bare brackets"

# ======================================================================
# Views
# ======================================================================

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db $results/12_final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(FP_TAP_CELL) $::env(FILL_CELLS)] $results/final.v

# ======================================================================
# Extracted timing
# ======================================================================

set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(KIT_UPDATE)/rcx_patterns.rules -for_timing

# Size
set cells 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "flow: size: %d cells, cell area %.1f um2, SLVT %.1f%%" $cells $area [expr {100.0 * $slvt / $cells}]]

set report $reports/12_final_timing.rpt
foreach corner {slow fast} {
    puts [format "flow: extracted at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner]]
}
report_clock_skew > $reports/12_final_skew.rpt
report_clock_skew -hold >> $reports/12_final_skew.rpt
report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
puts "flow: timing report: $report"

# Timing classes
source flow/timing_classes.tcl
report_timing_classes $reports/12_final_classes.rpt -corner slow

# Design rules, with the scan enable free as in shift mode
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/12_final_electrical.rpt
set_case_analysis 0 [get_ports scan_en]
set channel [open $reports/12_final_electrical.rpt]
set violations [regexp -all {VIOLATED} [read $channel]]
close $channel
puts "flow: design rules: $violations slew, capacitance or fanout violations"
