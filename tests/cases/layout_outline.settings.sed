# ----------------------------------------------------------------------
# layout_outline.settings.sed
# Core height changed from the frozen outline
# ----------------------------------------------------------------------
s/^export FP_CORE_HEIGHT .*/export FP_CORE_HEIGHT  = 110.16/
