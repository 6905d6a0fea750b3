# ----------------------------------------------------------------------------
# report.tcl : timing, clocks and cells of the final database
# ----------------------------------------------------------------------------

set corners {SS FF}
source flow/lib/setup.tcl
source flow/lib/clocks.tcl

# Parasitics ahead of the constraints, as in the repair
read_stage final
read_spef $build/final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

report_corner_slack $build/final_slack.rpt $scenes
report_clock_arrivals $build/final_clock.rpt [lmap clock [all_clocks] { get_name $clock }] $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $build/final_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $build/final_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout cap slew} > $build/final_paths.rpt
report_cell_mix $build/final_cells.rpt
report_utilization $build/final_utilization.rpt
