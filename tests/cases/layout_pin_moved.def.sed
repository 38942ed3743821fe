# ----------------------------------------------------------------------
# layout_pin_moved.def.sed
# One AXI pin moved from the west edge into the die
# ----------------------------------------------------------------------
/^    - axi_araddr\[5\] /,/;$/s/PLACED ( [0-9-]* /PLACED ( 50000 /
