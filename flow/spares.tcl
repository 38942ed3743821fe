# ----------------------------------------------------------------------
# spares.tcl
# Spare cell groups for a functional ECO
# ----------------------------------------------------------------------

namespace eval spares {

    # Defaults, each replaced by the environment variable of its name
    variable defaults {
        SPARE_GATES        400
        SPARE_FLOPS        32
        SPARE_GRID         6x3
        SPARE_FOCUS        {u_flip_tracker* u_issue* u_bias_cache*}
        SPARE_FOCUS_WEIGHT 4
        SPARE_TIE_FANOUT   24
        SPARE_MARGIN       1.0
        SPARE_VT           {}
        SPARE_FLOP_MIN     0
        SPARE_CORNER_BINS  {}
        SPARE_CORNER_FLOPS 0
    }

    # Gates of one group
    # No third drive and no three-input group, which the kit update bans.
    # The kit has no 2-input mux: AOI22 takes its place.
    variable group_gates {
        INVx1    2
        INVx2    1
        BUFx2    2
        NAND2xp5 2
        NAND2x1  1
        NOR2xp67 2
        NOR2x1   1
        AND2x2   1
        OR2x2    1
        XOR2xp5  1
        AOI22xp5 2
    }
    variable flop   SDFHx1
    variable tie    TIELOx1
    variable prefix spare_
}

# ======================================================================
# Settings and cells
# ======================================================================

proc spares::setting {name} {
    variable defaults
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return [dict get $defaults $name]
}

proc spares::fail {what} {
    if {[llength [info commands ::flow_fail]]} {
        ::flow_fail "spares: $what"
    }
    error "spares: $what"
}

# The Vt of most scan flops in the design, unless SPARE_VT names one
proc spares::design_vt {block} {
    variable flop
    set vt [setting SPARE_VT]
    if {$vt ne ""} {
        return $vt
    }
    set counts {}
    foreach inst [$block getInsts] {
        if {[regexp "^${flop}_ASAP7_75t_(\[A-Z\]+)\$" [[$inst getMaster] getName] -> found]} {
            dict incr counts $found
        }
    }
    if {[dict size $counts] == 0} {
        fail "no $flop flop in the design to take the Vt from"
    }
    set best ""
    dict for {found count} $counts {
        if {$best eq "" || $count > [dict get $counts $best]} {
            set best $found
        }
    }
    return $best
}

proc spares::banned_cells {} {
    if {![info exists ::env(KIT_UPDATE)]} {
        fail "KIT_UPDATE is not set, so the banned cells are unknown"
    }
    set file $::env(KIT_UPDATE)/banned_cells.txt
    if {[catch {open $file} channel]} {
        fail "cannot read $file"
    }
    set banned {}
    foreach line [split [read $channel] "\n"] {
        if {[string trim $line] ne ""} {
            dict set banned [string trim $line] 1
        }
    }
    close $channel
    if {[dict size $banned] == 0} {
        fail "$file lists no cell"
    }
    return $banned
}

proc spares::master {family vt banned} {
    set name ${family}_ASAP7_75t_$vt
    if {[dict exists $banned $name]} {
        fail "$name is banned by the kit update"
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "$name is not in the loaded libraries"
    }
    return $master
}

proc spares::inputs {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc spares::output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "OUTPUT"} {
            return [$mterm getName]
        }
    }
    fail "[$master getName] has no output"
}

# ======================================================================
# Bins
# ======================================================================

# Standard cells of the design, by name; taps, fillers, macros and spares
# do not count. spare_check.py counts the same cells from the DEF.
proc spares::counted {inst} {
    variable prefix
    set master [[$inst getMaster] getName]
    return [expr {[regexp {_ASAP7_75t_[A-Z]+$} $master] &&
                  ![regexp {^(TAPCELL|FILLER|DECAP)} $master] &&
                  ![string match $prefix* [$inst getName]] &&
                  [$inst getPlacementStatus] ni {NONE UNPLACED}}]
}

# Largest remainder in exact integers, ties to the lower bin
proc spares::apportion {total weights} {
    set sum [tcl::mathop::+ 0 {*}$weights]
    if {$total == 0} {
        return [lrepeat [llength $weights] 0]
    }
    if {$sum == 0} {
        fail "no weight to share $total among"
    }
    set counts {}
    set remainders {}
    foreach weight $weights {
        lappend counts [expr {$total * $weight / $sum}]
        lappend remainders [list [llength $remainders] [expr {$total * $weight % $sum}]]
    }
    set left [expr {$total - [tcl::mathop::+ 0 {*}$counts]}]
    set order [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $remainders]]
    foreach entry [lrange $order 0 [expr {$left - 1}]] {
        lset counts [lindex $entry 0] [expr {[lindex $counts [lindex $entry 0]] + 1}]
    }
    return $counts
}

# Floors first, then the rest by weight
proc spares::apportion_floors {total weights floors} {
    set floor_sum [tcl::mathop::+ 0 {*}$floors]
    if {$floor_sum > $total} {
        fail "floors of $floor_sum above the $total to share"
    }
    set counts {}
    foreach floor $floors share [apportion [expr {$total - $floor_sum}] $weights] {
        lappend counts [expr {$floor + $share}]
    }
    return $counts
}

# Bin of a point: row-major from the south-west corner of the core
proc spares::bin_of {core columns rows x y} {
    lassign $core x0 y0 x1 y1
    set column [expr {min($columns - 1, max(0, ($x - $x0) * $columns / ($x1 - $x0)))}]
    set row [expr {min($rows - 1, max(0, ($y - $y0) * $rows / ($y1 - $y0)))}]
    return [expr {$row * $columns + $column}]
}

proc spares::bin_box {core columns rows bin} {
    lassign $core x0 y0 x1 y1
    set column [expr {$bin % $columns}]
    set row [expr {$bin / $columns}]
    return [list [expr {$x0 + ($x1 - $x0) * $column / $columns}] \
                 [expr {$y0 + ($y1 - $y0) * $row / $rows}] \
                 [expr {$x0 + ($x1 - $x0) * ($column + 1) / $columns}] \
                 [expr {$y0 + ($y1 - $y0) * ($row + 1) / $rows}]]
}

# ======================================================================
# Free sites
# ======================================================================

# Free intervals of every row, in database units. Every placed cell and
# every hard blockage is taken out, so fillers must be removed first.
proc spares::free_rows {block} {
    variable rows
    variable rows_at
    variable gaps
    set rows {}
    set rows_at {}
    set taken {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set index [dict size $rows]
        dict set rows $index [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$row getSpacing] [$row getOrient]]
        dict lappend rows_at [$box yMin] $index
        dict set taken $index {}
    }
    set heights [lsort -integer [dict keys $rows_at]]
    lassign [dict get $rows 0] - row_y0 - row_y1
    set row_height [expr {$row_y1 - $row_y0}]

    set obstacles {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        lappend obstacles [$inst getBBox]
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            lappend obstacles [$blockage getBBox]
        }
    }
    foreach box $obstacles {
        set xmin [$box xMin]
        set xmax [$box xMax]
        if {[dict exists $rows_at [$box yMin]] && [$box dy] <= $row_height} {
            set ys [list [$box yMin]]
        } else {
            set ys {}
            foreach y $heights {
                set top [lindex [dict get $rows [lindex [dict get $rows_at $y] 0]] 3]
                if {$top > [$box yMin] && $y < [$box yMax]} {
                    lappend ys $y
                }
            }
        }
        foreach y $ys {
            foreach index [dict get $rows_at $y] {
                lassign [dict get $rows $index] row_x0 - row_x1
                if {$xmax > $row_x0 && $xmin < $row_x1} {
                    dict lappend taken $index [list $xmin $xmax]
                }
            }
        }
    }

    set gaps {}
    dict for {index intervals} $taken {
        lassign [dict get $rows $index] row_x0 - row_x1 - site
        set free {}
        set start $row_x0
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval xmin xmax
            if {$xmin > $start} {
                lappend free [list $start $xmin]
            }
            set start [expr {max($start, $xmax)}]
        }
        if {$start < $row_x1} {
            lappend free [list $start $row_x1]
        }
        dict set gaps $index $free
    }
}

# Site of a cell nearest to a spot, inside a box, taken from the free
# intervals; the cell takes the row's orientation.
proc spares::place {inst spot_x spot_y box} {
    variable rows
    variable rows_at
    variable gaps
    lassign $box box_x0 box_y0 box_x1 box_y1
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set order {}
    dict for {y indices} $rows_at {
        lappend order [list [expr {abs($y + $height / 2 - $spot_y)}] $y]
    }
    set best {}
    foreach entry [lsort -integer -index 0 $order] {
        lassign $entry distance_y y
        if {[llength $best] && $distance_y >= [lindex $best 0]} break
        if {$y < $box_y0 || $y + $height > $box_y1} continue
        foreach index [dict get $rows_at $y] {
            lassign [dict get $rows $index] row_x0 - - - site
            set number 0
            foreach gap [dict get $gaps $index] {
                lassign $gap start end
                set low [expr {max($start, $box_x0)}]
                set low [expr {$row_x0 + ($low - $row_x0 + $site - 1) / $site * $site}]
                set high [expr {min($end, $box_x1) - $width}]
                set high [expr {$row_x0 + ($high - $row_x0) / $site * $site}]
                if {$high >= $low} {
                    set x [expr {$spot_x - $width / 2}]
                    set x [expr {$row_x0 + ($x - $row_x0) / $site * $site}]
                    set x [expr {min($high, max($low, $x))}]
                    set cost [expr {abs($x + $width / 2 - $spot_x) + $distance_y}]
                    if {![llength $best] || $cost < [lindex $best 0]} {
                        set best [list $cost $index $number $x $y]
                    }
                }
                incr number
            }
        }
    }
    if {![llength $best]} {
        fail "no free site for [$inst getName] in ($box_x0 $box_y0) ($box_x1 $box_y1)"
    }
    lassign $best - index number x y
    lassign [lindex [dict get $gaps $index] $number] start end
    set split {}
    if {$x > $start} {
        lappend split [list $start $x]
    }
    if {$x + $width < $end} {
        lappend split [list [expr {$x + $width}] $end]
    }
    dict set gaps $index [lreplace [dict get $gaps $index] $number $number {*}$split]
    $inst setOrient [lindex [dict get $rows $index] 5]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ======================================================================
# Insertion
# ======================================================================

# Spare groups spread over the core by the standard cells of each bin,
# cells of the focus modules counting SPARE_FOCUS_WEIGHT times. Each group
# holds the gates above, its share of the flops and the tie cells for all
# their inputs; SPARE_GATES is rounded to whole groups. Cells are placed on free sites near the weighted centre of
# their part of the bin, for the caller's legalization and routing. Gates
# and ties take dont_touch; flops stay free, since a dont_touch flop stops
# the clock tree builder when the ECO clocks it. Returns the new cells.
proc insert_spare_cells {{report ""}} {
    set block [ord::get_db_block]
    set prefix $spares::prefix
    set gates [spares::setting SPARE_GATES]
    set flops [spares::setting SPARE_FLOPS]
    set focus [spares::setting SPARE_FOCUS]
    set focus_weight [spares::setting SPARE_FOCUS_WEIGHT]
    set fanout [spares::setting SPARE_TIE_FANOUT]
    set margin [expr {round([spares::setting SPARE_MARGIN] * [$block getDbUnitsPerMicron])}]
    if {![regexp {^([1-9][0-9]*)x([1-9][0-9]*)$} [spares::setting SPARE_GRID] -> columns rows]} {
        spares::fail "SPARE_GRID '[spares::setting SPARE_GRID]' is not COLUMNSxROWS"
    }
    foreach {name value} [list SPARE_GATES $gates SPARE_FLOPS $flops SPARE_FOCUS_WEIGHT $focus_weight SPARE_TIE_FANOUT $fanout] {
        if {![string is integer -strict $value] || $value < 0} {
            spares::fail "$name '$value' is not a count"
        }
    }
    if {$fanout < 4} {
        spares::fail "SPARE_TIE_FANOUT $fanout leaves a flop's four inputs without a tie"
    }
    foreach inst [$block getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            spares::fail "the design already holds [$inst getName]"
        }
    }

    # Masters
    set vt [spares::design_vt $block]
    set banned [spares::banned_cells]
    set gate_masters {}
    set size 0
    foreach {family count} $spares::group_gates {
        dict set gate_masters $family [spares::master $family $vt $banned]
        incr size $count
    }
    set flop_master [spares::master $spares::flop $vt $banned]
    set tie_master [spares::master $spares::tie $vt $banned]
    set tie_output [spares::output $tie_master]
    set groups [expr {$gates == 0 ? 0 : max(1, ($gates + $size / 2) / $size)}]
    if {$groups == 0 && $flops > 0} {
        spares::fail "$flops spare flops without a group of gates to join"
    }

    # Weights of the bins
    set core [$block getCoreArea]
    set core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
    set bins [expr {$columns * $rows}]
    set weights [lrepeat $bins 0]
    set cells [lrepeat $bins 0]
    set registers [lrepeat $bins 0]
    set focused [lrepeat $bins 0]
    set points {}
    foreach inst [$block getInsts] {
        if {![spares::counted $inst]} continue
        set box [$inst getBBox]
        set bin [spares::bin_of $core $columns $rows [$box xMin] [$box yMin]]
        set weight 1
        foreach pattern $focus {
            if {[string match $pattern [$inst getName]]} {
                set weight $focus_weight
                lset focused $bin [expr {[lindex $focused $bin] + 1}]
                break
            }
        }
        lset weights $bin [expr {[lindex $weights $bin] + $weight}]
        lset cells $bin [expr {[lindex $cells $bin] + 1}]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
            lset registers $bin [expr {[lindex $registers $bin] + 1}]
        }
        dict lappend points $bin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight]
    }
    # Flops by the registers of each bin, with at least SPARE_FLOP_MIN in
    # every bin that has registers and SPARE_CORNER_FLOPS in each of
    # SPARE_CORNER_BINS (named rRcC); every bin with flops gets a group.
    set flop_floors {}
    for {set bin 0} {$bin < $bins} {incr bin} {
        set floor [expr {[lindex $registers $bin] > 0 ? [spares::setting SPARE_FLOP_MIN] : 0}]
        if {"r[expr {$bin / $columns}]c[expr {$bin % $columns}]" in [spares::setting SPARE_CORNER_BINS]} {
            set floor [expr {max($floor, [spares::setting SPARE_CORNER_FLOPS])}]
        }
        lappend flop_floors $floor
    }
    set flop_counts [spares::apportion_floors $flops $registers $flop_floors]
    set group_floors {}
    foreach count $flop_counts {
        lappend group_floors [expr {$count > 0 ? 1 : 0}]
    }
    set group_counts [spares::apportion_floors $groups $weights $group_floors]

    # Groups
    spares::free_rows $block
    set created {}
    set kept {}
    set tie_count 0
    set group 0
    for {set bin 0} {$bin < $bins} {incr bin} {
        set count [lindex $group_counts $bin]
        if {$count == 0} continue
        lassign [spares::bin_box $core $columns $rows $bin] x0 y0 x1 y1
        set box [list [expr {$x0 + $margin}] [expr {$y0 + $margin}] [expr {$x1 - $margin}] [expr {$y1 - $margin}]]

        # One strip of the bin a group, each at the weighted centre of its
        # cells, or of the bin's where the strip has none
        set sums [lrepeat [expr {$count + 1}] {0 0 0}]
        foreach point [dict get $points $bin] {
            lassign $point x y weight
            set strip [expr {max(0, min($count - 1, ($x - $x0) * $count / ($x1 - $x0)))}]
            foreach index [list $strip $count] {
                lassign [lindex $sums $index] sum_x sum_y sum
                lset sums $index [list [expr {$sum_x + $x * $weight}] [expr {$sum_y + $y * $weight}] [expr {$sum + $weight}]]
            }
        }
        set bin_flops [lindex $flop_counts $bin]
        for {set strip 0} {$strip < $count} {incr strip} {
            lassign [lindex $sums $strip] sum_x sum_y sum
            if {$sum == 0} {
                lassign [lindex $sums $count] sum_x sum_y sum
            }
            set spot_x [expr {$sum_x / $sum}]
            set spot_y [expr {$sum_y / $sum}]

            incr group
            set base ${prefix}g[format %02d $group]
            set members {}
            set group_flops [expr {$bin_flops / $count + ($strip < $bin_flops % $count)}]
            for {set index 0} {$index < $group_flops} {incr index} {
                lappend members [odb::dbInst_create $block $flop_master ${base}_[string tolower $spares::flop]_$index]
            }
            set gate_list {}
            foreach {family number} $spares::group_gates {
                for {set index 0} {$index < $number} {incr index} {
                    lappend gate_list [list [[dict get $gate_masters $family] getWidth] \
                        [odb::dbInst_create $block [dict get $gate_masters $family] ${base}_[string tolower $family]_$index]]
                }
            }
            foreach entry [lsort -integer -decreasing -index 0 $gate_list] {
                lappend members [lindex $entry 1]
            }

            # Ties, each with an even share of the group's inputs
            set loads {}
            foreach inst $members {
                foreach pin [spares::inputs [$inst getMaster]] {
                    lappend loads [$inst findITerm $pin]
                }
            }
            set ties [expr {([llength $loads] + $fanout - 1) / $fanout}]
            set share [expr {([llength $loads] + $ties - 1) / $ties}]
            for {set index 0} {$index < $ties} {incr index} {
                set tie [odb::dbInst_create $block $tie_master ${base}_[string tolower $spares::tie]_$index]
                set net [odb::dbNet_create $block ${base}_lo_$index]
                [$tie findITerm $tie_output] connect $net
                foreach iterm [lrange $loads [expr {$index * $share}] [expr {($index + 1) * $share - 1}]] {
                    $iterm connect $net
                }
                spares::place $tie $spot_x $spot_y $box
                lappend created $tie
                lappend kept [$tie getName]
                incr tie_count
            }
            foreach inst $members {
                spares::place $inst $spot_x $spot_y $box
                lappend created $inst
                if {[$inst getMaster] ne $flop_master} {
                    lappend kept [$inst getName]
                }
            }
        }
    }
    global_connect
    if {[llength $kept]} {
        set_dont_touch [get_cells $kept]
    }

    # Summary
    set lines {}
    lappend lines [format "%-6s %8s %9s %8s %8s %7s %6s %6s %5s" bin cells registers focus weight groups gates flops ties]
    set placed {}
    foreach inst $created {
        set box [$inst getBBox]
        set bin [spares::bin_of $core $columns $rows [$box xMin] [$box yMin]]
        set master [$inst getMaster]
        set kind [expr {$master eq $flop_master ? "flops" : ($master eq $tie_master ? "ties" : "gates")}]
        dict incr placed [list $bin $kind]
    }
    for {set bin 0} {$bin < $bins} {incr bin} {
        set figures {}
        foreach kind {gates flops ties} {
            lappend figures [expr {[dict exists $placed [list $bin $kind]] ? [dict get $placed [list $bin $kind]] : 0}]
        }
        lappend lines [format "%-6s %8d %9d %8d %8d %7d %6d %6d %5d" r[expr {$bin / $columns}]c[expr {$bin % $columns}] \
            [lindex $cells $bin] [lindex $registers $bin] [lindex $focused $bin] [lindex $weights $bin] [lindex $group_counts $bin] {*}$figures]
    }
    set gate_total [expr {$group * $size}]
    puts "flow: spares: $gate_total gates, $flops flops and $tie_count ties in $group groups on a\
          ${columns}x$rows grid of core ([lindex $core 0] [lindex $core 1]) ([lindex $core 2] [lindex $core 3]), Vt $vt"
    foreach line $lines {
        puts "flow: spares: $line"
    }
    if {$report ne ""} {
        set channel [open $report w]
        puts $channel [join $lines "\n"]
        close $channel
    }
    return $created
}
