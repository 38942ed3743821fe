# ----------------------------------------------------------------------
# report_macro_paths.tcl
# Worst paths through the SRAM macro pins, on the final database
# ----------------------------------------------------------------------

# Sign-off lists only the worst paths of each group, which pass no macro
# pin, so this report gives the worst setup path at the slow corner and
# the worst hold path at the fast corner that start at a macro output or
# end at a macro input, in the func mode with the macros' derates. It is
# timed with the flow's own extraction, as the final stage times.
define_corners slow fast
read_db $::env(MACRO_PATHS_DB)
source flow/read_corners.tcl

set ::clock_tree_built 1
flow_read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(MACRO_PATHS_RULES) -for_timing

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [get_cells [$inst getName]]
    }
}
if {[llength $macros] == 0} {
    flow_fail "macro paths: no macro in $::env(MACRO_PATHS_DB)"
}
set outputs [get_pins -of_objects $macros -filter "direction == output"]
set inputs  {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    if {![get_property $pin is_clock]} {
        lappend inputs $pin
    }
}

set report $::env(MACRO_PATHS_REPORT)
set fields {-fields {slew cap fanout} -digits 1}
set out [open $report w]
puts $out "# Worst paths through the SRAM macro pins, written by flow/report_macro_paths.tcl"
puts $out "# from $::env(MACRO_PATHS_DB)"
close $out
foreach {type corner} {max slow min fast} {
    foreach {side pins} [list from $outputs to $inputs] {
        set path [find_timing_paths -path_delay $type -corner $corner -$side $pins]
        if {[llength $path] == 0} {
            flow_fail "macro paths: no $type path $side a macro pin at $corner"
        }
        set slack [get_property $path slack]
        puts [format "flow: macro paths: %s %s a macro pin at %s: slack %.1f ps, %s to %s" \
            [expr {$type eq "max" ? "setup" : "hold"}] $side $corner $slack \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay $type -corner $corner -$side $pins {*}$fields >> $report
    }
}
puts "flow: macro paths: report $report"
