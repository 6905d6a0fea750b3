# ----------------------------------------------------------------------------
# view_tables.tcl : dense timing view tables from the band
# ----------------------------------------------------------------------------
# The layout tool's model keeps four to seven points on each axis, and its
# early arcs lie about 0.3 ps under the band timed alone in the timer of
# sign-off on its own grid points. Each table of the view is written again
# here, on one grid for all ports, from the band timed in that timer.

set build       $::env(FLOW_BUILD)
set view_corner $::env(VIEW_CORNER)
set corner      [dict get {slow SS typical TT fast FF} $view_corner]
set lib         [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$build/mxu_band_$view_corner.lib"}]
sta::set_thread_count $::env(THREADS)
source flow/lib/view_sweep.tcl

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Same ranges as the model: slews up to the ports' max_transition, loads
# from the smallest output pin up to max_capacitance. The slew steps widen
# from 4 ps to 30 ps as the arcs flatten, which keeps the bend between two
# points under 0.05 ps on the slow corner's arcs. The loads hold the kit's
# load index, where the output buffers' tables bend, with points between.
# Loads pair with data slews, so both lists are of one length.
lassign [exec python3 flow/lib/view_liberty.py ranges $lib] clock_max data_max load_min load_max

set clock_steps {0 0.01294 0.02587 0.03881 0.05174 0.06468 0.08084 0.09701 0.1164 0.1358 0.1585 0.1843
                 0.2134 0.2458 0.2846 0.3266 0.3751 0.4301 0.4915 0.5594 0.6338 0.7179 0.8084 0.9022 1}
set data_steps  {0 0.01563 0.03126 0.05002 0.06877 0.09378 0.125 0.1626 0.2063 0.2501 0.3001 0.3564
                 0.4189 0.4877 0.5627 0.644 0.7315 0.819 0.9128 1}
set clock_slews [lmap step $clock_steps { format %.3f [expr {$step * $clock_max}] }]
set data_slews  [lmap step $data_steps  { format %.3f [expr {$step * $data_max}] }]
set loads [list $load_min]
foreach load {0.72 1.44 2.16 2.88 4.32 5.76 7.2 8.64 11.52 14.4 17.28 23.04 28.8 34.56 46.08 57.6 69.12 80.64} {
    if {$load > $load_min && $load < $load_max} { lappend loads $load }
}
lappend loads $load_max
if {[llength $loads] != [llength $data_slews]} {
    error "view_tables: [llength $loads] loads against [llength $data_slews] data slews"
}

# ----------------------------------------------------------------------------
# Sweep and tables
# ----------------------------------------------------------------------------
read_band $build $corner
set sweep [file rootname $lib]_sweep.tsv
set start [clock seconds]
sweep_band $sweep $clock_slews $loads $data_slews 1
puts "view_tables: [llength $clock_slews] clock slews, [llength $loads] loads in [expr {[clock seconds] - $start}] s"
puts [exec python3 flow/lib/view_liberty.py fill $lib $sweep]
