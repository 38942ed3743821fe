# ----------------------------------------------------------------------
# patch_picture.tcl
# Picture of a metal-only patch's wires
# ----------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(LAYOUT_EXTRA_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(RESULTS)/final.def

# Patch nets, first word of each line
set patch {}
set channel [open $::env(PATCH_NETS)]
foreach line [split [read $channel] "\n"] {
    set name [lindex [string trim $line] 0]
    if {$name ne "" && ![string match "#*" $name]} {
        dict set patch $name 1
    }
}
close $channel

# Fillers, the supply grid and every wire outside the patch go from this
# session alone, so that the patch's wires stand out over the cells.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        continue
    }
    if {![dict exists $patch [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
save_image -width 1000 $::env(RESULTS)/patch.png
save_image -area $::env(PATCH_AREA) -width 1000 $::env(RESULTS)/patch_zoom.png
