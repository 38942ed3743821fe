# ----------------------------------------------------------------------
# routed_picture.tcl
# Picture of the routed layout
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(LAYOUT_EXTRA_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/final.def

# Fillers, the supply grid and the M9 supply pins would hide the cells
# and the signal wires; they go from this session alone.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
    }
}
save_image -width 800 $::env(RESULTS)/routed.png
