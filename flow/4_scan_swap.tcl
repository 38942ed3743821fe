# ----------------------------------------------------------------------
# 4_scan_swap.tcl
# Every flop becomes its mux-D scan twin
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/3_pdn.odb
set db [ord::get_db]
set block [ord::get_db_block]

# ======================================================================
# Swap
# ======================================================================

# DFFHQNxN becomes SDFHxN of the same Vt (DFFLQN likewise SDFL). Both give
# QN = !D while SE is 0, so the logic is unchanged. The new flop keeps the
# name; SE and SI are left for the stitch after placement.
set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> edge drive vt]} {
        lappend flops $inst "SDF${edge}x${drive}_ASAP7_75t_$vt"
    }
}

foreach {inst twin_name} $flops {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        flow_fail "scan swap: no scan twin $twin_name for [$inst getName]"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
}
global_connect

# ======================================================================
# Check
# ======================================================================

set plain 0
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DH* $master] || [string match DL* $master]} {
        puts "flow: not scannable: [$inst getName] ($master)"
        incr plain
    }
    if {[string match SDF* $master]} {
        incr scan
    }
}
if {$plain} {
    flow_fail "scan swap: $plain flops have no scan twin"
}
puts "flow: scan swap: [expr {[llength $flops] / 2}] flops swapped, $scan scan flops"
flow_check_supply $reports M9 -floorplanning

write_db $results/4_scan_swap.odb
