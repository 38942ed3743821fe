# ----------------------------------------------------------------------
# timing_classes.tcl
# Worst setup slack of the known timing classes
# ----------------------------------------------------------------------

# Each class is a set of paths by its endpoints or startpoints, as the
# released reports named them. A class that matches no path is an error.
proc report_timing_classes {file args} {
    set classes {
        "memory ready into the local limit"        {-from_port mem_req_ready -to u_issue.local_at_limit_q*}
        "memory ready into the outstanding count"  {-from_port mem_req_ready -to u_issue.local_count_outstanding_q*}
        "tag macro read data"                      {-from u_bias_cache.u_tag_ram.u_macro}
        "bias macro read data"                     {-from u_bias_cache.u_bias_ram.u_macro}
        "owned map of the flips"                   {-to u_flip_tracker.owned_q*}
        "return staging into the data macros"      {-to_pins *u_data_ram_*/wdata_in*}
        "issue offer registers"                    {-from *offer_entry_q* -to *offer_line_q*}
        "snoop address into the snoop compare"     {-from u_cxl_if.snoop_addr_q* -to u_flip_tracker.s2_page_q*}
        "window compare"                           {-to u_bias_cache.l2_in_window_q*}
        "page compare against the flips"           {-from u_flip_tracker.*page_q*}
    }
    set channel [open $file w]
    puts $channel [format "%-42s %9s  %s" class "slack ps" "worst path"]
    dict for {label selection} $classes {
        set query {}
        foreach {option pattern} $selection {
            switch -- $option {
                -from      { lappend query -from [get_cells $pattern] }
                -from_port { lappend query -from [get_ports $pattern] }
                -to        { lappend query -to [get_cells $pattern] }
                -to_pins   { lappend query -to [get_pins $pattern] }
            }
        }
        if {[catch {find_timing_paths {*}$query -path_delay max {*}$args} paths] || [llength $paths] == 0} {
            close $channel
            flow_fail "timing classes: no path for $label"
        }
        set path [lindex $paths 0]
        set line [format "%-42s %9.1f  %s to %s" $label [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $channel $line
        puts "flow: class $line"
    }
    close $channel
}
