# ----------------------------------------------------------------------------
# route.tcl : global and detailed routing, fill and final database
# ----------------------------------------------------------------------------

set corners {SS FF}
set budget_views 1
source flow/lib/setup.tcl
source flow/lib/clocks.tcl

read_stage cts
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/route.tcl
set hold_options [hold_options]

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# A route that overflows stops the stage, with its congestion report. The
# guides of this first route give the congestion map (make congestion-LEVEL).
global_route -congestion_report_file $build/route_congestion.rpt -guide_file $build/route.guide
estimate_parasitics -global_routing
report_corner_slack $build/groute_slack.rpt $scenes

global_route -start_incremental
foreach port $case_ports { unset_case_analysis [get_ports $port] }
repair_design
foreach port $case_ports { set_case_analysis 0 [get_ports $port] }

# Setup repair on met paths trades their slack for area, so it runs only
# where the margin is missed.
if {[worst_slack -max] < $setup_margin} {
    repair_timing -setup -setup_margin $setup_margin
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$hold_options
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slack $build/groute_repair_slack.rpt $scenes

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------
detailed_route -output_drc $build/route_drc.rpt -verbose 1
if {[llength [info procs after_detailed_route]]} { after_detailed_route }
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement

# The database and DEF go out before extraction, which drops the router's
# patches.
write_stage routed

# ----------------------------------------------------------------------------
# Routed timing and clocks
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack $build/route_slack.rpt $scenes
report_clock_arrivals $build/route_clock.rpt [lmap clock [all_clocks] { get_name $clock }] $scenes
if {[info exists block_clock_pins]} {
    report_pin_arrivals $build/route_trunk.rpt core_clk $block_clock_pins \
        [block_targets core_clk $block_clock_report $scenes]
}
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $build/route_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $build/route_hold_ends.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock -fields {fanout cap slew} > $build/route_paths.rpt
report_cell_mix $build/route_cells.rpt
report_utilization $build/route_utilization.rpt
