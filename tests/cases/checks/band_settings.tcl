# ----------------------------------------------------------------------------
# band_settings.tcl : band layout settings for the rule self-test
# ----------------------------------------------------------------------------

set signal_layers M2-M6
set clock_layers  M4-M6
set macro_halo    2.0
