# ----------------------------------------------------------------------
# 8_report.tcl
# Placed timing at the slow corner, ideal clocks
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/7_detail_place.odb
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement

set report $reports/8_timing.rpt
set block [ord::get_db_block]

# ======================================================================
# Size
# ======================================================================

set cells 0
set flops 0
set buffers 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    set name [$master getName]
    if {[string match SDF* $name]} { incr flops }
    if {[string match BUF* $name]} { incr buffers }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "flow: size: %d cells, %d flops, %d buffers, cell area %.1f um2, core %.2f x %.2f um" \
    $cells $flops $buffers $area [microns [$core dx]] [microns [$core dy]]]

# ======================================================================
# Timing
# ======================================================================

puts [format "flow: timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min]]

report_checks -path_delay max -group_path_count 20 -format end > $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report

# Paths of interest
# Each group gets its worst path in full; the label leads the section.
proc report_group {label args} {
    global report
    set channel [open $report a]
    puts $channel "\n==== $label"
    close $channel
    report_checks -path_delay max {*}$args -fields {fanout} -digits 1 >> $report
}

report_group "page compare against the flips" -from [get_cells u_flip_tracker.*page_q*]
report_group "ECC decode" -through [get_cells u_return_buffer.g_decode*]
report_group "H2D data bus" -from [get_ports cxl_h2d_data_data*]
report_group "memory response bus" -from [get_ports mem_rsp_data*]
report_group "R data bus" -to [get_ports axi_rdata*]
report_group "data macro write" -to [get_pins *u_data_ram_*/wdata_in*]
report_group "data macro read" -from [get_pins *u_data_ram_*/rdata_out*]
report_group "lookup macro address" -to [get_pins {*u_tag_ram*/addr_in* *u_bias_ram*/addr_in*}]
report_group "lookup macro read" -from [get_pins {*u_tag_ram*/rd_out* *u_bias_ram*/rd_out*}]

puts "flow: timing report: $report"

# Timing classes
source flow/timing_classes.tcl
report_timing_classes $reports/8_classes.rpt
