# ----------------------------------------------------------------------
# 2_floorplan.tcl
# Outline, macros, rows, taps and pins
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_verilog $results/1_synth.v
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]

flow_read_sdc $::env(SDC_FUNC)
flow_check_constrained $reports/2_floorplan_unconstrained.rpt

# ======================================================================
# Outline
# ======================================================================

# Areas of the netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core size
# Fixed dimensions, so that a later netlist keeps the outline; both are
# whole sites and rows.
set site [[lindex [[ord::get_db] getLibs] 0] findSite $::env(FP_SITE)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set grid_y 2.16

set core_width  $::env(FP_CORE_WIDTH)
set core_height $::env(FP_CORE_HEIGHT)
foreach {size step} [list $core_width $site_width $core_height $row_height] {
    if {abs($size / $step - round($size / $step)) > 1e-6} {
        error "flow: core size $size um is not a multiple of $step um"
    }
}
set margin $::env(FP_CORE_MARGIN)
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_x1  [expr {$core_x1 + $margin}]
set die_y1  [expr {$core_y1 + $margin}]

initialize_floorplan -die_area [list 0 0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $::env(FP_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "flow: outline core %.3f x %.3f um, cells %.1f um2, macros %.1f um2, utilization %.2f%%" \
    $core_width $core_height $cell_area $macro_area [expr {100 * $utilization}]]

# ======================================================================
# Release 1.2
# ======================================================================

# The level is a drop-in for release 1.2, so its die, block pins and
# macro placement are read from that release's final DEF.
set release_def $::env(FP_RELEASE_DEF)
set channel [open $release_def]
set release_lines [split [read $channel] "\n"]
close $channel

set release_units 0
set release_die {}
foreach line $release_lines {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> release_units]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
        set release_die [list $x0 $y0 $x1 $y1]
        break
    }
}
if {$release_units == 0 || [llength $release_die] != 4} {
    flow_fail "floorplan: $release_def has no units or die area"
}
set die [$block getDieArea]
foreach ours [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] theirs $release_die {
    if {$ours * $release_units != $theirs * [$block getDbUnitsPerMicron]} {
        flow_fail "floorplan: die [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] differs from release 1.2's $release_die"
    }
}
flow_pass "floorplan: die equals release 1.2's"

# Released macro placements and signal pins
set released_macros {}
set released_pins {}
set pin ""
set in_pins 0
foreach line $release_lines {
    if {[regexp {^PINS \d+} $line]} {
        set in_pins 1
        continue
    }
    if {[string match "END PINS*" $line]} break
    if {!$in_pins} {
        if {[regexp {^\s+- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;} $line -> name master x y orient]} {
            dict set released_macros $name [list $master $x $y $orient]
        }
        continue
    }
    if {[regexp {^\s+- (\S+) \+ NET} $line -> name]} {
        set pin [expr {[string match "*USE SIGNAL*" $line] ? $name : ""}]
    } elseif {$pin ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
        dict set released_pins $pin shape [list $layer $x0 $y0 $x1 $y1]
    } elseif {$pin ne "" && [regexp {\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
        dict set released_pins $pin place [list $x $y $orient]
    }
}
unset release_lines

# ======================================================================
# Macros
# ======================================================================

# Each macro stands where release 1.2 has it. The lookup macros face their
# pins across the channel between them, so the bias macro is mirrored.
proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Boxes as released, checked before any is placed
set boxes {}
dict for {name placement} $released_macros {
    lassign $placement master x y
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
        flow_fail "floorplan: no master $master for $name"
    }
    set width [expr {[$found getWidth] * $release_units / [$block getDbUnitsPerMicron]}]
    set height [expr {[$found getHeight] * $release_units / [$block getDbUnitsPerMicron]}]
    foreach {other box} $boxes {
        lassign $box x0 y0 x1 y1
        if {$x < $x1 && $x0 < $x + $width && $y < $y1 && $y0 < $y + $height} {
            flow_fail "floorplan: illegal placements: $name overlaps $other in $release_def"
        }
    }
    lappend boxes $name [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}

set def_orient {N R0 FN MY S R180 FS MX}
foreach name [find_macros *] {
    if {![dict exists $released_macros $name]} {
        flow_fail "floorplan: release 1.2 has no macro $name"
    }
    lassign [dict get $released_macros $name] master x y orient
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
        flow_fail "floorplan: $name is [[$inst getMaster] getName] here and $master in release 1.2"
    }
    place_macro -macro_name $name -location [list [expr {double($x) / $release_units}] [expr {double($y) / $release_units}]] \
        -orientation [dict get $def_orient $orient] -exact
    $inst setPlacementStatus FIRM
    dict unset released_macros $name
}
if {[dict size $released_macros]} {
    flow_fail "floorplan: release 1.2 macros missing here: [dict keys $released_macros]"
}

proc macro_box {pattern} {
    set box {}
    foreach name [find_macros $pattern] {
        set placed [[[ord::get_db_block] findInst $name] getBBox]
        set corners [list [microns [$placed xMin]] [microns [$placed yMin]] [microns [$placed xMax]] [microns [$placed yMax]]]
        if {$box eq {}} {
            set box $corners
        } else {
            set box [list [expr {min([lindex $box 0], [lindex $corners 0])}] [expr {min([lindex $box 1], [lindex $corners 1])}] \
                [expr {max([lindex $box 2], [lindex $corners 2])}] [expr {max([lindex $box 3], [lindex $corners 3])}]]
        }
    }
    return $box
}

proc snap {value step} {
    return [expr {$step * floor($value / $step + 1e-6)}]
}

# Regions of the record: the data columns with the pin channel ahead of
# the first, and the two lookup macros
set data [find_macros $::env(FP_DATA_PATTERN)]
set bias [find_macros $::env(FP_BIAS_PATTERN)]
set tag  [find_macros $::env(FP_TAG_PATTERN)]
if {[llength $data] != 9 || [llength $bias] != 1 || [llength $tag] != 1} {
    flow_fail "floorplan: [llength $data] data, [llength $bias] bias and [llength $tag] tag macros"
}
lassign [macro_box $::env(FP_DATA_PATTERN)] data_x0 - data_x1
set data_x0 [expr {$data_x0 - $::env(FP_DATA_CHANNEL)}]
lassign [macro_box $::env(FP_BIAS_PATTERN)] bias_x
lassign [macro_box $::env(FP_TAG_PATTERN)] - - lookup_x1

flow_check_macros $::env(FP_HALO)

# ======================================================================
# Rows, keep-outs and taps
# ======================================================================

tapcell -distance $::env(FP_TAP_DISTANCE) \
    -tapcell_master $::env(FP_TAP_CELL) -endcap_master $::env(FP_TAP_CELL) \
    -halo_width_x $::env(FP_HALO) -halo_width_y $::env(FP_HALO)

# ======================================================================
# Routing layers
# ======================================================================

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# ======================================================================
# Pins
# ======================================================================

# Every signal pin takes release 1.2's layer, shape and place.
set corner_x1 [snap [expr {$::env(PIN_CORNER_SHARE) * $die_x1}] $site_width]
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $released_pins $name place] || ![dict exists $released_pins $name shape]} {
        flow_fail "floorplan: release 1.2 has no placed pin $name"
    }
    lassign [dict get $released_pins $name shape] layer x0 y0 x1 y1
    lassign [dict get $released_pins $name place] x y orient
    if {$orient ne "N" || $x0 != -$x1 || $y0 != -$y1} {
        flow_fail "floorplan: pin $name of release 1.2 is not a centred shape in orientation N"
    }
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {double($x) / $release_units}] [expr {double($y) / $release_units}]] \
        -pin_size [list [expr {double($x1 - $x0) / $release_units}] [expr {double($y1 - $y0) / $release_units}]]
    incr placed
}

# The pins as placed, shape by shape
set moved 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lassign [dict get $released_pins $name shape] layer x0 y0 x1 y1
    lassign [dict get $released_pins $name place] x y
    set scale [expr {double([$block getDbUnitsPerMicron]) / $release_units}]
    set expected [list [expr {round(($x + $x0) * $scale)}] [expr {round(($y + $y0) * $scale)}] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}]]
    set boxes [[lindex [$bterm getBPins] 0] getBoxes]
    set box [lindex $boxes 0]
    if {[llength $boxes] != 1 || [[$box getTechLayer] getName] ne $layer || \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ne $expected} {
        incr moved
        if {$moved <= 5} {
            puts "flow: pin $name at [$box xMin] [$box yMin] [$box xMax] [$box yMax], release 1.2 has $layer $expected"
        }
    }
}
if {$moved} {
    flow_fail "floorplan: $moved of $placed pins differ from release 1.2"
}
flow_pass "floorplan: $placed signal pins as in release 1.2"

# ======================================================================
# Record
# ======================================================================

set fields [list \
    "\"die\": \[0, 0, $die_x1, $die_y1\]" \
    "\"core\": \[$core_x0, $core_y0, $core_x1, $core_y1\]" \
    "\"cell_area\": $cell_area" \
    "\"macro_area\": $macro_area" \
    "\"data_region\": \[$data_x0, $data_x1\]" \
    "\"lookup_region\": \[$bias_x, $lookup_x1\]" \
    "\"corner_region\": \[0, $corner_x1\]"]
set record [open $reports/2_floorplan.json w]
puts $record "{[join $fields {, }]}"
close $record

write_db $results/2_floorplan.odb
