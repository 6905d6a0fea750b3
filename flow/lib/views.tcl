# ----------------------------------------------------------------------------
# views.tcl : abstract LEF or one corner's timing model
# ----------------------------------------------------------------------------
# One corner a session: with several loaded, every model takes the slow
# clock-to-output, which hides hold at the top.

set view_corner $::env(VIEW_CORNER)
set ::env(FLOW_CORNER) [dict get {lef SS slow SS typical TT fast FF} $view_corner]
source flow/lib/setup.tcl
source flow/lib/clocks.tcl

read_stage final

if {$view_corner eq "lef"} {
    write_abstract_lef -bloat_occupied_layers $build/$top_module.lef
} else {
    # Without port drivers, so the clock port's driver stays out of every arc
    set ::timing_view 1
    read_spef $build/final.spef
    set ::clock_tree_built 1
    read_constraints
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top_module}_$view_corner -cell_name $top_module \
        $build/${top_module}_$view_corner.lib

    # Insertion delay from an ideal edge at the clock pin, which the top's
    # trunk allows for
    report_clock_arrivals $build/${top_module}_${view_corner}_clock.rpt [lmap clock [all_clocks] { get_name $clock }] $scenes
}
