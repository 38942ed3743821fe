# ----------------------------------------------------------------------
# 6_scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/5_global_place.odb
set db [ord::get_db]
set block [ord::get_db_block]

set chains $::env(SCAN_CHAINS)
set core_chains [expr {$chains - 1}]

# ======================================================================
# Flops by clock
# ======================================================================

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The clock of a flop is the port that its CLK net reaches back through
# clock gates and buffers.
proc clock_root {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match HB* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return [[lindex [$net getBTerms] 0] getName]
}

set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq $::env(SCAN_CORE_CLOCK)} {
        lappend core_flops $inst
    } elseif {$root eq $::env(SCAN_CONFIG_CLOCK)} {
        lappend config_flops $inst
    } else {
        flow_fail "scan stitch: [$inst getName] is clocked from '$root'"
    }
}

# ======================================================================
# Order
# ======================================================================

# Core flops are cut into vertical strips of equal count, one a chain, and
# each strip is walked in rows of 5 um, west to east and back, so that no
# scan wire runs far.
proc walk {flops} {
    set band [dbu 5.0]
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {$y / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc by_x {flops} {
    set keyed [lmap inst $flops { list [lindex [centre $inst] 0] $inst }]
    return [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
}

set ordered [by_x $core_flops]
set count [llength $ordered]
set orders {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend orders [walk [lrange $ordered $first $last]]
}
lappend orders [walk $config_flops]

# A chain must not end on a synchronizer's first stage, whose output is
# metastable until the second stage takes it: such a flop moves forward.
proc clear_end {order} {
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [string match *stage1_q* [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index == [llength $order] - 1} {
        return $order
    }
    set last [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $last]]
}
set orders [lmap order $orders { clear_end $order }]

# ======================================================================
# Stitch
# ======================================================================

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Port buffer
# A buffer next to the pin, between the port and its old net.
proc port_buffer {name} {
    global block db
    set bterm [$block findBTerm $name]
    set inner [$bterm getNet]
    set outer [odb::dbNet_create $block "${name}_port"]
    $bterm connect $outer
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] "${name}_buffer"]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $outer
        [$buffer findITerm Y] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $outer
    }
}

# scan_in[i] -> SI ... QN -> SI ... QN -> scan_out[i]. The RTL ties each
# scan output low; its tie cell goes once the port has a chain.
set record {}
set chain 0
foreach order $orders {
    set net [port_net "scan_in\[$chain\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_link_[$inst getId]"]
            [$inst findITerm QN] connect $net
        }
    }

    # Output gate
    # The chain's end passes an AND with scan_en, placed at the pin.
    set gate [odb::dbInst_create $block [$db findMaster $::env(SCAN_OUTPUT_GATE)] "scan_out_gate_$chain"]
    set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net scan_en]
    [$gate findITerm Y] connect $gated

    set out [$block findBTerm "scan_out\[$chain\]"]
    set box [[lindex [$out getBPins] 0] getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    set old [$out getNet]
    $out connect $gated
    if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    port_buffer "scan_in\[$chain\]"
    port_buffer "scan_out\[$chain\]"
    lappend record [list $chain [llength $order] [lmap inst $order { $inst getName }]]
    incr chain
}

# ======================================================================
# Scan enable tree
# ======================================================================

# Each group of SCAN_ENABLE_FANOUT neighbours along a chain gets a buffer at
# its centre, and the buffers are grouped the same way again, so the port
# drives a few dozen loads.
set buffer_master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
set fanout $::env(SCAN_ENABLE_FANOUT)
set buffers 0

proc drive_groups {loads level} {
    global block buffer_master fanout buffers
    set drivers {}
    for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
        set group [lrange $loads $first [expr {$first + $fanout - 1}]]
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "scan_enable_buffer_${level}_[llength $drivers]"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "scan_enable_${level}_[llength $drivers]"]
        [$buffer findITerm Y] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend drivers [$buffer findITerm A]
        incr buffers
    }
    return $drivers
}

set enables {}
foreach order $orders {
    foreach inst $order {
        lappend enables [$inst findITerm SE]
    }
}
set level 0
while {[llength $enables] > 1} {
    set enables [drive_groups $enables $level]
    incr level
}

# The last buffer of the tree stands at the port and is its port buffer.
set root [[lindex $enables 0] getInst]
set pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
$root setLocation [$pin xMin] [$pin yMin]
[lindex $enables 0] connect [port_net scan_en]
global_connect

# ======================================================================
# Record
# ======================================================================

set lengths {}
set channel [open $reports/6_scan_chains.json w]
puts $channel "\{\"chains\": \["
foreach item $record {
    lassign $item chain length names
    lappend lengths $length
    set flops [join [lmap name $names { format {"%s"} [string map {\\ \\\\ \" \\\"} $name] }] ", "]
    puts $channel "  \{\"chain\": $chain, \"flops\": \[$flops\]\}[expr {$chain < $chains - 1 ? {,} : {}}]"
}
puts $channel "\], \"scan_enable_buffers\": $buffers\}"
close $channel
puts "flow: scan stitch: $chains chains of $lengths flops, $buffers scan enable buffers in $level levels"

write_db $results/6_scan_stitch.odb
