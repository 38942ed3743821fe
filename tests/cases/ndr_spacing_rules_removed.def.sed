# ----------------------------------------------------------------------
# ndr_spacing_rules_removed.def.sed
# Clock rule section removed, nets still naming it
# ----------------------------------------------------------------------
/^NONDEFAULTRULES/,/^END NONDEFAULTRULES/d
