# ----------------------------------------------------------------------
# read_corners.tcl
# Slow and fast corners for the stages after placement
# ----------------------------------------------------------------------

# A stage names the corners and reads its database before this file: the
# corners must be named ahead of any Liberty, and the database replaces
# every library read ahead of it, so the SLVT cells join it here.
foreach lef $::env(LAYOUT_EXTRA_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
        read_lef $lef
    }
}

foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
}

# Macros
# Only typical views exist, so both corners take the same view and the SDC
# derates it.
foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner slow $lib
    read_liberty -corner fast $lib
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
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE)
