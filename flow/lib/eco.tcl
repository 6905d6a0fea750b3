# ----------------------------------------------------------------------------
# eco.tcl : functional change on a routed database
# ----------------------------------------------------------------------------

set corners {SS FF}
set budget_views 1
source flow/lib/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/eco_edit.tcl

read_db $::env(FLOW_BASE)/final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/route.tcl

# Timing of the frozen design, on the same extraction as after the change
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack $build/base_slack.rpt $scenes

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
global_route -start_incremental
source flow/$level/eco.tcl

# ----------------------------------------------------------------------------
# Legalize the new cells
# ----------------------------------------------------------------------------
# Every other cell is locked, so only new cells move, and the fill gives way
# only around them.
clear_fill $eco::cells 2.0
set status {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $eco::cells $inst] >= 0} continue
    dict set status $inst [$inst getPlacementStatus]
    if {[$inst isPlaced]} { $inst setPlacementStatus LOCKED }
}
detailed_placement
dict for {inst placement} $status { $inst setPlacementStatus $placement }
check_placement

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
foreach inst $eco::cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { eco::touch $net }
    }
}
foreach net $eco::nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $eco::cells] cells placed, [llength $eco::nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/route_drc.rpt -verbose 1
filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
global_connect
check_placement
write_stage final
eco::write_list $build/eco_cells.rpt

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack $build/route_slack.rpt $scenes
report_clock_arrivals $build/route_clock.rpt [lmap clock [all_clocks] { get_name $clock }] $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $build/route_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $build/route_hold_ends.rpt
report_checks -through [eco::pins] -path_delay max -format full_clock -fields {fanout cap slew} > $build/eco_paths.rpt
report_checks -through [eco::pins] -path_delay min -format full_clock -fields {fanout cap slew} >> $build/eco_paths.rpt
report_cell_mix $build/route_cells.rpt
report_utilization $build/route_utilization.rpt
