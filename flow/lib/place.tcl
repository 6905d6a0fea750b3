# ----------------------------------------------------------------------------
# place.tcl : spares, repair and detailed placement
# ----------------------------------------------------------------------------

set budget_views 1
source flow/lib/setup.tcl
source flow/lib/spares.tcl
source flow/lib/checks.tcl

read_stage gpl
read_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
set spare_first {}
set spare_count 0
foreach {anchor cells} $spare_clusters {
    lappend spare_first $spare_count
    incr spare_count [place_spares $anchor $cells core_clk $spare_count]
}

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------
buffer_ports -inputs -outputs
# buffer_ports passes over ports under case analysis, and repair leaves
# their nets whole, so scan_en and test_mode get their buffer and tree with
# the case analysis lifted, and then held at their functional value again.
foreach port $case_ports {
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_port_buffer -net_name ${port}_buffered
    unset_case_analysis [get_ports $port]
}
repair_design
foreach port $case_ports {
    set_case_analysis 0 [get_ports $port]
}

# buffer_ports passes over inputs without a delay (the resets), and later
# repair may take a port buffer out again. Every port that still meets
# logic gets a buffer here, and all port buffers are kept from then on.
set block [ord::get_db_block]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND} || [$term getName] in [lmap clock [all_clocks] { get_name $clock }]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    set buffers {}
    set others 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { lappend buffers $inst } else { incr others }
    }
    if {$others || ![llength $buffers]} {
        set name [string map {[ _ ] {}} [$term getName]]
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets -of_objects [get_ports [$term getName]]] \
            -buffer_name ${name}_port_buffer -net_name ${name}_port
        puts "place: buffer on [$term getName]"
    }
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
    }
}

detailed_placement
estimate_parasitics -placement
report_slack $build/place_repair_design_slack.rpt

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------
repair_timing -setup
detailed_placement
check_placement
check_gate 1

estimate_parasitics -placement
report_slack $build/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $build/place_ends.rpt
report_checks -path_delay max -path_group core_clk -group_path_count 5 -format full -fields {fanout cap slew} \
    > $build/place_paths.rpt
report_cell_mix $build/place_cells.rpt
file delete -force $build/place_spares.rpt
foreach first $spare_first last [concat [lrange $spare_first 1 end] 1000000] {
    report_spare_room $build/place_spares.rpt 10 $first [expr {$last - 1}]
}
report_utilization $build/place_utilization.rpt
write_stage place
