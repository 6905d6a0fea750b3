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
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/lib/clocks.tcl

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
set scene [dict get {SS slow TT typical FF fast} $corner]
define_corners $scene
foreach vt {RVT LVT SLVT} {
    foreach file [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                      SEQ_${vt}_${corner}_nldm_220123.lib] {
        read_liberty -corner $scene $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
# Typical views only, the same file at every corner
foreach master {fakeram_256x128 fakeram7_128x64} {
    read_liberty -corner $scene $platform/lib/NLDM/$master.lib
}

read_verilog $folder/mxu_band.v
read_verilog $folder/lahn_mxu.v
link_design lahn_mxu
read_spef $folder/lahn_mxu.spef
foreach instance {u_band_0 u_band_1 u_band_2 u_band_3} {
    read_spef -path $instance $folder/mxu_band.spef
}

read_sdc $folder/top_$mode.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_corner_slack $::env(HANDOFF_REPORT) [list $scene]
report_checks -path_delay max -format full_clock -digits 1
report_checks -path_delay min -format full_clock -digits 1
