# ----------------------------------------------------------------------------
# handoff_check.tcl : hand-off views timed flat at one corner
# ----------------------------------------------------------------------------
# The session reads the hand-off folder and the kit's Liberty alone, with no
# database, layout script or constraints helper, as an integrator would. One
# corner a session, because with several loaded a propagated clock's latency
# can mix corners.
#
# It runs in OpenSTA, the timer of sign-off. The layout tool's timer gave the
# typical corner's worst hold path 0.7 ps less than sign-off, from a lower
# output slew of one AO32x1 cell (8.24 against 9.56 ps) on the same
# parasitics; OpenSTA reads that path as sign-off does.

set folder   $::env(HANDOFF_DIR)
set grade    $::env(GRADE)
set mode     $::env(HANDOFF_MODE)
set corner   $::env(HANDOFF_CORNER)
source flow/lib/clocks.tcl
source flow/lib/flat_read.tcl

# ----------------------------------------------------------------------------
# Libraries, netlists, parasitics and constraints of the grade and corner
# ----------------------------------------------------------------------------
set scene [dict get {SS slow TT typical FF fast} $corner]
read_flat $corner $scene $folder/mxu_band.v $folder/lahn_mxu.v $folder/mxu_band.spef $folder/lahn_mxu.spef

read_sdc $folder/top_${grade}_${mode}_$corner.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_flat_slack $::env(HANDOFF_REPORT) $scene

report_checks -path_delay max -format full_clock -digits 2
report_checks -path_delay min -format full_clock -digits 2
