# ----------------------------------------------------------------------------
# handoff_check.tcl : hand-off views timed flat at one corner
# ----------------------------------------------------------------------------
# The session reads the hand-off folder and the kit's Liberty alone, with no
# database, layout script or constraints helper, as an integrator would. One
# corner a session, because with several loaded a propagated clock's latency
# can mix corners.

set folder   $::env(HANDOFF_DIR)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
set_thread_count $::env(THREADS)
source flow/lib/clocks.tcl
source flow/lib/flat_read.tcl

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
set scene [dict get {SS slow TT typical FF fast} $corner]
read_flat $corner $scene $folder/mxu_band.v $folder/lahn_mxu.v $folder/mxu_band.spef $folder/lahn_mxu.spef

read_sdc $folder/top_$mode.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_corner_slack $::env(HANDOFF_REPORT) [list $scene]
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1
