# ----------------------------------------------------------------------
# 14_eco.tcl
# Kit-update ECO on the frozen routed design
# ----------------------------------------------------------------------

# ECO_STEP names the part that runs: place (edits, repair, legalization
# and global routes), route (detailed routing) or final (fill and views).
# Each part starts from the checkpoint of the one before.
set step $::env(ECO_STEP)
set_thread_count $::env(THREADS)

define_corners slow fast
switch $step {
    place   { read_db $::env(ECO_START) }
    route   { read_db $::env(RESULTS)/14_eco_place.odb }
    final   { read_db $::env(RESULTS)/14_eco_route.odb }
    default { puts "flow: FAIL eco: unknown step $step"; exit 1 }
}
source flow/read_corners.tcl

# Updated wire parasitics
# The kit update raises wire capacitance. Its layer values replace the
# kit's own, read by read_corners.tcl, for every estimate of this stage.
set kit_update $::env(KIT_UPDATE)
source $kit_update/setRC.tcl
set rules $kit_update/rcx_patterns.rules

# Banned cells
# One full cell name a line. They join the flow's own list, so that no
# repair brings one back.
set banned {}
set channel [open $kit_update/banned_cells.txt]
foreach line [split [read $channel] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {![regexp {^[A-Za-z0-9]+_ASAP7_75t_[A-Z]+$} $name]} {
        flow_fail "eco: '$name' in $kit_update/banned_cells.txt is no cell name"
    }
    dict set banned $name 1
}
close $channel
if {[dict size $banned] == 0} {
    flow_fail "eco: $kit_update/banned_cells.txt lists no cell"
}
set_dont_use [concat $::env(DONT_USE) [dict keys $banned]]

set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]

# ======================================================================
# Figures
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
        puts [format "flow: eco: %s at %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
    }
}

# Rules of the banned list
# The release names the rules that ban each cell, one cell and rule a
# line; an instance counts under every rule of its cell.
set rules_of {}
set channel [open $kit_update/banned_rules.txt]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 2 || ![dict exists $banned [lindex $line 0]]} {
        flow_fail "eco: unparsed line in $kit_update/banned_rules.txt: $line"
    }
    dict lappend rules_of {*}$line
}
close $channel
dict for {name value} $banned {
    if {![dict exists $rules_of $name]} {
        flow_fail "eco: $name has no rule in $kit_update/banned_rules.txt"
    }
}

proc count_banned {masters} {
    global banned rules_of
    set counts {total 0}
    foreach master $masters {
        if {[dict exists $banned $master]} {
            dict incr counts total
            foreach rule [dict get $rules_of $master] {
                dict incr counts $rule
            }
        }
    }
    return $counts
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

# Routed nets and a sum over their wire shapes, which changes when the
# router touches a net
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

# ======================================================================
# Place: edits, repair, legalization, global routes
# ======================================================================

if {$step eq "place"} {

    # Frozen design under the updated RC
    # Extracted with the updated rules, and estimated on its global routes,
    # as the end of the stage is.
    extract_parasitics -ext_model_file $rules -for_timing
    set extracted_before [corner_figures]
    print_figures "frozen, extracted" $extracted_before
    estimate_parasitics -global_routing
    set estimated_before [corner_figures]
    print_figures "frozen, estimated" $estimated_before

    remove_fillers
    set frozen_cells [cell_table]
    write_table $frozen_cells $reports/14_eco_frozen_cells.txt
    write_table [wire_table] $reports/14_eco_frozen_wires.txt

    # Connections of each net, to find the nets that the edits touch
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
    set frozen_nets [net_table]

    global_route -start_incremental

    # ==================================================================
    # Banned cells
    # ==================================================================

    # Families and drives
    # A name is family, drive and Vt: NAND2xp33_ASAP7_75t_R is NAND2, 0.33
    # and R. ICGx2p67DC keeps DC as part of its family.
    proc name_parts {name} {
        if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)([A-Za-z]*)_ASAP7_75t_([A-Z]+)$} $name -> base drive tail vt]} {
            return {}
        }
        set drive [string map {p .} $drive]
        if {[string index $drive 0] eq "."} {
            set drive 0$drive
        }
        return [list $base$tail $drive $vt]
    }

    proc allowed {name} {
        global banned
        if {[dict exists $banned $name]} {
            return 0
        }
        foreach pattern $::env(DONT_USE) {
            if {[string match $pattern $name]} {
                return 0
            }
        }
        return [llength [get_lib_cells -quiet */$name]]
    }

    proc signal_pins {master} {
        set pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend pins [$mterm getName]
            }
        }
        return [lsort $pins]
    }

    set family_of {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set parts [name_parts [$master getName]]
            if {[llength $parts] && [allowed [$master getName]]} {
                lassign $parts family drive vt
                dict lappend family_of $family [list $drive $vt $master]
            }
        }
    }

    # Next allowed drive of the same family and pins, above the banned one;
    # the cell's own Vt is taken where it has one.
    proc next_drive {master} {
        global family_of
        lassign [name_parts [$master getName]] family drive vt
        if {$family eq "" || ![dict exists $family_of $family]} {
            return ""
        }
        set pins [signal_pins $master]
        set best ""
        foreach candidate [dict get $family_of $family] {
            lassign $candidate other_drive other_vt other
            if {$other_drive <= $drive || [signal_pins $other] ne $pins} continue
            set rank [list [expr {$other_vt ne $vt}] $other_drive]
            if {$best eq "" || [lindex $rank 0] < [lindex $best 0] ||
                ([lindex $rank 0] == [lindex $best 0] && [lindex $rank 1] < [lindex $best 1])} {
                set best [list {*}$rank $other]
            }
        }
        return [lindex $best 2]
    }

    # Remapped gates
    # An AOI or OAI whose group has three inputs takes that group through
    # an AND3 (OAI: OR3) and keeps the rest in a smaller AOI or OAI; an
    # AOI222 or OAI222 takes its last group through an AND2 or OR2 the same
    # way. A2O1A1I becomes an AO21 ahead of a NAND2. New gates and nets are
    # named after the removed gate: NAME_eco_gate drives its output, and
    # NAME_eco_group_a drives NAME_eco_net_a for its group A. A gate and a
    # net never share a name, which the netlist reader refuses.
    set core_cells {
        AOI {{0 2} {NOR2xp67 {A B}}   {0 3} {NOR3x1 {A B C}}   {1 1} {AOI21xp5 {A1 A2 B}}
             {1 2} {AOI211xp5 {A1 A2 B C}} {2 0} {AOI22xp5 {A1 A2 B1 B2}} {2 1} {AOI221xp5 {A1 A2 B1 B2 C}}}
        OAI {{0 2} {NAND2xp5 {A B}}   {0 3} {NAND3x1 {A B C}}  {1 1} {OAI21xp5 {A1 A2 B}}
             {1 2} {OAI211xp5 {A1 A2 B C}} {2 0} {OAI22xp5 {A1 A2 B1 B2}} {2 1} {OAI221xp5 {A1 A2 B1 B2 C}}}
    }
    set group_cells {AOI {2 AND2x2 3 AND3x1} OAI {2 OR2x2 3 OR3x1}}

    proc cell_master {base vt} {
        set name ${base}_ASAP7_75t_$vt
        if {![allowed $name]} {
            flow_fail "eco: remap cell $name is banned or missing"
        }
        return [[ord::get_db] findMaster $name]
    }

    proc add_gate {name base vt x y orient pins} {
        global block
        set gate [odb::dbInst_create $block [cell_master $base $vt] $name]
        $gate setOrient $orient
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        foreach {pin net} $pins {
            [$gate findITerm $pin] connect $net
        }
        return $gate
    }

    proc remap {inst} {
        global block core_cells group_cells
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        lassign [name_parts $master] family drive vt
        lassign [$inst getLocation] x y
        set orient [$inst getOrient]
        set net_of {}
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            dict set net_of [[$iterm getMTerm] getName] [$iterm getNet]
        }
        set output [dict get $net_of Y]

        if {$family eq "A2O1A1I"} {
            odb::dbInst_destroy $inst
            set group [odb::dbNet_create $block ${name}_eco_net_a]
            add_gate ${name}_eco_group_a AO21x1 $vt $x $y $orient \
                [list A1 [dict get $net_of A1] A2 [dict get $net_of A2] B [dict get $net_of B] Y $group]
            add_gate ${name}_eco_gate NAND2xp5 $vt $x $y $orient [list A $group B [dict get $net_of C] Y $output]
            return {AO21x1 NAND2xp5}
        }
        if {![regexp {^(AOI|OAI)[0-9]+$} $family -> kind]} {
            return {}
        }

        # Inputs by group, A first
        set groups {}
        foreach pin [lsort [dict keys $net_of]] {
            if {$pin ne "Y"} {
                dict lappend groups [string index $pin 0] [dict get $net_of $pin]
            }
        }
        odb::dbInst_destroy $inst
        set added {}
        set pairs {}
        set singles {}
        dict for {letter nets} $groups {
            set size [llength $nets]
            if {$size == 3} {
                set net [odb::dbNet_create $block ${name}_eco_net_[string tolower $letter]]
                add_gate ${name}_eco_group_[string tolower $letter] [dict get $group_cells $kind 3] $vt $x $y $orient \
                    [list A [lindex $nets 0] B [lindex $nets 1] C [lindex $nets 2] Y $net]
                lappend singles $net
                lappend added [dict get $group_cells $kind 3]
            } elseif {$size == 2} {
                lappend pairs $letter $nets
            } else {
                lappend singles [lindex $nets 0]
            }
        }
        while {![dict exists [dict get $core_cells $kind] [list [expr {[llength $pairs] / 2}] [llength $singles]]]} {
            if {[llength $pairs] == 0} {
                flow_fail "eco: no remap for $name ($master)"
            }
            lassign [lrange $pairs end-1 end] letter nets
            set pairs [lrange $pairs 0 end-2]
            set net [odb::dbNet_create $block ${name}_eco_net_[string tolower $letter]]
            add_gate ${name}_eco_group_[string tolower $letter] [dict get $group_cells $kind 2] $vt $x $y $orient \
                [list A [lindex $nets 0] B [lindex $nets 1] Y $net]
            set singles [linsert $singles 0 $net]
            lappend added [dict get $group_cells $kind 2]
        }
        lassign [dict get $core_cells $kind [list [expr {[llength $pairs] / 2}] [llength $singles]]] base pins
        set inputs {}
        foreach {letter nets} $pairs {
            lappend inputs {*}$nets
        }
        lappend inputs {*}$singles
        set connections {}
        foreach pin $pins net $inputs {
            lappend connections $pin $net
        }
        add_gate ${name}_eco_gate $base $vt $x $y $orient [list {*}$connections Y $output]
        return [lsort [lappend added $base]]
    }

    set resized 0
    set remapped 0
    set gates 0
    set replaced {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![dict exists $banned [$master getName]]} continue
        set other [next_drive $master]
        if {$other ne ""} {
            if {![$inst swapMaster $other]} {
                flow_fail "eco: [$inst getName] does not take [$other getName]"
            }
            incr resized
            dict incr replaced [list [$master getName] [$other getName]]
            continue
        }
        set added [remap $inst]
        if {[llength $added] == 0} {
            flow_fail "eco: no allowed drive or remap for [$inst getName] ([$master getName])"
        }
        incr remapped
        incr gates [llength $added]
        dict incr replaced [list [$master getName] [join $added " + "]]
    }
    global_connect
    puts "flow: eco: $resized banned cells resized, $remapped remapped into $gates gates"

    # Replacement of every banned cell, with those that the design lacks
    set channel [open $reports/14_eco_replacements.rpt w]
    puts $channel [format "%-26s %9s  %s" "banned cell" instances replacement]
    foreach name [lsort [dict keys $banned]] {
        set found 0
        dict for {pair count} $replaced {
            if {[lindex $pair 0] eq $name} {
                puts $channel [format "%-26s %9d  %s" $name $count [lindex $pair 1]]
                set found 1
            }
        }
        if {$found} continue
        set master [[ord::get_db] findMaster $name]
        set other [expr {$master eq "NULL" ? "" : [next_drive $master]}]
        puts $channel [format "%-26s %9d  %s" $name 0 [expr {$other eq "" ? "remapped" : [$other getName]}]]
    }
    close $channel

    # ==================================================================
    # Legalization and routes of a session
    # ==================================================================

    # Unchanged cells are locked for the legalizer and placed again after,
    # so that only new and changed cells move.
    proc legalize {} {
        global block frozen_cells
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "PLACED"} continue
            set name [$inst getName]
            if {[dict exists $frozen_cells $name] &&
                [lindex [dict get $frozen_cells $name] 0] eq [[$inst getMaster] getName] &&
                [lindex [dict get $frozen_cells $name] 1] eq [$inst getLocation]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        puts "flow: eco: [llength $locked] unchanged cells held for legalization"
        detailed_placement
        check_placement -verbose
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
    }

    # A net is routed again when its connections changed, or one of its
    # pins moved or took another shape. A resized cell in place keeps the
    # wires of pins that are drawn alike in both masters.
    proc pin_shapes {master pin} {
        set shapes {}
        foreach mpin [[$master findMTerm $pin] getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return [lsort $shapes]
    }

    proc touched_nets {} {
        global block frozen_cells frozen_nets
        set touched {}
        dict for {name pins} [net_table] {
            if {![dict exists $frozen_nets $name] || [dict get $frozen_nets $name] ne $pins} {
                dict set touched $name 1
            }
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $frozen_cells $name]} continue
            lassign [dict get $frozen_cells $name] master location orient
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

    # A session ends with the new and changed cells legal and the wires of
    # every net touched since the freeze removed; the global routes of
    # those nets are then updated.
    proc end_session {label} {
        global block touched
        legalize
        set touched [touched_nets]
        set destroyed 0
        dict for {name value} $touched {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
                incr destroyed
            }
        }
        puts "flow: eco: $label: [dict size $touched] nets touched since the freeze, $destroyed more wires removed"
        global_route -end_incremental
        estimate_parasitics -global_routing
        set figures [corner_figures]
        print_figures "$label, estimated" $figures
        return $figures
    }

    set estimated_edited [end_session "edited"]

    # ==================================================================
    # Repair under the updated RC
    # ==================================================================

    # Each round works on the global routes of the last. Cells stay where
    # they are during repair, so that the legalizer alone moves them, and
    # only the cells on failing paths change.
    proc met {figures} {
        dict for {corner values} $figures {
            if {[lindex $values 0] < 0 || [lindex $values 2] < 0} {
                return 0
            }
        }
        return 1
    }

    set estimated_after $estimated_edited
    set round 0
    while {![met $estimated_after] && $round < $::env(ECO_REPAIR_ROUNDS)} {
        incr round
        global_route -start_incremental
        scan_en_free {
            estimate_parasitics -global_routing
            repair_design
        }
        estimate_parasitics -global_routing
        repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_cell_moves -few_cells
        repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_cell_moves
        set estimated_after [end_session "repair $round"]
    }

    set channel [open $reports/14_eco_place.txt w]
    puts $channel [list extracted_before $extracted_before estimated_before $estimated_before \
        estimated_edited $estimated_edited estimated_after $estimated_after repair_rounds $round \
        resized_banned $resized remapped $remapped remap_gates $gates touched [dict size $touched]]
    close $channel
    write_db $results/14_eco_place.odb
}

# ======================================================================
# Route: detailed routing of the touched nets
# ======================================================================

if {$step eq "route"} {

    # Macro pins
    # As in the detailed route: an M5 blockage over each fakeram pin stub
    # keeps the via off it, so the wire leaves on M4 first.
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

    # A pin without access point (DRT-1231) can stop the route on a net
    # that the ECO left alone. That net's wire is removed and the route
    # runs again, once.
    lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
    set drc_report $reports/14_eco_route_drc.rpt
    set route {
        detailed_route \
            -bottom_routing_layer $bottom_layer \
            -top_routing_layer $top_layer \
            -output_drc $drc_report \
            -droute_end_iter $::env(DRT_END_ITERATION) \
            -verbose 1
    }
    set cleared 0
    if {[catch $route message]} {
        if {![string match *DRT-1231* $message]} {
            flow_fail "eco: detailed route stopped: $message"
        }
        foreach {match name} [regexp -all -inline {net ([^ ,;:]+)} $message] {
            set net [$block findNet $name]
            if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr cleared
            }
        }
        if {$cleared == 0} {
            flow_fail "eco: detailed route stopped without access to a pin, and no net is named: $message"
        }
        puts "flow: eco: route: $cleared more wires removed for pin access"
        eval $route
    }

    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }

    set channel [open $drc_report]
    set violations [llength [lsearch -all [split [read $channel] "\n"] "violation type:*"]]
    close $channel
    puts "flow: eco: route: $violations violations left"
    set antennas [check_antennas -report_file $reports/14_eco_antenna.rpt]
    puts "flow: eco: route: $antennas antenna violations"
    if {$violations > 0} {
        flow_fail "eco: route: $violations violations, see $drc_report"
    }

    set channel [open $reports/14_eco_route.txt w]
    puts $channel [list access_cleared $cleared violations $violations antennas $antennas]
    close $channel
    write_db $results/14_eco_route.odb
}

# ======================================================================
# Final: fill and views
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

    # Port nets
    # As in the final stage: a buffer added on a port leaves the port's
    # name on the inner net, and names with bare brackets lose them.
    set renamed 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getName] eq $name} continue
        set other [$block findNet $name]
        if {$other ne "NULL"} {
            $other rename "${name}_inner"
        }
        $net rename $name
        incr renamed
    }
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] 1
    }
    foreach object [concat [$block getInsts] [$block getNets]] {
        set name [$object getName]
        if {[string first "\\" $name] >= 0 || ![regexp {\[[^\]]*\][^\]]} $name] || [dict exists $ports $name]} continue
        $object rename [string map {[ _ ] _} $name]
        incr renamed
    }
    puts "flow: views: $renamed nets and cells renamed"

    # Views
    # Written ahead of extraction, as in the final stage. The netlist comes
    # with and without the taps and fillers.
    write_db $results/14_eco.odb
    write_def $results/final.def
    write_verilog -remove_cells [concat $::env(FP_TAP_CELL) $::env(FILL_CELLS)] $results/final.v
    write_verilog $results/final_physical.v

    # ==================================================================
    # Extracted timing under the updated rules
    # ==================================================================

    extract_parasitics -ext_model_file $rules -for_timing
    set extracted_after [corner_figures]
    print_figures "ECO, extracted" $extracted_after

    set report $reports/14_eco_timing.rpt
    report_clock_skew > $reports/14_eco_skew.rpt
    report_clock_skew -hold >> $reports/14_eco_skew.rpt
    report_checks -path_delay max -group_path_count 20 -format end > $report
    report_checks -path_delay min -group_path_count 20 -format end >> $report
    report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

    scan_en_free {
        report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/14_eco_electrical.rpt
    }
    set channel [open $reports/14_eco_electrical.rpt]
    set electrical [regexp -all {VIOLATED} [read $channel]]
    close $channel
    puts "flow: eco: design rules: $electrical slew, capacitance or fanout violations"

    # SLVT share of the standard cells, taps and fillers aside
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {double($slvt) / $cells}]
    puts [format "flow: eco: cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100 * $share}]]

    # ==================================================================
    # Changes against the frozen design
    # ==================================================================

    set frozen_cells [read_table $reports/14_eco_frozen_cells.txt]
    set frozen_wires [read_table $reports/14_eco_frozen_wires.txt]
    set eco_cells [cell_table]

    set added 0
    set removed 0
    set resized 0
    set moved 0
    dict for {name values} $eco_cells {
        if {![dict exists $frozen_cells $name]} {
            incr added
            continue
        }
        lassign [dict get $frozen_cells $name] master location orient
        if {$master ne [lindex $values 0]} {
            incr resized
        }
        if {$location ne [lindex $values 1] || $orient ne [lindex $values 2]} {
            incr moved
        }
    }
    dict for {name values} $frozen_cells {
        if {![dict exists $eco_cells $name]} {
            incr removed
        }
    }
    set rerouted 0
    dict for {name signature} [wire_table] {
        if {![dict exists $frozen_wires $name] || [dict get $frozen_wires $name] ne $signature} {
            incr rerouted
        }
    }

    set frozen_masters {}
    dict for {name values} $frozen_cells {
        lappend frozen_masters [lindex $values 0]
    }
    set eco_masters {}
    dict for {name values} $eco_cells {
        lappend eco_masters [lindex $values 0]
    }
    set banned_before [count_banned $frozen_masters]
    set banned_after [count_banned $eco_masters]

    set channel [open $reports/14_eco_place.txt]
    set place [read $channel]
    close $channel
    set channel [open $reports/14_eco_route.txt]
    set route [read $channel]
    close $channel

    # ==================================================================
    # Report
    # ==================================================================

    set channel [open $reports/14_eco.rpt w]
    puts $channel "Kit-update ECO of $::env(DESIGN_TOP)"
    puts $channel "Start:     $::env(ECO_START)"
    puts $channel "Kit:       $kit_update ([dict size $banned] banned cells)"
    puts $channel ""
    puts $channel "Banned instances by rule of the release (an instance counts under each rule of its cell)"
    puts $channel [format "  %-20s %8s %8s" rule frozen ECO]
    foreach rule [lsort -unique [concat {*}[dict values $rules_of]]] {
        set before [expr {[dict exists $banned_before $rule] ? [dict get $banned_before $rule] : 0}]
        set after [expr {[dict exists $banned_after $rule] ? [dict get $banned_after $rule] : 0}]
        puts $channel [format "  %-20s %8d %8d" $rule $before $after]
    }
    set total_before [dict get $banned_before total]
    set total_after [dict get $banned_after total]
    puts $channel [format "  %-20s %8d %8d" "banned instances" $total_before $total_after]
    puts $channel ""
    puts $channel "Edits"
    puts $channel [format "  %-34s %8d" "banned cells resized" [dict get $place resized_banned]]
    puts $channel [format "  %-34s %8d" "banned cells remapped" [dict get $place remapped]]
    puts $channel [format "  %-34s %8d" "gates in their place" [dict get $place remap_gates]]
    puts $channel [format "  %-34s %8d" "repair rounds" [dict get $place repair_rounds]]
    puts $channel ""
    puts $channel "Changes against the frozen design (fillers aside)"
    puts $channel [format "  %-34s %8d" "cells added" $added]
    puts $channel [format "  %-34s %8d" "cells removed" $removed]
    puts $channel [format "  %-34s %8d" "cells resized" $resized]
    puts $channel [format "  %-34s %8d" "cells moved" $moved]
    puts $channel [format "  %-34s %8d" "nets touched by the edits" [dict get $place touched]]
    puts $channel [format "  %-34s %8d" "wires removed for pin access" [dict get $route access_cleared]]
    puts $channel [format "  %-34s %8d" "nets rerouted" $rerouted]
    puts $channel [format "  %-34s %8d" "route violations" [dict get $route violations]]
    puts $channel [format "  %-34s %8d" "antenna violations" [dict get $route antennas]]
    puts $channel [format "  %-34s %8d" "slew, load or fanout violations" $electrical]
    puts $channel [format "  %-34s %7.1f%%" "SLVT share" [expr {100 * $share}]]
    puts $channel ""
    puts $channel "Timing under the updated RC, ps (WNS, TNS)"
    puts $channel [format "  %-22s %-6s %9s %10s %9s %10s" parasitics corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
    foreach {label figures} [list "frozen, extracted" [dict get $place extracted_before] \
                                  "ECO, extracted" $extracted_after \
                                  "frozen, estimated" [dict get $place estimated_before] \
                                  "edited, estimated" [dict get $place estimated_edited] \
                                  "repaired, estimated" [dict get $place estimated_after]] {
        dict for {corner values} $figures {
            puts $channel [format "  %-22s %-6s %9.1f %10.1f %9.1f %10.1f" $label $corner {*}$values]
        }
    }
    close $channel

    puts "flow: eco: banned instances $total_before before, $total_after after"
    puts "flow: eco: cells added $added, removed $removed, resized $resized, moved $moved; nets rerouted $rerouted"
    puts "flow: eco: report $reports/14_eco.rpt"

    if {$total_after} {
        flow_fail "eco: $total_after banned instances left"
    }
    if {$share > $::env(SLVT_SHARE_MAX)} {
        flow_fail "eco: SLVT share [format %.3f $share] above $::env(SLVT_SHARE_MAX)"
    }
}
