# ----------------------------------------------------------------------------
# paths.tcl : worst paths of one mode at one corner
# ----------------------------------------------------------------------------

set mode  $::env(PATHS_MODE)
set check $::env(PATHS_CHECK)
set count $::env(PATHS_COUNT)
source flow/lib/setup.tcl

set scene [lindex $scenes 0]
set file $build/paths_${mode}_$scene.tsv
file delete -force $file

read_stage final

# Parasitics
# The SPEF goes in ahead of the constraints, because the port budgets take
# their reference register from the clock arrivals seen as the SDC is read.
# A SPEF older than the database belongs to an earlier layout, so the level
# is extracted again in that case.
set spef $build/final.spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $build/final.odb]} {
    read_spef $spef
    set parasitics $spef
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set parasitics "extracted in the session"
}

set ::clock_tree_built 1
read_constraints $mode
set_propagated_clock [all_clocks]

# Search
set delay [dict get {setup max hold min} $check]
report_checks -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1

# Each group gives its own worst paths, and an endpoint can head two groups.
set found {}
foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [expr {[$end slack] * 1e12}]
    if {[dict exists $found $endpoint] && [lindex [dict get $found $endpoint] 0] <= $slack} continue
    dict set found $endpoint [list $slack $end]
}
set worst [lrange [lsort -real -index 0 [dict values $found]] 0 [expr {$count - 1}]]

# Rows
set out [open $file.tmp w]
puts $out "# top $top_module"
puts $out "# check $check"
puts $out "# mode $mode"
puts $out "# corner $scene"
puts $out "# database $build/final.odb"
puts $out "# parasitics $parasitics"
puts $out "# constraints constraints/${level}_$mode.sdc"
puts $out "# paths $count"
set rank 0
foreach entry $worst {
    lassign $entry slack end
    set pins [lmap point [get_property $end points] { get_full_name [get_property $point pin] }]
    puts $out [join [list [incr rank] [format %.1f $slack] [$end path_group_name] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] [join $pins " "]] \t]
}
puts $out "# end $rank"
close $out
file rename -force $file.tmp $file
puts "paths: $rank $check paths of $mode at $scene in $file"
