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
# Macros
# ======================================================================

proc find_macros {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Orientation
# The fakeram pins all stand on one vertical edge on M4. Rotating would put
# them and the M4 supply bars across the routing direction, so a macro is
# only mirrored about its vertical axis to face its pins east or west.
proc facing {name side} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set sum 0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [$mterm getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
        incr count
    }
    set pins_west [expr {$sum / $count < [$master getWidth] / 2}]
    if {($side eq "west") == $pins_west} {
        return R0
    }
    return MY
}

proc snap {value step} {
    return [expr {$step * floor($value / $step + 1e-6)}]
}

proc place_on_grid {name x y orient} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

proc macro_size {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# Return data macros
# Columns of three from west to east, each behind its own pin channel; in a
# column one macro sits on the south edge, one on the north edge and one
# midway.
set data [find_macros $::env(FP_DATA_PATTERN)]
if {[llength $data] != 9} {
    flow_fail "floorplan: [llength $data] macros match $::env(FP_DATA_PATTERN), 9 expected"
}
lassign [macro_size [lindex $data 0]] data_width data_height
if {3 * $data_height + 4 * $::env(FP_HALO) > $core_height} {
    flow_fail "floorplan: a column of three data macros does not fit the core height of $core_height um"
}
set channel $::env(FP_DATA_CHANNEL)
set data_x0 [expr {$core_x0 + [snap [expr {$::env(FP_DATA_WEST) * $core_width}] $site_width]}]
set data_rows [list $core_y0 \
    [snap [expr {($core_y0 + $core_y1 - $data_height) / 2}] $grid_y] \
    [snap [expr {$core_y1 - $data_height}] $grid_y]]

foreach name $data index {0 1 2 3 4 5 6 7 8} {
    set column [expr {$index / 3}]
    set x [expr {$data_x0 + $channel + $column * [snap [expr {$data_width + $channel}] $site_width]}]
    set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] $site_width]}]
    place_on_grid $name $x [lindex $data_rows [expr {$index % 3}]] [facing $name west]
}
set data_x1 [expr {$x + $data_width}]

# Lookup macros
# Bias macro west, tag macro east, on the south edge with their pins facing
# each other across the lookup channel.
set bias [find_macros $::env(FP_BIAS_PATTERN)]
set tag  [find_macros $::env(FP_TAG_PATTERN)]
if {[llength $bias] != 1 || [llength $tag] != 1} {
    flow_fail "floorplan: lookup macros not found ($bias, $tag)"
}
lassign [macro_size $bias] bias_width bias_height
lassign [macro_size $tag] tag_width tag_height
set bias_x [expr {$core_x0 + [snap [expr {$::env(FP_LOOKUP_WEST) * $core_width}] $site_width]}]
set tag_x  [expr {$bias_x + [snap [expr {$bias_width + $::env(FP_LOOKUP_CHANNEL)}] $site_width]}]
place_on_grid $bias $bias_x $core_y0 [facing $bias east]
place_on_grid $tag  $tag_x  $core_y0 [facing $tag west]
set lookup_x1 [expr {$tag_x + $tag_width}]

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

proc port_names {patterns} {
    return [lmap port [get_ports $patterns] { get_name $port }]
}

set corner_x1 [snap [expr {$::env(PIN_CORNER_SHARE) * $die_x1}] $site_width]

set_io_pin_constraint -pin_names [port_names axi_*] -region left:*
set_io_pin_constraint -pin_names [port_names cxl_*] -region right:*
set_io_pin_constraint -pin_names [port_names mem_rsp_*] -region top:$data_x0-$data_x1
set_io_pin_constraint -pin_names [port_names mem_req_*] -region top:$bias_x-$lookup_x1
set_io_pin_constraint \
    -pin_names [port_names {clk cfg_clk rst_n cfg_rst_n scan_* reg_*}] -region bottom:0-$corner_x1
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL)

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
