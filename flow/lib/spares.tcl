# ----------------------------------------------------------------------------
# spares.tcl : spare cells for later ECOs
# ----------------------------------------------------------------------------

# Spares go in a cluster at the mean place of the anchor instances, with
# their inputs tied low. Spare flops sit on the clock, so that they are
# timed and join a leaf of the tree. Gates are dont_touch; flops stay
# free, since a dont_touch flop stops the tree builder. A cluster's spares
# are numbered from first on, which is a multiple of eight, so that each
# tie cell serves spares of one cluster. The count placed is returned.
proc place_spares {anchor cells clock {first 0}} {
    if {$first % 8} { error "spares: cluster starts at $first, not a multiple of 8" }
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {![string match $anchor [$inst getName]]} continue
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    if {![llength $xs]} { error "spares: no instance matches $anchor" }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_R]
    set placed 0
    set tie_net NULL
    foreach {master count} $cells {
        set cell [[ord::get_db] findMaster $master]
        for {set index 0} {$index < $count} {incr index} {
            # One tie cell for every eight spares
            set number [expr {$first + $placed}]
            if {$number % 8 == 0} {
                set tie [odb::dbInst_create $block $tie_master "spare_tie_[expr {$number / 8}]"]
                set tie_net [odb::dbNet_create $block "spare_low_[expr {$number / 8}]"]
                [$tie findITerm L] connect $tie_net
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
            }
            set inst [odb::dbInst_create $block $cell "spare_${number}"]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "CLK"} {
                    $term connect [[$block findBTerm $clock] getNet]
                } elseif {[$mterm getSigType] eq "SIGNAL"} {
                    $term connect $tie_net
                }
            }
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            if {![string match SDF* $master]} { $inst setDoNotTouch 1 }
            incr placed
        }
    }
    global_connect
    puts "spares: $placed cells from spare_$first at ([microns $x], [microns $y])"
    return [expr {($placed + 7) / 8 * 8}]
}

# Free area in a square window around the spares of one cluster, those
# numbered from first to last
proc report_spare_room {file half {first 0} {last 1000000}} {
    set block [ord::get_db_block]
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
        if {[regexp {^spare_(\d+)$} [$inst getName]  -> number] && $number >= $first && $number <= $last} {
            lassign [centre $inst] x y
            lappend xs $x
            lappend ys $y
        }
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set half [dbu $half]
    set llx [expr {$x - $half}]
    set lly [expr {$y - $half}]
    set urx [expr {$x + $half}]
    set ury [expr {$y + $half}]
    set used 0.0
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set w [expr {min([$box xMax], $urx) - max([$box xMin], $llx)}]
        set h [expr {min([$box yMax], $ury) - max([$box yMin], $lly)}]
        if {$w > 0 && $h > 0} { set used [expr {$used + double($w) * $h}] }
    }
    set window [expr {4.0 * $half * $half}]
    set out [open $file a]
    puts $out [format "%-16s %8d" first_spare $first]
    puts $out [format "%-16s %8.1f" window_um [microns [expr {2 * $half}]]]
    puts $out [format "%-16s %8.1f" free_pct [expr {100.0 * (1 - $used / $window)}]]
    close $out
}
