# ----------------------------------------------------------------------
# 3_pdn.tcl
# Power grid from the rails to the M9 pins
# ----------------------------------------------------------------------

source flow/read_kit.tcl
read_db $results/2_floorplan.odb

# ======================================================================
# Supply nets
# ======================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

set mesh $::env(PDN_MESH_PITCH)

define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) \
    -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 4}]
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) \
    -pitch $::env(PDN_M6_PITCH) -offset [expr {$::env(PDN_M6_PITCH) / 4}]
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -pitch $mesh -offset [expr {$mesh / 4}]
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_M8_WIDTH) -pitch $mesh -offset [expr {$mesh / 4}]
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_M9_WIDTH) -pitch $mesh -offset [expr {$mesh / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $::env(PDN_M7_CUT)
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_M9_CUT)

# ======================================================================
# Macros
# ======================================================================

# The core's M5 straps run over every macro; each crossing with a macro's
# M4 supply bar gets a via.
define_pdn_grid -name macros -macro -default -halo $::env(FP_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $reports/3_pdn_failed_vias.rpt

flow_check_supply $reports M9 -floorplanning

write_db $results/3_pdn.odb
