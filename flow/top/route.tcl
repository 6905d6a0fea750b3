# ----------------------------------------------------------------------------
# route.tcl : top routing settings
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops timing and drop
# analysis on the mesh. Values from the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1

# ----------------------------------------------------------------------------
# Trunk to the bands on the routed clock
# ----------------------------------------------------------------------------
# The routed register tree came out 44 ps faster than its estimate at the
# slow corner and the trunk only 14 ps, so the trunk's delay cells are set
# again on extracted wires: each one that the band pins no longer need goes.
proc after_detailed_route {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    set targets [block_targets core_clk $::block_clock_report $::scenes]
    set gap [expr {[mean_pin_arrival core_clk slow $::block_clock_pins] - [dict get $targets slow]}]
    set surplus [expr {int(floor($gap / $::trunk_step + 0.5))}]
    puts [format "clocks: band pins %.1f ps late on the routed clock, %d delay cells too many" $gap $surplus]
    if {$surplus <= 0} return

    set block [ord::get_db_block]
    set root  [$block findInst band_clock_root]
    global_route -start_incremental
    for {set cell 0} {$cell < $surplus} {incr cell} {
        set net [[$root findITerm A] getNet]
        set delay [leaf_buffer $net]
        if {![string match band_clock_delay* [$delay getName]]} break
        set upstream [[$delay findITerm A] getNet]
        [$root findITerm A] disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
        [$root findITerm A] connect $upstream
        if {[$upstream getWire] ne "NULL"} { odb::dbWire_destroy [$upstream getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::build/route_drc.rpt -verbose 1

    # The earlier band pins take hold slack from paths that leave the bands,
    # so hold is repaired again on the extracted wires. Nets of new and
    # moved cells are routed anew.
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    set hold [tcl::mathfunc::min {*}[lmap scene $::scenes { worst_slack -min -scene $scene }]]
    puts [format "clocks: hold %.1f ps after the trunk change" $hold]
    if {$hold >= $::hold_margin} return
    set places {}
    foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
    global_route -start_incremental
    repair_timing -hold -hold_margin $::hold_margin -setup_margin $::setup_margin {*}$::hold_options
    detailed_placement
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "clocks: [dict size $touched] nets routed again after hold repair"
    global_route -end_incremental
    detailed_route -output_drc $::build/route_drc.rpt -verbose 1
}

# ----------------------------------------------------------------------------
# Feeds for the drop analysis
# ----------------------------------------------------------------------------
# Each feed's footprint is given as points 2.5 um apart along every M9
# strap of its net under the footprint. The list goes to the sign-off
# configuration's [power] table.
proc after_final {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width  [microns [$die xMax]]
    set height [microns [$die yMax]]
    set half   [expr {$::feed_footprint / 2}]
    set out [open $::build/power_sources.toml w]
    puts $out "\[power\]"
    foreach net {VSS VDD} shift [list 0 [expr {$::feed_pitch / 2}]] {
        set straps {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    lappend straps [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [$box yMin]] [microns [$box yMax]]]
                }
            }
        }
        set points {}
        for {set y [expr {[feed_origin $height] + $shift}]} {$y + $half <= $height} {set y [expr {$y + $::feed_pitch}]} {
            for {set x [expr {[feed_origin $width] + $shift}]} {$x + $half <= $width} {set x [expr {$x + $::feed_pitch}]} {
                foreach strap $straps {
                    lassign $strap strap_x low high
                    if {abs($strap_x - $x) > $half} continue
                    for {set step -2} {$step <= 2} {incr step} {
                        set point_y [expr {$y + 2.5 * $step}]
                        if {$point_y < $low || $point_y > $high} continue
                        lappend points [format {["M9", %.3f, %.3f]} $strap_x $point_y]
                    }
                }
            }
        }
        if {![llength $points]} { error "no feed lies on an M9 strap of $net" }
        puts $out "sources.$net = \[\n    [join $points ",\n    "],\n\]"
    }
    close $out
}
