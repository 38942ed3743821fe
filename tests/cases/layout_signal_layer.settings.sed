# ----------------------------------------------------------------------
# layout_signal_layer.settings.sed
# Signal routing allowed up to M8
# ----------------------------------------------------------------------
s/^export ROUTE_SIGNAL_LAYERS = .*/export ROUTE_SIGNAL_LAYERS = M2-M8/
