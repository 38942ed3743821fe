# ----------------------------------------------------------------------
# handoff_abstract.tcl
# LEF abstract and netlists of the final block
# ----------------------------------------------------------------------

read_db $::env(HANDOFF_DB)
source checks/flow_checks.tcl
set block [ord::get_db_block]
set handoff $::env(HANDOFF)

# ======================================================================
# Abstract
# ======================================================================

write_abstract_lef $handoff/rrq.lef

# ======================================================================
# Netlists
# ======================================================================

# Taps, fillers and decaps carry no logic; the logical netlist leaves them
# out by their masters, as found in the design.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match DECAP* [$master getName]]} {
        dict set physical [$master getName] 1
    }
}
puts "flow: handoff: physical cells [lsort [dict keys $physical]]"

write_verilog -remove_cells [lsort [dict keys $physical]] $handoff/rrq.v
write_verilog -include_pwr_gnd $handoff/rrq_physical.v
