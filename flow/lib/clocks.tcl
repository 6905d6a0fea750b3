# ----------------------------------------------------------------------------
# clocks.tcl : macro clock pins and clock arrival reports
# ----------------------------------------------------------------------------

# Macro clock pins on the net of a clock port are taken off it before the
# tree, so that the tree builder balances the registers alone. Returns a
# list of {instance pin} pairs.
proc detach_clock_pins {port masters} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set detached {}
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {[[$inst getMaster] getName] ni $masters} continue
        lappend detached [list [$inst getName] [[$term getMTerm] getName]]
        $term disconnect
    }
    puts "clocks: [llength $detached] macro clock pins taken off $port"
    return $detached
}

# Drivers of the nets that reach register clock pins, with their places
proc leaf_drivers {} {
    set leaves {}
    foreach pin [all_registers -clock_pins] {
        set cell [$pin instance]
        if {[is_block $cell]} continue
        set inst [[ord::get_db_block] findInst [get_full_name $cell]]
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                dict set leaves [$net getName] [centre [$term getInst]]
            }
        }
    }
    return $leaves
}

# Each detached pin joins the leaf net whose driver stands nearest to it
proc hang_on_leaves {detached} {
    set block [ord::get_db_block]
    set leaves [leaf_drivers]
    foreach entry $detached {
        lassign $entry name pin
        set inst [$block findInst $name]
        set term [$inst findITerm $pin]
        lassign [$term getAvgXY] found x y
        if {!$found} { lassign [centre $inst] x y }
        set best ""
        set best_distance 0
        dict for {net place} $leaves {
            lassign $place lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        $term connect [$block findNet $best]
        puts [format "clocks: %s/%s on %s, %.1f um from its driver" $name $pin $best [microns $best_distance]]
    }
}

proc is_block {cell} {
    [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock
}

# Clock arrival at register clock pins (macros left out) for each corner:
# count, earliest, mean and latest, midway between early and late
proc clock_arrivals {clock scene} {
    set head "([get_name [get_clocks $clock]] ^) r "
    set times {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        if {[is_block [$pin instance]]} continue
        with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} { return {} }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    list [llength $times] [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]
}

# Arrival of a clock at single pins, midway between early and late
proc pin_arrival {clock scene pin} {
    set head "([get_name [get_clocks $clock]] ^) r "
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $pin] }
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "clocks: no arrival of $clock at $pin"
    }
    expr {($early + $late) / 2}
}

proc report_clock_arrivals {file clocks scenes} {
    set out [open $file w]
    puts $out [format "%-10s %-8s %6s %8s %8s %8s %8s" clock corner sinks earliest mean latest spread]
    foreach clock $clocks {
        foreach scene $scenes {
            set figures [clock_arrivals $clock $scene]
            if {![llength $figures]} continue
            lassign $figures count earliest mean latest
            puts $out [format "%-10s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $clock $scene $count \
                $earliest $mean $latest [expr {$latest - $earliest}]]
        }
    }
    close $out
    puts [read_file $file]
}

proc read_file {file} {
    set in [open $file]
    set text [read $in]
    close $in
    return $text
}

# Setup and hold by corner
proc report_corner_slack {file scenes} {
    set out [open $file w]
    puts $out [format "%-8s %10s %10s %10s %10s" corner setup_wns setup_tns hold_wns hold_tns]
    foreach scene $scenes {
        puts $out [format "%-8s %10.1f %10.1f %10.1f %10.1f" $scene \
            [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
            [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
    close $out
    puts [read_file $file]
}
