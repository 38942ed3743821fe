# ----------------------------------------------------------------------
# kit_rc_unscaled.tcl.sed
# Optimization RC with the kit's own M3 capacitance
# ----------------------------------------------------------------------
s/^\(set_layer_rc -layer M3 .*-capacitance \).*/\11.53955E-01/
