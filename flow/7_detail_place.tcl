# ----------------------------------------------------------------------
# 7_detail_place.tcl
# Electrical repair and legal placement
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/6_scan_stitch.odb
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)

flow_read_sdc $::env(SDC_FUNC)
flow_check_constrained $reports/7_detail_place_unconstrained.rpt

# ======================================================================
# Spares
# ======================================================================

# The reserve for later metal fixes joins the scan netlist ahead of any
# repair, so the starting utilization counts it.
source flow/spares.tcl
set spare_area 0.0
foreach inst [insert_spare_cells $reports/7_spares.rpt] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Starting utilization
# The synthesized cells with the spares, as the outline was sized, and the
# scan netlist with the spares as placed.
set channel [open $reports/2_floorplan.json]
set floorplan [read $channel]
close $channel
regexp {"cell_area": ([0-9.]+)} $floorplan -> synthesized_area
regexp {"macro_area": ([0-9.]+)} $floorplan -> macro_area
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set scan_area [expr {$scan_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_synthesized [expr {($synthesized_area + $spare_area + $macro_area) / $core_area}]
set start_scan [expr {($scan_area + $macro_area) / $core_area}]
puts [format "flow: start: synthesized cells %.1f um2 and spares %.1f um2, utilization %.2f%%" \
    $synthesized_area $spare_area [expr {100 * $start_synthesized}]]
puts [format "flow: start: scan netlist with spares %.1f um2, utilization %.2f%%" $scan_area [expr {100 * $start_scan}]]
set channel [open $reports/7_start.json w]
puts $channel [format "{\"synthesized_area\": %.3f, \"spare_area\": %.3f, \"scan_area\": %.3f, \"macro_area\": %.3f, \"core_area\": %.3f}" \
    $synthesized_area $spare_area $scan_area $macro_area $core_area]
close $channel

# ======================================================================
# Repair
# ======================================================================

# Slew, capacitance and fan-out of the SDC and Liberty, on the placed wires.
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
check_placement -verbose

flow_check_supply $reports M9

# ======================================================================
# Views
# ======================================================================

write_db $results/7_detail_place.odb
write_def $results/placed.def
write_verilog -remove_cells $::env(FP_TAP_CELL) $results/7_detail_place.v

# Functional netlist
# The same netlist without the scan outputs, which the RTL ties low.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog -remove_cells $::env(FP_TAP_CELL) $results/7_detail_place_func.v
