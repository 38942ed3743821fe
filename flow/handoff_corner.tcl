# ----------------------------------------------------------------------
# handoff_corner.tcl
# Parasitics and timing model at one corner
# ----------------------------------------------------------------------

# One corner a session, so that a model never carries another corner's
# figures.
read_db $::env(HANDOFF_DB)
foreach lef $::env(LAYOUT_EXTRA_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}
foreach lib [concat $::env(HANDOFF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
source checks/flow_checks.tcl

set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF)

# ======================================================================
# Parasitics
# ======================================================================

extract_parasitics -ext_model_file $::env(HANDOFF_RULES) -for_timing
write_spef $handoff/rrq_$corner.spef
read_spef $handoff/rrq_$corner.spef

# ======================================================================
# Timing model
# ======================================================================

flow_read_sdc $::env(HANDOFF_SDC)
puts [format "flow: handoff: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner \
    [worst_slack -max] [worst_slack -min]]
write_timing_model -library_name rrq_[string tolower $corner] -cell_name rrq $handoff/rrq_$corner.lib
