# ----------------------------------------------------------------------
# 7_detail_place.tcl
# Electrical repair and legal placement
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/6_scan_stitch.odb
set_dont_use $::env(DONT_USE)

flow_read_sdc $::env(SDC_FUNC)
flow_check_constrained $reports/7_detail_place_unconstrained.rpt

# Repair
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
