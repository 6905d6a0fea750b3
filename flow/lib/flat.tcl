# ----------------------------------------------------------------------------
# flat.tcl : top and bands timed flat, clock arrival by level
# ----------------------------------------------------------------------------
# The bands come in as their routed netlists and parasitics, not as their
# timing views, so paths and clock arrivals run through both levels.
#
# The session runs in OpenSTA, the timer of sign-off, with no database. The
# layout tool's timer read the typical corner's worst hold path 0.7 ps below
# sign-off on the same parasitics.

set build    $::env(FLOW_BUILD)
set band     [file dirname $build]/band
set grade    $::env(GRADE)
set mode     $::env(FLAT_MODE)
set corner   $::env(FLOW_CORNER)
source flow/lib/clocks.tcl
source flow/lib/flat_read.tcl

# ----------------------------------------------------------------------------
# Libraries, netlists and parasitics
# ----------------------------------------------------------------------------
# One corner a session, each level on the parasitics of its own sign-off
set scene [dict get {SS slow TT typical FF fast} $corner]
read_flat $corner $scene $band/final.v $build/final.v $::env(FLAT_BAND_SPEF) $::env(FLAT_TOP_SPEF)

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The top owns every port, so each port delay counts from the register that
# the top's sign-off picks at this corner among the top's own registers, as
# the hand-off constraints carry it. A pick among both levels' registers put
# op_tready's reference on a band register that shares only the clock port
# with the launch, which cost the path its reconvergence credit.
read_sdc $build/handoff_${grade}_${mode}_$corner.sdc

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_flat_slack $build/flat_slack_${grade}_${mode}_$scene.rpt $scene

report_checks -path_delay max -format full_clock -digits 2
report_checks -path_delay min -format full_clock -digits 2
if {$mode ne "func"} exit

# Mean arrival of core_clk at each level's registers, banks left out
set head "(core_clk ^) r "
set levels {}
foreach pin [all_registers -clock core_clk -rise_clock core_clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match *u_sram/* $name]} continue
    set level [expr {[regexp {^(u_band_\d)/} $name -> instance] ? $instance : "top"}]
    # This timer runs the body in its own scope, so the words go in as values.
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0} continue
    scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
    dict lappend levels $level [expr {($early + $late) / 2}]
}
if {![dict size $levels]} {
    error "flat: no arrival of core_clk at any register"
}

set report $build/flat_clock_${grade}_$scene.rpt
set out [open $report w]
puts $out [format "%-6s %-8s %-8s %6s %8s %8s %8s" grade corner level sinks mean earliest latest]
dict for {level times} $levels {
    puts $out [format "%-6s %-8s %-8s %6d %8.1f %8.1f %8.1f" $grade $scene $level [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
close $out
puts [read_file $report]
