# ----------------------------------------------------------------------
# macro_overlap.def.sed
# One data macro of the release moved onto another
# ----------------------------------------------------------------------
/^    - u_return_buffer\.u_data_ram_3\.u_macro /s/FIXED ( [0-9-]* [0-9-]* )/FIXED ( 60588 10000 )/
