# ----------------------------------------------------------------------
# layout_aspect.settings.sed
# Outline aspect changed from the 2:1 target
# ----------------------------------------------------------------------
s/^export FP_ASPECT .*/export FP_ASPECT       = 1.5/
