# ----------------------------------------------------------------------
# drop_in.tcl
# Clock arrival and input hold that the chip balances to
# ----------------------------------------------------------------------

# A script error is a failed check, never a silent pass
proc drop_in_fail {text} {
    puts "drop_in: FAIL $text"
    exit 1
}

if {[catch {

foreach name {DROP_DB DROP_CORNER DROP_LIBS DROP_SPEF DROP_SDC DROP_KIND} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        drop_in_fail "$name is not set"
    }
}
set corner $::env(DROP_CORNER)
foreach file [concat $::env(DROP_DB) $::env(DROP_LIBS) $::env(DROP_SPEF) $::env(DROP_SDC)] {
    if {![file readable $file]} {
        drop_in_fail "cannot read $file"
    }
}

# One corner a session, as the chip's timing models are made
read_db $::env(DROP_DB)
foreach lib $::env(DROP_LIBS) {
    read_liberty $lib
}
read_spef $::env(DROP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(DROP_SDC)
set_propagated_clock [all_clocks]

switch $::env(DROP_KIND) {
    arrival {
        # Mean arrival of clk at the registers of the port budgets, against
        # the released grade's at the same corner
        set reference $::env(DROP_REFERENCE)
        set tolerance $::env(DROP_TOLERANCE)
        set mean [mean_clock_arrival clk]
        if {$mean <= 0} {
            drop_in_fail "no clock arrival at $corner"
        }
        set difference [expr {$mean - $reference}]
        puts [format "drop_in: %s mean arrival of clk at the port registers %.1f ps, release 1.2 %.1f ps, %+.1f ps (allowed %.1f)" \
            $corner $mean $reference $difference $tolerance]
        if {abs($difference) > $tolerance} {
            drop_in_fail [format "%s arrival %+.1f ps from release 1.2's" $corner $difference]
        }
    }
    input_hold {
        # Hold from the data inputs with the model's constraints: no input
        # drivers and zero minimum input delay
        set paths [find_timing_paths -from [all_inputs -no_clocks] -path_delay min]
        if {[llength $paths] == 0} {
            drop_in_fail "no hold path from the inputs at $corner"
        }
        # one path per clock group; the worst of them is the input hold
        set path [lindex $paths 0]
        foreach candidate $paths {
            if {[get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        set slack [get_property $path slack]
        puts [format "drop_in: %s input hold of the timing model %.1f ps, from %s" $corner $slack \
            [get_full_name [get_property $path startpoint]]]
        if {$slack <= 0} {
            drop_in_fail [format "%s input hold %.1f ps: the chip would need a minimum input delay" $corner $slack]
        }
    }
    default {
        drop_in_fail "unknown DROP_KIND $::env(DROP_KIND)"
    }
}
puts "drop_in: PASS $::env(DROP_KIND) at $corner"

} message]} {
    drop_in_fail "script error: $message"
}
