# ----------------------------------------------------------------------------
# gpl.tcl : global placement and scan stitch
# ----------------------------------------------------------------------------

set budget_views 1
source flow/lib/setup.tcl
source flow/lib/scan.tcl
source flow/lib/checks.tcl

read_stage floorplan
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Timing-driven at the real clock from the first run
global_placement -timing_driven -density $place_density -random_seed 1

# The partial blockages beside the macro pins only steer global placement.
# Taps stand under them, which the legality check would refuse.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# Chains by location
stitch_scan_chains [scan_groups]
global_connect

estimate_parasitics -placement
report_slack $build/gpl_slack.rpt
check_gate
write_stage gpl
