# ----------------------------------------------------------------------
# eco3_patch_swapped.txt.sed
# Copy muxes of STATUS[2] and STATUS[3] swapped
# ----------------------------------------------------------------------
s/ A2 eco3_hold_fallback_n$/ A2 eco3_swap_token/
s/ A2 eco3_hold_failed_n$/ A2 eco3_hold_fallback_n/
s/ A2 eco3_swap_token$/ A2 eco3_hold_failed_n/
