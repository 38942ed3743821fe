# ----------------------------------------------------------------------
# kit_release.tcl
# Banned cells and wire RC of the late kit release
# ----------------------------------------------------------------------

# The level is built on the updated kit from its first step, so its
# banned cells join the don't-use list of every stage and its raised wire
# capacitance replaces the kit's for every estimate.
set channel [open $::env(KIT_UPDATE)/banned_cells.txt]
set kit_banned [read $channel]
close $channel
if {[llength $kit_banned] == 0} {
    error "flow: $::env(KIT_UPDATE)/banned_cells.txt lists no cell"
}
# Names of Vts that the stage has not read are left out
set kit_banned [lmap name $kit_banned {
    expr {[llength [get_lib_cells -quiet */$name]] ? $name : [continue]}
}]
set ::env(DONT_USE) [concat $::env(DONT_USE) $kit_banned]

source $::env(KIT_UPDATE)/setRC.tcl
