# ----------------------------------------------------------------------------
# flat.tcl : top and bands timed flat, clock arrival by level
# ----------------------------------------------------------------------------
# The bands come in as their routed netlists and parasitics, not as their
# timing views, so paths and clock arrivals run through both levels.

set build    $::env(FLOW_BUILD)
set band     [file dirname $build]/band
set_thread_count $::env(THREADS)
source flow/lib/procs.tcl
source flow/lib/clocks.tcl
source flow/lib/flat_read.tcl

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
set scenes {slow fast}
read_flat {SS FF} $scenes $band/final.v $build/final.v $band/final.spef $build/final.spef

# One mode a session, named by FLAT_MODE; the clock arrivals are reported
# in the functional mode only
set mode $::env(FLAT_MODE)
set ::clock_tree_built 1
read_sdc constraints/top_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_corner_slack $build/flat_slack_$mode.rpt $scenes
if {$mode ne "func"} exit

# Mean arrival of core_clk at each level's registers, banks left out
set head "(core_clk ^) r "
set out [open $build/flat_clock.rpt w]
puts $out [format "%-8s %-8s %6s %8s %8s %8s" corner level sinks mean earliest latest]
foreach scene $scenes {
    set levels {}
    foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[string match *u_sram/* $name]} continue
        set level [expr {[regexp {^(u_band_\d)/} $name -> instance] ? $instance : "top"}]
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        set at [string first $head $text]
        if {$at < 0} continue
        scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
        dict lappend levels $level [expr {($early + $late) / 2}]
    }
    dict for {level times} $levels {
        puts $out [format "%-8s %-8s %6d %8.1f %8.1f %8.1f" $scene $level [llength $times] \
            [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
}
close $out
puts [read_file $build/flat_clock.rpt]
