# ----------------------------------------------------------------------
# eco_banned_netlist.v.sed
# First INVxp67 of the netlist back to the banned INVxp33
# ----------------------------------------------------------------------
0,/^\( *\)INVxp67_ASAP7_75t_\([A-Z]*\) /s//\1INVxp33_ASAP7_75t_\2 /
