# ----------------------------------------------------------------------
# eco_macro_moved.def.sed
# Bias macro moved north, its y coordinate given one more digit
# ----------------------------------------------------------------------
/u_bias_cache\.u_bias_ram\.u_macro fakeram7_256x256/s/( \([0-9]*\) \([0-9]*\) )/( \1 \21 )/
