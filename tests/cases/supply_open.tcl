# ----------------------------------------------------------------------
# supply_open.tcl
# Power grid without the vias on one data macro
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/3_pdn.odb
set block [ord::get_db_block]

# Vias onto the bars of the first data macro
set macro [lindex [lsort [lmap inst [$block getInsts] {
    expr {[string match *u_data_ram_0* [$inst getName]] ? [$inst getName] : [continue]}
}]] 0]
set box [[$block findInst $macro] getBBox]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
                odb::dbSBox_destroy $sbox
            }
        }
    }
}

flow_check_supply $reports M9 -floorplanning
