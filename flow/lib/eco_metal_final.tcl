# ----------------------------------------------------------------------------
# eco_metal_final.tcl : database and timing of a metal-only change
# ----------------------------------------------------------------------------

set corners {SS FF}
source flow/lib/setup.tcl
source flow/lib/clocks.tcl

read_def $build/final.def
write_db $build/final.odb.tmp
write_verilog $build/final.v
file rename -force $build/final.odb.tmp $build/final.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
source flow/$level/route.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_corner_slack $build/route_slack.rpt $scenes
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end > $build/route_ends.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end > $build/route_hold_ends.rpt

# ----------------------------------------------------------------------------
# Paths through each changed net
# ----------------------------------------------------------------------------
set nets [lsort [split [string trim [read_file $build/eco_nets.txt]] "\n"]]
set out [open $build/eco_nets.rpt w]
puts $out [format "%-24s %5s %9s %9s  %-40s %s" net pins setup_ps hold_ps setup_from setup_to]
set paths [open $build/eco_paths.rpt w]
# A net on paths of several groups gives a path for each: the worst counts.
proc worst_of {paths} {
    set worst {}
    foreach path $paths {
        if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    return $worst
}

foreach name $nets {
    set net [get_nets -quiet [string map {\\ {}} $name]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] < 2} {
        puts $out [format "%-24s %5d %9s %9s" $name [llength [get_pins -quiet -of_objects $net]] - -]
        continue
    }
    set late  [worst_of [find_timing_paths -through $net -path_delay max -scene slow]]
    set early [worst_of [find_timing_paths -through $net -path_delay min -scene fast]]
    set setup [expr {[llength $late]  ? [format %.1f [get_property $late slack]]  : "untimed"}]
    set hold  [expr {[llength $early] ? [format %.1f [get_property $early slack]] : "untimed"}]
    set from  [expr {[llength $late] ? [get_full_name [get_property $late startpoint]] : "-"}]
    set to    [expr {[llength $late] ? [get_full_name [get_property $late endpoint]] : "-"}]
    puts $out [format "%-24s %5d %9s %9s  %-40s %s" $name [llength [get_pins -of_objects $net]] $setup $hold $from $to]
    puts $paths "# $name"
    with_output_to_variable text {
        report_checks -through $net -path_delay max -scene slow -format full_clock -fields {cap slew} -digits 1
        report_checks -through $net -path_delay min -scene fast -format full_clock -fields {cap slew} -digits 1
    }
    puts $paths $text
}
close $out
close $paths
puts [read_file $build/eco_nets.rpt]
report_cell_mix $build/route_cells.rpt
report_utilization $build/route_utilization.rpt
