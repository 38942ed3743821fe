# ----------------------------------------------------------------------
# macro_blockage_masters_renamed.def.sed
# Macro masters renamed, so the LEF places none
# ----------------------------------------------------------------------
/^COMPONENTS/,/^END COMPONENTS/s/ \(fakeram[0-9a-z_]*\|fakeregfile_[0-9x]*\) + FIXED/ \1_old + FIXED/
