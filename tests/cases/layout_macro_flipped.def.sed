# ----------------------------------------------------------------------
# layout_macro_flipped.def.sed
# One data macro mirrored, its pins facing east
# ----------------------------------------------------------------------
/u_data_ram_4\.u_macro fakeregfile_128x64/s/) N ;/) FN ;/
