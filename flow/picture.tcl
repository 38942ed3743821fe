# ----------------------------------------------------------------------
# picture.tcl
# Picture of the placed layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/placed.def

# Cells and macros show only without the supply grid, which goes from
# this session alone
foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
        odb::dbSWire_destroy $swire
    }
}
save_image -width 1600 $::env(RESULTS)/placed.png
