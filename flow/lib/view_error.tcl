# ----------------------------------------------------------------------------
# view_error.tcl : timing view against the band off its grid
# ----------------------------------------------------------------------------

set build       $::env(FLOW_BUILD)
set view_corner $::env(VIEW_CORNER)
set corner      [dict get {slow SS typical TT fast FF} $view_corner]
set lib         [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$build/mxu_band_$view_corner.lib"}]
set limit       [expr {[info exists ::env(VIEW_ERROR_LIMIT)] ? $::env(VIEW_ERROR_LIMIT) : 0.1}]
sta::set_thread_count $::env(THREADS)
source flow/lib/view_sweep.tcl

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
# Shares of each range that fall off the grids of both the model and
# view_tables.tcl. The loads include 9.97 fF, where the top reads
# sum_data[17] of u_band_1 at the slow corner.
lassign [exec python3 flow/lib/view_liberty.py ranges $lib] clock_max data_max load_min load_max

set clock_steps {0.011 0.039 0.070 0.1036 0.146 0.263 0.447 0.716 0.918}
set data_steps  {0.011 0.038 0.068 0.100 0.142 0.254 0.432 0.692 0.941}
set load_steps  {0.0045 0.0116 0.0257 0.0445 0.1082 0.1439 0.3136 0.5968 0.9039}
set clock_slews [lmap step $clock_steps { format %.3f [expr {$step * $clock_max}] }]
set data_slews  [lmap step $data_steps  { format %.3f [expr {$step * $data_max}] }]
set loads       [lmap step $load_steps  { format %.4f [expr {$step * $load_max}] }]

# ----------------------------------------------------------------------------
# Sweep and comparison
# ----------------------------------------------------------------------------
# A sweep named by VIEW_SWEEP that already exists is compared again without
# timing, so that two views of one band share it.
set sweep [expr {[info exists ::env(VIEW_SWEEP)] ? $::env(VIEW_SWEEP) : "[file rootname $lib]_error.tsv"}]
if {![info exists ::env(VIEW_SWEEP)] || ![file exists $sweep]} {
    read_band $build $corner
    sweep_band $sweep $clock_slews $loads $data_slews
}
set status [catch {exec python3 flow/lib/view_liberty.py check $lib $sweep --limit $limit} report]
puts $report
if {$status} {
    puts "view_error: FAIL at the $view_corner corner"
    exit 1
}
