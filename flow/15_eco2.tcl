# ----------------------------------------------------------------------
# 15_eco2.tcl
# Functional ECO on the released routed design
# ----------------------------------------------------------------------

# ECO_STEP names the part that runs: place (patch, spares, scan and clock
# leaves), hold (input hold as the chip's model sees it), repair (both
# corners), route (detailed routing), post (repair on the extracted routed
# design and its routes) or final (fill, views and report);
# def writes the placed patch's DEF. Each part starts from the checkpoint
# of the one before; place starts from the released database, whose DEF
# must match the release's checksum.
set step $::env(ECO_STEP)
set_thread_count $::env(THREADS)

define_corners slow fast
switch $step {
    place {
        # The released database is taken only if the DEF that it writes is
        # the released DEF, byte for byte.
        set start $::env(ECO2_START)
        if {![file exists $start]} {
            puts "flow: FAIL eco2: no start database $start"
            exit 1
        }
        read_db $start
        write_def $::env(RESULTS)/start.def
        set sum [lindex [exec sha256sum $::env(RESULTS)/start.def] 0]
        if {$sum ne $::env(ECO2_START_SHA256)} {
            puts "flow: FAIL eco2: $start writes a DEF with SHA-256 $sum, the release recorded $::env(ECO2_START_SHA256)"
            exit 1
        }
        file delete $::env(RESULTS)/start.def
        puts "flow: eco2: start $start matches the release (DEF SHA-256 $sum)"
    }
    hold {
        # The fast views alone, as the chip's timing model is made: both
        # corners of the database take them, since with the slow views
        # loaded beside them the fast corner's clock arrivals come out
        # wrong.
        read_db $::env(RESULTS)/15_eco2_place.odb
        foreach lef $::env(LAYOUT_EXTRA_LEFS) {
            if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
                read_lef $lef
            }
        }
        foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_LIBS)] {
            read_liberty -corner slow $lib
            read_liberty -corner fast $lib
        }
    }
    repair  { read_db $::env(RESULTS)/15_eco2_hold.odb }
    def     { read_db $::env(RESULTS)/15_eco2_hold.odb }
    route   { read_db $::env(RESULTS)/15_eco2_repair.odb }
    post    { read_db $::env(RESULTS)/15_eco2_route.odb }
    final   { read_db $::env(RESULTS)/15_eco2_post.odb }
    default { puts "flow: FAIL eco2: unknown step $step"; exit 1 }
}
if {$step eq "hold"} {
    source checks/flow_checks.tcl
    set results $::env(RESULTS)
    set reports $::env(REPORTS)
    set block [ord::get_db_block]
    set_dont_use $::env(DONT_USE)
} else {
    source flow/read_corners.tcl
}

# Updated wire parasitics and banned cells of the kit update
set kit_update $::env(KIT_UPDATE)
source $kit_update/setRC.tcl
set rules $kit_update/rcx_patterns.rules
set banned {}
set channel [open $kit_update/banned_cells.txt]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
        dict set banned $name 1
    }
}
close $channel
if {[dict size $banned] == 0} {
    flow_fail "eco2: $kit_update/banned_cells.txt lists no cell"
}
set_dont_use [concat $::env(DONT_USE) [dict keys $banned]]

set ::clock_tree_built 1
if {$step ne "hold"} {
    flow_read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
}
# The database keeps the layers and capacities of its global routes; set
# again here, they made the released routes overflow thousands of gcell
# edges in the incremental sessions.

# ======================================================================
# Tables and figures
# ======================================================================

proc corner_figures {} {
    set figures {}
    foreach corner {slow fast} {
        dict set figures $corner [list \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
            [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    return $figures
}

proc print_figures {label figures} {
    dict for {corner values} $figures {
        lassign $values setup_wns setup_tns hold_wns hold_tns
        puts [format "flow: eco2: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

# Standard and block cells, fillers aside: name, master, origin, orientation
proc cell_table {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        dict set cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

# Sum over each net's wire shapes, which changes when the router touches it
proc wire_table {} {
    set wires {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set wires [$net getName] none
            continue
        }
        set count 0
        set sum 0
        $shapes begin $wire
        while {[$shapes next $shape]} {
            incr count
            set layer [expr {[$shape isVia] ? 0 : [[$shape getTechLayer] getNumber]}]
            set sum [expr {($sum * 31 + [$shape xMin] * 7 + [$shape yMin] * 11 + [$shape xMax] * 13 +
                            [$shape yMax] * 17 + $layer) % 4294967291}]
        }
        dict set wires [$net getName] $count/$sum
    }
    return $wires
}

proc net_table {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

proc write_table {table file} {
    set channel [open $file w]
    dict for {key value} $table {
        puts $channel [list $key {*}$value]
    }
    close $channel
}

proc read_table {file} {
    set table {}
    set channel [open $file]
    foreach line [split [read $channel] "\n"] {
        if {$line eq ""} continue
        dict set table [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    return $table
}

proc scan_en_free {script} {
    unset_case_analysis [get_ports scan_en]
    uplevel 1 $script
    set_case_analysis 0 [get_ports scan_en]
}

# Worst hold slack of the paths from the data inputs
proc input_hold_slack {} {
    set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min]
    if {[llength $paths] == 0} {
        flow_fail "eco2: no hold path from the inputs"
    }
    return [get_property [lindex $paths 0] slack]
}

# After edits made through the database the timer can keep stale arrivals
# until the constraints are read again, so each repair round and figure
# starts from a fresh read.
proc refresh_timing {} {
    flow_read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# Clock port behind a flop's clock pin, through the tree and clock gates
set clock_roots {}
proc clock_root {inst} {
    global clock_roots
    set net [[$inst findITerm CLK] getNet]
    set seen {}
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return none
        }
        set name [$net getName]
        if {[dict exists $clock_roots $name]} {
            set root [dict get $clock_roots $name]
            break
        }
        lappend seen $name
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return none
        }
        set clock [$driver findITerm CLK]
        if {$clock eq "NULL"} {
            set clock [lindex [input_iterms $driver] 0]
        }
        set net [$clock getNet]
    }
    foreach name $seen {
        dict set clock_roots $name $root
    }
    return $root
}

proc is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc input_iterms {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# ======================================================================
# Legalization and routes of a session
# ======================================================================

# Cells of the start, unchanged, are locked for the legalizer and
# placed again after, so that only new and changed cells move.
proc legalize {} {
    global block start_cells
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $start_cells $name] &&
            [lindex [dict get $start_cells $name] 0] eq [[$inst getMaster] getName] &&
            [lindex [dict get $start_cells $name] 1] eq [$inst getLocation]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "flow: eco2: [llength $locked] unchanged cells held for legalization"

    # New and changed cells keep free sites on each side, so that the
    # patch does not pack its region full of pins
    set loose {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
            lappend loose [$inst getName]
        }
    }
    if {[llength $loose]} {
        set_placement_padding -instances [get_cells $loose] -left $::env(ECO2_PADDING) -right $::env(ECO2_PADDING)
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

proc pin_shapes {master pin} {
    set shapes {}
    foreach mpin [[$master findMTerm $pin] getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# A net is routed again when its connections changed, or one of its
# pins moved or took another shape.
proc touched_nets {} {
    global block start_cells start_nets
    set touched {}
    dict for {name pins} [net_table] {
        if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
            dict set touched $name 1
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_cells $name]} continue
        lassign [dict get $start_cells $name] master location orient
        set moved [expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]}]
        if {!$moved && $master eq [[$inst getMaster] getName]} continue
        set old [[ord::get_db] findMaster $master]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {$moved || [pin_shapes $old $pin] ne [pin_shapes [$inst getMaster] $pin]} {
                dict set touched [$net getName] 1
            }
        }
    }
    return $touched
}

proc end_session {label {estimate 1}} {
    global block touched
    legalize
    set touched [touched_nets]
    set destroyed 0
    dict for {name value} $touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "flow: eco2: $label: [dict size $touched] nets touched since the start, $destroyed wires removed"
    global_route -end_incremental
    estimate_parasitics -global_routing
    set figures [corner_figures]
    print_figures "$label, estimated" $figures
    return $figures
}

# ======================================================================
# Place: patch, spares, scan, clock leaves, repair, global routes
# ======================================================================

if {$step eq "place"} {

    # Released design under the updated RC
    extract_parasitics -ext_model_file $rules -for_timing
    set extracted_before [corner_figures]
    print_figures "released, extracted" $extracted_before
    estimate_parasitics -global_routing
    set estimated_before [corner_figures]
    print_figures "released, estimated" $estimated_before

    remove_fillers
    set start_cells [cell_table]
    write_table $start_cells $reports/15_eco2_start_cells.txt
    write_table [wire_table] $reports/15_eco2_start_wires.txt
    set start_nets [net_table]

    global_route -start_incremental

    # ==================================================================
    # Patch
    # ==================================================================

    # One record a line: gate, register, sink, removed or moved
    set patch {gates {} registers {} sinks {} removed_registers {} clock_moved {}}
    set channel [open $::env(ECO2_PATCH)]
    foreach line [split [read $channel] "\n"] {
        if {$line eq ""} continue
        switch [lindex $line 0] {
            gate {
                lassign $line kind name master pins
                dict set patch gates $name [dict create master $master pins $pins]
            }
            register {
                lassign $line kind name master d outputs peers
                dict lappend patch registers [dict create name $name master $master d $d outputs $outputs clock_peers $peers]
            }
            sink {
                lassign $line kind where name pin net
                if {$where eq "port"} {
                    dict lappend patch sinks [dict create port $name net $net]
                } else {
                    dict lappend patch sinks [dict create inst $name pin $pin net $net]
                }
            }
            removed {
                dict lappend patch removed_registers [lindex $line 1]
            }
            moved {
                dict lappend patch clock_moved [dict create inst [lindex $line 1] clock_peers [lindex $line 2]]
            }
            default {
                flow_fail "eco2: unparsed patch line: $line"
            }
        }
    }
    close $channel

    proc master_of {name} {
        global banned
        if {[dict exists $banned $name]} {
            flow_fail "eco2: patch cell $name is banned by the kit update"
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            flow_fail "eco2: patch cell $name is not in the kit"
        }
        return $master
    }

    # A reference names a patch net, the output of a released register,
    # clock gate or macro, a port or a constant. A port gives the output of
    # the one buffer that it drives (its input buffer, or a hold buffer in
    # its place), so that no new gate meets the port itself.
    set ties {}
    proc patch_net {reference} {
        global block ties
        lassign $reference kind name pin
        switch $kind {
            n {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $name]
                }
                return $net
            }
            q {
                set inst [$block findInst $name]
                if {$inst eq "NULL"} {
                    flow_fail "eco2: released cell $name is missing"
                }
                set iterm [$inst findITerm $pin]
                if {$iterm eq "NULL"} {
                    flow_fail "eco2: released cell $name has no pin $pin"
                }
                set net [$iterm getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block ${name}_${pin}_eco2]
                    $iterm connect $net
                }
                return $net
            }
            p {
                set bterm [$block findBTerm $name]
                if {$bterm eq "NULL"} {
                    flow_fail "eco2: no port $name"
                }
                set net [$bterm getNet]
                set loads [$net getITerms]
                if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                    flow_fail "eco2: port $name has no single buffer to take the patch's loads"
                }
                return [[output_iterm [[lindex $loads 0] getInst]] getNet]
            }
            c {
                if {![dict exists $ties $name]} {
                    set cell [expr {$name eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
                    set inst [odb::dbInst_create $block [master_of $cell] eco2_tie_$name]
                    set net [odb::dbNet_create $block eco2_tie_${name}_net]
                    [output_iterm $inst] connect $net
                    dict set ties $name $net
                }
                return [dict get $ties $name]
            }
        }
        flow_fail "eco2: unknown reference $reference"
    }

    # Gates of the new cones
    set added_insts {}
    dict for {name gate} [dict get $patch gates] {
        set inst [odb::dbInst_create $block [master_of [dict get $gate master]] $name]
        lappend added_insts $inst
    }
    dict for {name gate} [dict get $patch gates] {
        set inst [$block findInst $name]
        dict for {pin reference} [dict get $gate pins] {
            [$inst findITerm $pin] connect [patch_net $reference]
        }
    }

    # Added registers take the master of the released scan flops
    set flop_master ""
    set flop_counts {}
    foreach inst [$block getInsts] {
        if {[is_flop $inst]} {
            dict incr flop_counts [[$inst getMaster] getName]
        }
    }
    dict for {name count} $flop_counts {
        if {$flop_master eq "" || $count > [dict get $flop_counts $flop_master]} {
            set flop_master $name
        }
    }
    set new_flops {}
    # The database keeps the brackets of register names escaped, as the
    # synthesized netlist's own registers have them
    foreach register [dict get $patch registers] {
        set name [string map {[ \\[ ] \\]} [dict get $register name]]
        set inst [odb::dbInst_create $block [master_of $flop_master] $name]
        lappend added_insts $inst
        lappend new_flops $inst [dict get $register clock_peers]
        [$inst findITerm D] connect [patch_net [dict get $register d]]
        dict for {pin reference} [dict get $register outputs] {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                flow_fail "eco2: $flop_master has no pin $pin for [dict get $register name]"
            }
            $iterm connect [patch_net $reference]
        }
    }

    # Changed compare points take their new cones. An output without an
    # output buffer gets one, so that the port keeps its net.
    set rewired 0
    foreach sink [dict get $patch sinks] {
        set net [patch_net [dict get $sink net]]
        if {[dict exists $sink port]} {
            set bterm [$block findBTerm [dict get $sink port]]
            set port_net [$bterm getNet]
            set driver NULL
            foreach iterm [$port_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver $iterm
                }
            }
            if {$driver ne "NULL" && [regexp {^output[0-9]+$} [[$driver getInst] getName]]} {
                set iterm [lindex [input_iterms [$driver getInst]] 0]
            } else {
                if {$driver ne "NULL"} {
                    $driver disconnect
                }
                set buffer [odb::dbInst_create $block [master_of BUFx2_ASAP7_75t_R] eco2_port_$rewired]
                lappend added_insts $buffer
                [output_iterm $buffer] connect $port_net
                set iterm [$buffer findITerm A]
            }
        } else {
            set inst [$block findInst [dict get $sink inst]]
            if {$inst eq "NULL"} {
                flow_fail "eco2: sink [dict get $sink inst] is missing"
            }
            set iterm [$inst findITerm [dict get $sink pin]]
        }
        $iterm disconnect
        $iterm connect $net
        incr rewired
    }
    puts "flow: eco2: patch: [dict size [dict get $patch gates]] gates and [llength [dict get $patch registers]] registers added, $rewired compare points rewired"

    # ==================================================================
    # Scan chains
    # ==================================================================

    # Each flop's scan source, behind buffers and inverters: a flop or a
    # port
    proc scan_source {inst} {
        set net [[$inst findITerm SI] getNet]
        for {set depth 0} {$depth < 32} {incr depth} {
            foreach bterm [$net getBTerms] {
                return [list port [$bterm getName]]
            }
            set driver NULL
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "NULL"} {
                return [list none]
            }
            if {[is_flop $driver]} {
                return [list flop $driver]
            }
            set inputs [input_iterms $driver]
            if {[llength $inputs] != 1} {
                return [list none]
            }
            set net [[lindex $inputs 0] getNet]
        }
        return [list none]
    }

    proc chains {} {
        global block
        set next {}
        set heads {}
        foreach inst [$block getInsts] {
            if {![is_flop $inst] || [[$inst findITerm SI] getNet] eq "NULL"} continue
            set source [scan_source $inst]
            switch [lindex $source 0] {
                flop { dict set next [[lindex $source 1] getName] $inst }
                port { dict set heads [lindex $source 1] $inst }
            }
        }
        set chains {}
        dict for {port head} $heads {
            set order [list $head]
            set inst $head
            while {[dict exists $next [$inst getName]] && [llength $order] < 100000} {
                set inst [dict get $next [$inst getName]]
                lappend order $inst
            }
            dict set chains $port $order
        }
        return [list $chains $next]
    }

    lassign [chains] chain_table next_flop
    set lengths {}
    dict for {port order} $chain_table {
        dict set lengths $port [llength $order]
    }
    puts "flow: eco2: scan chains before: [dict values $lengths]"

    # Removed registers leave their chain: the successor takes the
    # predecessor's output
    foreach name [dict get $patch removed_registers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            flow_fail "eco2: removed register $name is not in the layout"
        }
        set source [scan_source $inst]
        if {[dict exists $next_flop $name] && [lindex $source 0] eq "flop"} {
            set successor [[dict get $next_flop $name] findITerm SI]
            $successor disconnect
            $successor connect [[[lindex $source 1] findITerm QN] getNet]
        } else {
            flow_fail "eco2: removed register $name is at a chain end"
        }
        odb::dbInst_destroy $inst
    }

    # ==================================================================
    # Places of the new cells
    # ==================================================================

    # Each new cell goes to the mean of the cells on its nets, new cells
    # as they are placed. Nets of more than 24 pins and the clock and scan
    # enable nets do not pull.
    set new_names {}
    foreach inst $added_insts {
        dict set new_names [$inst getName] 1
    }
    set place {}
    for {set pass 0} {$pass < 12} {incr pass} {
        foreach inst $added_insts {
            set sum_x 0
            set sum_y 0
            set count 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set pins [$net getITerms]
                if {[llength $pins] > 24} continue
                foreach other $pins {
                    set other_inst [$other getInst]
                    if {$other_inst eq $inst} continue
                    set name [$other_inst getName]
                    if {[dict exists $new_names $name]} {
                        if {![dict exists $place $name]} continue
                        lassign [dict get $place $name] x y
                    } else {
                        lassign [centre $other_inst] x y
                    }
                    set sum_x [expr {$sum_x + $x}]
                    set sum_y [expr {$sum_y + $y}]
                    incr count
                }
                foreach bterm [$net getBTerms] {
                    set box [$bterm getBBox]
                    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
                    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
                    incr count
                }
            }
            if {$count} {
                dict set place [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
            }
        }
    }
    set core [$block getCoreArea]
    set core_centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    foreach inst $added_insts {
        set name [$inst getName]
        lassign [expr {[dict exists $place $name] ? [dict get $place $name] : $core_centre}] x y
        set master [$inst getMaster]
        set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x - [$master getWidth] / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y - [$master getHeight] / 2))}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }
    foreach name [dict keys $ties] {
        set inst [$block findInst eco2_tie_$name]
        set loads [[dict get $ties $name] getITerms]
        lassign [centre [[lindex $loads end] getInst]] x y
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
    }

    # New cells go to room near their places before the legalizer: each
    # takes the nearest bin, in rings around its place, whose cells fill at
    # most ECO2_DENSITY of it, since the cones' mean places pile them up at
    # the logic that they join, which is dense already. Bins under a macro
    # count as full.
    set bin [dbu $::env(ECO2_BIN)]
    set columns [expr {([$core xMax] - [$core xMin]) / $bin}]
    set rows [expr {([$core yMax] - [$core yMin]) / $bin}]
    set fill {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set master [$inst getMaster]
        if {[dict exists $new_names [$inst getName]]} continue
        for {set column [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} \
            {$column <= min($columns - 1, ([$box xMax] - 1 - [$core xMin]) / $bin)} {incr column} {
            for {set row [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} \
                {$row <= min($rows - 1, ([$box yMax] - 1 - [$core yMin]) / $bin)} {incr row} {
                set used [expr {[dict exists $fill "$column $row"] ? [dict get $fill "$column $row"] : 0.0}]
                if {[$master isBlock]} {
                    dict set fill "$column $row" [expr {double($bin) * $bin}]
                } else {
                    dict set fill "$column $row" [expr {$used + double([$master getWidth]) * [$master getHeight]}]
                }
            }
        }
    }
    set limit [expr {$::env(ECO2_DENSITY) * $bin * $bin}]
    set spread 0
    foreach inst $added_insts {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        lassign [centre $inst] x y
        set home_column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $bin))}]
        set home_row [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $bin))}]
        set found ""
        for {set ring 0} {$ring < max($columns, $rows) && $found eq ""} {incr ring} {
            set best ""
            for {set column [expr {$home_column - $ring}]} {$column <= $home_column + $ring} {incr column} {
                for {set row [expr {$home_row - $ring}]} {$row <= $home_row + $ring} {incr row} {
                    if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} continue
                    if {max(abs($column - $home_column), abs($row - $home_row)) != $ring} continue
                    set used [expr {[dict exists $fill "$column $row"] ? [dict get $fill "$column $row"] : 0}]
                    if {$used + $area > $limit} continue
                    set gap [expr {abs($column - $home_column) + abs($row - $home_row)}]
                    if {$best eq "" || $gap < [lindex $best 0]} {
                        set best [list $gap $column $row]
                    }
                }
            }
            if {$best ne ""} {
                set found [lrange $best 1 2]
            }
        }
        if {$found eq ""} {
            flow_fail "eco2: no bin has room for [$inst getName]"
        }
        lassign $found column row
        set used [expr {[dict exists $fill "$column $row"] ? [dict get $fill "$column $row"] : 0.0}]
        dict set fill "$column $row" [expr {$used + $area}]
        if {$column != $home_column || $row != $home_row} {
            set x [expr {[$core xMin] + $column * $bin + $bin / 2}]
            set y [expr {[$core yMin] + $row * $bin + $bin / 2}]
            $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
            incr spread
        }
    }
    puts "flow: eco2: $spread of [llength $added_insts] new cells moved to bins under [expr {int(100 * $::env(ECO2_DENSITY))}]% full"

    # ==================================================================
    # Clock leaves and scan stitching of the new flops
    # ==================================================================

    # A new flop hangs on the clock leaf of the nearest released flop
    # under the same clock, and takes its scan enable net.
    proc nearest {inst names} {
        global block
        set best ""
        set best_distance 0
        set here [centre $inst]
        foreach name $names {
            set other [$block findInst $name]
            if {$other eq "NULL"} continue
            set gap [distance $here [centre $other]]
            if {$best eq "" || $gap < $best_distance} {
                set best $other
                set best_distance $gap
            }
        }
        return $best
    }

    set moved_clocks 0
    foreach moved [dict get $patch clock_moved] {
        set inst [$block findInst [dict get $moved inst]]
        set peer [nearest $inst [dict get $moved clock_peers]]
        set clock [$inst findITerm CLK]
        $clock disconnect
        $clock connect [[$peer findITerm CLK] getNet]
        incr moved_clocks
    }

    # A leaf at the fanout limit takes no more sinks, counted as new flops
    # join it
    proc open_peers {peers} {
        global block
        set open {}
        foreach name $peers {
            set other [$block findInst $name]
            if {$other eq "NULL"} continue
            if {[llength [[[$other findITerm CLK] getNet] getITerms]] < $::env(ECO2_LEAF_FANOUT)} {
                lappend open $name
            }
        }
        return $open
    }

    set stitched 0
    foreach {inst peers} $new_flops {
        set peer [nearest $inst [open_peers $peers]]
        if {$peer eq ""} {
            flow_fail "eco2: no clock peer for [$inst getName]"
        }
        [$inst findITerm CLK] connect [[$peer findITerm CLK] getNet]
        [$inst findITerm SE] connect [[$peer findITerm SE] getNet]

        # Shortest chain of the same clock root, after its flop nearest to
        # the new one whose successor has that root too
        set root [clock_root $inst]
        set port ""
        dict for {name order} $chain_table {
            if {[clock_root [lindex $order end]] ne $root} continue
            if {$port eq "" || [dict get $lengths $name] < [dict get $lengths $port]} {
                set port $name
            }
        }
        if {$port eq ""} {
            flow_fail "eco2: no scan chain ends on a flop of clock $root for [$inst getName]"
        }
        set after ""
        set after_distance 0
        foreach other [dict get $chain_table $port] {
            if {$other eq $inst || ![dict exists $next_flop [$other getName]]} continue
            if {[clock_root $other] ne $root || [clock_root [dict get $next_flop [$other getName]]] ne $root} continue
            set gap [distance [centre $inst] [centre $other]]
            if {$after eq "" || $gap < $after_distance} {
                set after $other
                set after_distance $gap
            }
        }
        if {$after eq ""} {
            flow_fail "eco2: no place in chain $port for [$inst getName]"
        }
        set successor [dict get $next_flop [$after getName]]
        [$inst findITerm SI] connect [[$after findITerm QN] getNet]
        set scan_in [$successor findITerm SI]
        $scan_in disconnect
        $scan_in connect [[$inst findITerm QN] getNet]
        dict set next_flop [$after getName] $inst
        dict set next_flop [$inst getName] $successor
        dict set chain_table $port [linsert [dict get $chain_table $port] 0 $inst]
        dict incr lengths $port
        incr stitched
    }
    puts "flow: eco2: $stitched new flops stitched, $moved_clocks flops moved to another clock leaf"
    puts "flow: eco2: scan chains after: [dict values $lengths]"

    # ==================================================================
    # Sweep
    # ==================================================================

    # Gates whose outputs nothing reads go, repeatedly. Registers, clock
    # gates, macros, taps, ties in use and spares stay.
    proc sweep {} {
        global block
        set removed 0
        set again 1
        while {$again} {
            set again 0
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] || [$master getType] ne "CORE"} continue
                set name [$inst getName]
                if {[is_flop $inst] || [string match ICG* [$master getName]] || [string match spare_* $name]} continue
                if {[$inst isDoNotTouch]} continue
                set read 0
                set outputs 0
                foreach iterm [$inst getITerms] {
                    if {![$iterm isOutputSignal]} continue
                    incr outputs
                    set net [$iterm getNet]
                    if {$net eq "NULL"} continue
                    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                        set read 1
                    }
                }
                if {$outputs == 0 || $read} continue
                set nets {}
                foreach iterm [$inst getITerms] {
                    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                        lappend nets [$iterm getNet]
                    }
                }
                odb::dbInst_destroy $inst
                incr removed
                set again 1
                foreach net $nets {
                    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
                        odb::dbNet_destroy $net
                    }
                }
            }
        }
        return $removed
    }
    set swept [sweep]
    puts "flow: eco2: $swept gates that nothing reads removed"

    # ==================================================================
    # Spare cells
    # ==================================================================

    source flow/spares.tcl
    set spares [llength [insert_spare_cells $reports/15_eco2_spares.rpt]]
    puts "flow: eco2: $spares spare cells placed"
    global_connect


    end_session "patched"
    refresh_timing
    set estimated_edited [corner_figures]
    print_figures "patched, estimated" $estimated_edited

    # Constraints as written for the hand-off, for the hold step
    write_sdc $results/15_eco2_func.sdc
    write_table $start_nets $reports/15_eco2_start_nets.txt

    set channel [open $reports/15_eco2_place.txt w]
    puts $channel [list extracted_before $extracted_before estimated_before $estimated_before \
        estimated_edited $estimated_edited \
        patch_gates [dict size [dict get $patch gates]] patch_registers [llength [dict get $patch registers]] \
        removed_registers [llength [dict get $patch removed_registers]] rewired $rewired swept $swept \
        stitched $stitched spares $spares]
    close $channel
    write_db $results/15_eco2_place.odb
}

# ======================================================================
# Hold: the inputs as the chip's timing model sees them
# ======================================================================

# The timing model is made one corner a session, without input drivers
# and with zero minimum input delay. Hold from the inputs is repaired in
# that view at the fast corner, with the paths launched by registers and
# macros left out, so that the chip needs no minimum input delay.
if {$step eq "hold"} {
    set channel [open $results/15_eco2_func.sdc]
    set text [read $channel]
    close $channel
    set channel [open $results/15_eco2_model.sdc w]
    foreach line [split $text "\n"] {
        if {![string match set_driving_cell* $line]} {
            puts $channel $line
        }
    }
    close $channel
    read_sdc $results/15_eco2_model.sdc
    set_propagated_clock [all_clocks]
    set start_cells [read_table $reports/15_eco2_start_cells.txt]
    set start_nets [read_table $reports/15_eco2_start_nets.txt]

    set launches [concat [all_registers] [get_cells -quiet *u_macro]]
    set_false_path -hold -from $launches
    global_route -start_incremental
    estimate_parasitics -global_routing
    set before [input_hold_slack]
    repair_timing -hold -hold_margin $::env(ECO2_INPUT_HOLD_MARGIN) -skip_cell_moves
    set after [input_hold_slack]
    puts [format "flow: eco2: hold: inputs at fast without drivers %.1f ps before, %.1f ps after repair" $before $after]
    unset_path_exceptions -hold -from $launches

    end_session "input hold"
    set final [input_hold_slack]
    puts [format "flow: eco2: hold: inputs at fast without drivers %.1f ps after legalization, %.1f ps for every path" \
        $final [worst_slack -min]]

    set channel [open $reports/15_eco2_hold.txt w]
    puts $channel [list before $before after $after legal $final]
    close $channel
    write_db $results/15_eco2_hold.odb
}

# ======================================================================
# DEF of the placed patch, for the early sign-off of the landing check
# ======================================================================

if {$step eq "def"} {
    write_def $results/placed.def
}

# ======================================================================
# Repair: slew, load, setup and hold at both corners
# ======================================================================

if {$step eq "repair"} {
    set start_cells [read_table $reports/15_eco2_start_cells.txt]
    set start_nets [read_table $reports/15_eco2_start_nets.txt]

    # ==================================================================
    # Repair under the updated RC
    # ==================================================================

    proc met {figures} {
        dict for {corner values} $figures {
            if {[lindex $values 0] < 0 || [lindex $values 2] < 0} {
                return 0
            }
        }
        return 1
    }

    set channel [open $reports/15_eco2_place.txt]
    set estimated_after [dict get [read $channel] estimated_edited]
    close $channel
    set round 0
    while {$round < $::env(ECO2_REPAIR_ROUNDS) && ($round == 0 || ![met $estimated_after])} {
        incr round
        global_route -start_incremental
        refresh_timing
        scan_en_free {
            estimate_parasitics -global_routing
            repair_design
        }
        estimate_parasitics -global_routing
        # The patch's cells may move on their setup paths, since the
        # spreading took some of them away from the logic that they join
        if {$::env(ECO2_SETUP_MOVES)} {
            repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN)
        } else {
            repair_timing -setup -setup_margin $::env(ECO2_SETUP_MARGIN) -skip_cell_moves
        }
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
        end_session "repair $round"
        refresh_timing
        set estimated_after [corner_figures]
        print_figures "repair $round, estimated" $estimated_after
    }


    # Repair can hang logic on a port net. Each input then drives one
    # buffer, and each output is driven by one, as at release 1.0.
    set core [$block getCoreArea]
    set clock_ports {}
    foreach clock [all_clocks] {
        lappend clock_ports [get_name $clock]
    }
    set port_buffers 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        set name [$bterm getName]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $clock_ports} continue
        set pins [$net getITerms]
        if {[llength $pins] == 1 && [regexp {^(BUF|HB)} [[[[lindex $pins 0] getInst] getMaster] getName]]} continue
        if {[llength $pins] == 0} continue
        set inner [odb::dbNet_create $block eco2_port_net_$port_buffers]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eco2_port_buffer_$port_buffers]
        foreach pin $pins {
            $pin disconnect
            $pin connect $inner
        }
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $inner
        } else {
            [$buffer findITerm A] connect $inner
            [$buffer findITerm Y] connect $net
        }
        set box [$bterm getBBox]
        set x [expr {max([$core xMin], min([$core xMax] - 2000, ([$box xMin] + [$box xMax]) / 2))}]
        set y [expr {max([$core yMin], min([$core yMax] - 2000, ([$box yMin] + [$box yMax]) / 2))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr port_buffers
        puts "flow: eco2: port $name takes a buffer again"
    }
    if {$port_buffers} {
        global_route -start_incremental
        end_session "port buffers"
        refresh_timing
        set estimated_after [corner_figures]
        print_figures "port buffers, estimated" $estimated_after
    }

    set channel [open $reports/15_eco2_repair.txt w]
    puts $channel [list estimated_after $estimated_after repair_rounds $round port_buffers $port_buffers \
        touched [dict size $touched]]
    close $channel
    write_db $results/15_eco2_repair.odb
}

# Detailed routes of the nets without wires: a further call goes on from
# the wires of the last where the count stopped falling. An M5 blockage
# over each fakeram pin stub keeps the via off it, so the wire leaves on
# M4 first. A pin without access point (DRT-1231) can stop the route on a
# net that the ECO left alone; that net's wire is removed and the route
# runs again.
proc detail_route_patch {label drc_report} {
    global block
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [odb::dbTransform [$inst getOrient] [$inst getLocation]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set pin [$box getBox]
                    $transform apply $pin
                    set above [[ord::get_db_tech] findRoutingLayer [expr {[[$box getTechLayer] getRoutingLevel] + 1}]]
                    lappend blockages [odb::dbObstruction_create $block $above \
                        [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
                }
            }
        }
    }

    lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
    set route [list detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1]
    set cleared 0
    if {[catch $route message]} {
        if {![string match *DRT-1231* $message]} {
            flow_fail "eco2: $label: detailed route stopped: $message"
        }
        foreach {match name} [regexp -all -inline {net ([^ ,;:]+)} $message] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} {
            flow_fail "eco2: $label: detailed route stopped without access to a pin, and no net is named: $message"
        }
        puts "flow: eco2: $label: $cleared more wires removed for pin access"
        eval $route
    }
    set violations [route_violations $drc_report]
    set calls 1
    while {$violations > 0 && $calls < $::env(ECO2_ROUTE_CALLS)} {
        puts "flow: eco2: $label: call $calls left $violations violations"
        incr calls
        eval $route
        set violations [route_violations $drc_report]
    }
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
    puts "flow: eco2: $label: $violations violations left after $calls calls"
    return [list $cleared $violations $calls]
}

proc route_violations {report} {
    set channel [open $report]
    set count [llength [lsearch -all [split [read $channel] "\n"] "violation type:*"]]
    close $channel
    return $count
}

# ======================================================================
# Route: detailed routing of the touched nets
# ======================================================================

# The router takes more threads than the other steps; its count is fixed
# as well, so that a rerun repeats
if {$step eq "route"} {
    set_thread_count $::env(ECO2_ROUTE_THREADS)
    lassign [detail_route_patch route $reports/15_eco2_route_drc.rpt] cleared violations calls
    set antennas [check_antennas -report_file $reports/15_eco2_antenna.rpt]
    puts "flow: eco2: route: $antennas antenna violations"
    if {$violations > 0} {
        flow_fail "eco2: route: $violations violations, see $reports/15_eco2_route_drc.rpt"
    }
    set channel [open $reports/15_eco2_route.txt w]
    puts $channel [list access_cleared $cleared violations $violations antennas $antennas]
    close $channel
    write_db $results/15_eco2_route.odb
}

# ======================================================================
# Post-route repair on extracted parasitics
# ======================================================================

# The estimates of the patch's spread nets differ from their wires by
# tens of ps either way, so the last setup and hold misses are repaired on
# the extracted routed design. Only cells that the repair changes move,
# and only the nets that it touches are routed again.
if {$step eq "post"} {
    set start_cells [cell_table]
    set start_nets [net_table]
    extract_parasitics -ext_model_file $rules -for_timing
    set extracted_routed [corner_figures]
    print_figures "routed, extracted" $extracted_routed
    global_route -start_incremental
    if {$::env(ECO2_POST_REPAIR)} {
        scan_en_free {
            repair_design
        }
        repair_timing -setup -setup_margin $::env(ECO2_POST_SETUP_MARGIN) -skip_cell_moves
        repair_timing -hold -hold_margin $::env(ECO2_POST_HOLD_MARGIN) -skip_cell_moves
    }
    end_session "post-route repair" 0
    set_thread_count $::env(ECO2_ROUTE_THREADS)
    lassign [detail_route_patch "post-route repair" $reports/15_eco2_post_drc.rpt] cleared violations calls
    set antennas [check_antennas -report_file $reports/15_eco2_post_antenna.rpt]
    puts "flow: eco2: post-route repair: $antennas antenna violations"
    if {$violations > 0} {
        flow_fail "eco2: post-route repair: $violations violations, see $reports/15_eco2_post_drc.rpt"
    }
    set channel [open $reports/15_eco2_post.txt w]
    puts $channel [list extracted_routed $extracted_routed violations $violations antennas $antennas \
        touched [dict size $touched]]
    close $channel
    write_db $results/15_eco2_post.odb
}

# ======================================================================
# Final: fill, views and report
# ======================================================================

if {$step eq "final"} {

    filler_placement $::env(FILL_CELLS)
    check_placement -verbose
    global_connect
    flow_check_supply $reports M9

    # Every row is filled from end to end
    set row_length {}
    foreach row [$block getRows] {
        dict incr row_length [[$row getBBox] yMin] [[$row getBBox] dx]
    }
    set cell_length {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        dict incr cell_length [[$inst getBBox] yMin] [[$inst getBBox] dx]
    }
    set gaps 0
    dict for {y length} $row_length {
        if {![dict exists $cell_length $y] || [dict get $cell_length $y] < $length} {
            incr gaps
        }
    }
    if {$gaps} {
        flow_fail "fill: $gaps rows are not filled"
    }
    flow_pass "fill: every row is filled"

    # Views
    write_db $results/15_eco2.odb
    write_def $results/final.def
    write_verilog -remove_cells [concat $::env(FP_TAP_CELL) $::env(FILL_CELLS)] $results/final.v
    write_verilog $results/final_physical.v

    # ==================================================================
    # Extracted timing under the updated rules
    # ==================================================================

    extract_parasitics -ext_model_file $rules -for_timing
    set extracted_after [corner_figures]
    print_figures "ECO, extracted" $extracted_after

    set report $reports/15_eco2_timing.rpt
    report_clock_skew > $reports/15_eco2_skew.rpt
    report_clock_skew -hold >> $reports/15_eco2_skew.rpt
    report_checks -path_delay max -group_path_count 20 -format end > $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

    scan_en_free {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/15_eco2_electrical.rpt
    }
    set channel [open $reports/15_eco2_electrical.rpt]
    set electrical [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "flow: eco2: design rules: $electrical slew, capacitance or fanout violations"

    # Cells, spares apart, and the SLVT share of the standard cells
    set cells 0
    set spares 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match spare_* [$inst getName]]} {
            incr spares
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "flow: eco2: cells: %d and %d spares, SLVT %d (%.1f%%)" $cells $spares $slvt [expr {100 * $share}]]

    # ==================================================================
    # Changes against the released design
    # ==================================================================

    set start_cells [read_table $reports/15_eco2_start_cells.txt]
    set start_wires [read_table $reports/15_eco2_start_wires.txt]
    set eco_cells [cell_table]
    set added 0
    set added_spares 0
    set removed 0
    set resized 0
    set moved 0
    dict for {name values} $eco_cells {
        if {![dict exists $start_cells $name]} {
            if {[string match spare_* $name]} {
                incr added_spares
            } else {
                incr added
            }
            continue
        }
        lassign [dict get $start_cells $name] master location orient
        if {$master ne [lindex $values 0]} {
            incr resized
        }
        if {$location ne [lindex $values 1] || $orient ne [lindex $values 2]} {
            incr moved
        }
    }
    dict for {name values} $start_cells {
        if {![dict exists $eco_cells $name]} {
            incr removed
        }
    }
    set rerouted 0
    dict for {name signature} [wire_table] {
        if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $signature} {
            incr rerouted
        }
    }
    set banned_left 0
    dict for {name values} $eco_cells {
        if {[dict exists $banned [lindex $values 0]]} {
            incr banned_left
        }
    }

    set channel [open $reports/15_eco2_place.txt]
    set place [read $channel]
    close $channel
    set channel [open $reports/15_eco2_repair.txt]
    set place [dict merge $place [read $channel]]
    close $channel
    set channel [open $reports/15_eco2_post.txt]
    set post [read $channel]
    close $channel
    set channel [open $reports/15_eco2_route.txt]
    set route [read $channel]
    close $channel

    set channel [open $reports/15_eco2.rpt w]
    puts $channel "Functional ECO of $::env(DESIGN_TOP)"
    puts $channel "Start:     $::env(ECO2_START) (DEF SHA-256 $::env(ECO2_START_SHA256))"
    puts $channel "Patch:     $::env(ECO2_PATCH)"
    puts $channel ""
    puts $channel "Patch"
    puts $channel [format "  %-34s %8d" "gates added by the patch" [dict get $place patch_gates]]
    puts $channel [format "  %-34s %8d" "registers added" [dict get $place patch_registers]]
    puts $channel [format "  %-34s %8d" "registers removed" [dict get $place removed_registers]]
    puts $channel [format "  %-34s %8d" "compare points rewired" [dict get $place rewired]]
    puts $channel [format "  %-34s %8d" "gates swept" [dict get $place swept]]
    puts $channel [format "  %-34s %8d" "new flops stitched" [dict get $place stitched]]
    puts $channel [format "  %-34s %8d" "spare cells" [dict get $place spares]]
    puts $channel [format "  %-34s %8d" "repair rounds" [dict get $place repair_rounds]]
    puts $channel ""
    puts $channel "Changes against the released design (fillers and spares aside)"
    puts $channel [format "  %-34s %8d" "cells added" $added]
    puts $channel [format "  %-34s %8d" "cells removed" $removed]
    puts $channel [format "  %-34s %8d" "cells resized" $resized]
    puts $channel [format "  %-34s %8d" "cells moved" $moved]
    puts $channel [format "  %-34s %8d" "spare cells added" $added_spares]
    puts $channel [format "  %-34s %8d" "nets touched by the edits" [dict get $place touched]]
    puts $channel [format "  %-34s %8d" "wires removed for pin access" [dict get $route access_cleared]]
    puts $channel [format "  %-34s %8d" "nets rerouted" $rerouted]
    puts $channel [format "  %-34s %8d" "route violations" [dict get $route violations]]
    puts $channel [format "  %-34s %8d" "antenna violations" [dict get $route antennas]]
    puts $channel [format "  %-34s %8d" "nets touched after routing" [dict get $post touched]]
    puts $channel [format "  %-34s %8d" "route violations after repair" [dict get $post violations]]
    puts $channel [format "  %-34s %8d" "slew, load or fanout violations" $electrical]
    puts $channel [format "  %-34s %8d" "banned instances" $banned_left]
    puts $channel [format "  %-34s %8d" "cells, spares aside" $cells]
    puts $channel [format "  %-34s %7.1f%%" "SLVT share" [expr {100 * $share}]]
    puts $channel ""
    puts $channel "Timing under the updated RC, ps (WNS, TNS)"
    puts $channel [format "  %-22s %-6s %9s %10s %9s %10s" parasitics corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach {label figures} [list "released, extracted" [dict get $place extracted_before] \
                                  "routed, extracted" [dict get $post extracted_routed] \
                                  "ECO, extracted" $extracted_after \
                                  "released, estimated" [dict get $place estimated_before] \
                                  "patched, estimated" [dict get $place estimated_edited] \
                                  "repaired, estimated" [dict get $place estimated_after]] {
        dict for {corner values} $figures {
            puts $channel [format "  %-22s %-6s %9.1f %10.1f %9.1f %10.1f" $label $corner {*}$values]
        }
    }
    set channel_hold [open $reports/15_eco2_hold.txt]
    set hold [read $channel_hold]
    close $channel_hold
    puts $channel ""
    puts $channel "Hold from the inputs at FF without input drivers, global-route estimate, ps"
    puts $channel [format "  %-34s %8.1f" "before repair" [dict get $hold before]]
    puts $channel [format "  %-34s %8.1f" "after repair" [dict get $hold after]]
    puts $channel [format "  %-34s %8.1f" "after legalization" [dict get $hold legal]]
    close $channel

    puts "flow: eco2: cells added $added, removed $removed, resized $resized, moved $moved; spares $added_spares; nets rerouted $rerouted"
    puts "flow: eco2: report $reports/15_eco2.rpt"
    if {$banned_left} {
        flow_fail "eco2: $banned_left banned instances"
    }
    if {$share > $::env(SLVT_SHARE_MAX)} {
        flow_fail "eco2: SLVT share [format %.3f $share] above $::env(SLVT_SHARE_MAX)"
    }
}
