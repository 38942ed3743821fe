# ----------------------------------------------------------------------
# read_kit.tcl
# Kit views and checks for every layout stage
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# Wire parasitics
# The kit gives M8 and M9 no resistance, which stops the grid analysis;
# the values are those of its extraction rules.
source flow/kit_release.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1

source checks/flow_checks.tcl
set results $::env(RESULTS)
set reports $::env(REPORTS)
