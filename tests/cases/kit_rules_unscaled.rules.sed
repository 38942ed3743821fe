# ----------------------------------------------------------------------
# kit_rules_unscaled.rules.sed
# Extraction rules with the kit's own M4 minimum wire over substrate
# ----------------------------------------------------------------------
/^Metal 4 OVER 0$/,/^END DIST$/s/^0\.024 [^ ]* [^ ]* /0.024 0.000112849 9.87151e-06 /
