source flow/settings.tcl

# Signal routing is allowed onto M8, which carries power only.
set max_signal_layer M8
