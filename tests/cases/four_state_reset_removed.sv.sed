# ----------------------------------------------------------------------
# four_state_reset_removed.sv.sed
# Memory port register valid without its reset
# ----------------------------------------------------------------------
/^ *port_valid_q <= 1'b0;$/d
