# ----------------------------------------------------------------------
# synthesis.tcl
# Gate netlist of rrq from the RTL
# ----------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set results  $::env(SYNTH_RESULTS)

# Libraries
# The first file sets the units (ps, fF), so the LVT sequential library
# leads; each cell's Vt is then chosen by slack and leakage. The macros'
# views come last.
set_thread_count $::env(THREADS)
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)

# Registers
# Registers stay as written so that the RTL sign-off check and the scan
# chains see every flop; a flop never holds its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top -ignore_assertions $::env(SYNTH_RTL)

# Constraints
# The functional SDC sources the sign-off helper for its port budgets.
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $results/1_synth_stages

write_netlist $results/1_synth.v
report_results > $::env(SYNTH_REPORTS)/1_synth_results.rpt
report_cell_usage > $::env(SYNTH_REPORTS)/1_synth_cells.rpt
report_estimate -path_count 4 > $::env(SYNTH_REPORTS)/1_synth_estimate.rpt
report_checks -path_count 20 > $::env(SYNTH_REPORTS)/1_synth_paths.rpt
