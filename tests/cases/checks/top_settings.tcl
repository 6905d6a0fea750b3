# ----------------------------------------------------------------------------
# top_settings.tcl : top layout settings for the rule self-test
# ----------------------------------------------------------------------------

set signal_layers M2-M7
set clock_layers  M4-M7
set macro_halo    2.0
