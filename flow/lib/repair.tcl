# ----------------------------------------------------------------------------
# repair.tcl : timing repair on the routed database
# ----------------------------------------------------------------------------

set corners {SS FF}
set budget_views 1
source flow/lib/setup.tcl
source flow/lib/clocks.tcl

# The parasitics go in ahead of the constraints, because the port budgets
# take their reference register from the clock arrivals seen as the SDC is
# read. They come from the routed DEF (flow/lib/extract.tcl), as sign-off
# extracts them.
read_stage routed
read_spef $build/routed.spef
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
source flow/$level/route.tcl
set hold_options [hold_options]

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------
# Global-route estimates missed the extracted slack of some port paths by
# 15 ps or more, so the last misses are repaired here on the routed wires,
# up to the level's own margins for this stage.
report_corner_slack $build/repair_before.rpt $scenes
set setup [worst_slack -max]
set hold  [tcl::mathfunc::min {*}[lmap scene $scenes { worst_slack -min -scene $scene }]]
puts [format "repair: routed setup %.1f ps, hold %.1f ps, margins %.1f and %.1f ps" \
    $setup $hold $repair_setup_margin $repair_hold_margin]

# Connections of every net, to find the nets that the repair changes
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

if {$setup < $repair_setup_margin || $hold < $repair_hold_margin} {
    set block [ord::get_db_block]
    set before [net_pins]
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }

    # --------------------------------------------------------------------------
    # Repair
    # --------------------------------------------------------------------------
    remove_fillers
    global_route -start_incremental
    if {$setup < $repair_setup_margin} {
        repair_timing -setup -setup_margin $repair_setup_margin
    }
    # The port paths into the ingress need hold buffers and miss setup first,
    # so hold repair here keeps the setup margin.
    repair_timing -hold -hold_margin $repair_hold_margin -setup_margin $repair_setup_margin {*}$hold_options

    # Only new and changed cells move
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $places $name] || [lindex [dict get $places $name] 1] ne [[$inst getMaster] getName]} continue
        dict set status $inst [$inst getPlacementStatus]
        if {[$inst isPlaced] && [$inst getPlacementStatus] ne "LOCKED"} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    dict for {inst placement} $status { $inst setPlacementStatus $placement }
    check_placement

    # --------------------------------------------------------------------------
    # Reroute
    # --------------------------------------------------------------------------
    # Nets whose connections changed, and nets of cells that moved or changed
    set touched {}
    set after [net_pins]
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set touched $name 1 }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
        }
    }
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "repair: [dict size $touched] nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $build/repair_drc.rpt -verbose 1
    filler_placement [concat {*}[lmap vt {R L SL} { list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt }]]
    global_connect
    check_placement
}

write_stage final
if {[llength [info procs after_final]]} { after_final }
