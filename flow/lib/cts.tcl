# ----------------------------------------------------------------------------
# cts.tcl : clock trees, timing repair at two corners
# ----------------------------------------------------------------------------

set corners {SS FF}
set budget_views 1
source flow/lib/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/checks.tcl

read_stage place
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, where the tree is routed, in place of
# the platform's value, which is nearly three times its resistance.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
source flow/$level/clock.tcl

# ----------------------------------------------------------------------------
# Repair on the built tree
# ----------------------------------------------------------------------------
# Port budgets take the tree's mean arrival once the constraints are read again.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_arrivals $build/cts_tree.rpt [lmap clock [all_clocks] { get_name $clock }] $scenes

# Case analysis hides the scan enable and test mode trees from repair, and
# sign-off holds them to the slew limit in both modes.
foreach port $case_ports { unset_case_analysis [get_ports $port] }
repair_design
foreach port $case_ports { set_case_analysis 0 [get_ports $port] }
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 {*}[hold_options]
detailed_placement
check_placement

estimate_parasitics -placement
report_corner_slack $build/cts_slack.rpt $scenes
report_clock_arrivals $build/cts_clock.rpt [lmap clock [all_clocks] { get_name $clock }] $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $build/cts_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $build/cts_hold_ends.rpt
report_cell_mix $build/cts_cells.rpt
report_utilization $build/cts_utilization.rpt
write_stage cts
