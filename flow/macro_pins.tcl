# ----------------------------------------------------------------------
# macro_pins.tcl
# Via blockages over the macro pin stubs
# ----------------------------------------------------------------------

# The fakeram pins are 24 nm stubs on M4, 76 nm ahead of the macro's own
# M4 obstruction. A via straight up from a stub gets an M4 patch that
# reaches the obstruction or the supply bar beside it, which happens on
# every pin of a macro whose pins line up with the M5 tracks. A blockage on
# the layer above each stub keeps the via off it for the route, so the
# wire leaves on M4 first. The pin shapes take each macro's placement
# transform, which holds the offset of a mirrored macro.
proc block_macro_pins {} {
    set block [ord::get_db_block]
    set blockages {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set transform [$inst getTransform]
        set outline [$inst getBBox]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set pin [$box getBox]
                    $transform apply $pin
                    if {[$pin xMin] < [$outline xMin] || [$pin xMax] > [$outline xMax] ||
                        [$pin yMin] < [$outline yMin] || [$pin yMax] > [$outline yMax]} {
                        flow_fail "macro pins: [$inst getName]/[[$iterm getMTerm] getName] falls outside its macro"
                    }
                    set above [[ord::get_db_tech] findRoutingLayer [expr {[[$box getTechLayer] getRoutingLevel] + 1}]]
                    lappend blockages [odb::dbObstruction_create $block $above \
                        [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
                }
            }
        }
    }
    puts "flow: route: [llength $blockages] macro pins kept free of vias"
    return $blockages
}

proc free_macro_pins {blockages} {
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}
