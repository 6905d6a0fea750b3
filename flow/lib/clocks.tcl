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

# Each detached pin gets a buffer of its own, a twin of the leaf buffer that
# stands nearest to it, on the same parent net. A macro clock pin carries
# 25 fF, which on a shared leaf slows the edges of its registers.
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
        set leaf [leaf_buffer [$block findNet $best]]
        set parent [[$leaf findITerm A] getNet]
        set suffix [string map {. _ / _ [ _ ] _} $name]
        set buffer [odb::dbInst_create $block [$leaf getMaster] clkbuf_macro_$suffix]
        set net [odb::dbNet_create $block clknet_macro_$suffix]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $parent
        [$buffer findITerm Y] connect $net
        $term connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts [format "clocks: %s/%s on its own %s beside %s" $name $pin [[$leaf getMaster] getName] [$leaf getName]]
    }
}

proc leaf_buffer {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return [$term getInst] }
    }
    error "clocks: [$net getName] has no driver"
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

# Worst slew at the register clock pins of a clock, over all corners loaded
proc clock_pin_slew {clock} {
    set worst 0.0
    set worst_pin ""
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[is_block [$pin instance]]} continue
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    list $worst $worst_pin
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
    puts $out ""
    puts $out "Worst clock pin slew over the corners loaded"
    foreach clock $clocks {
        puts $out [format "%-10s %8.1f  %s" $clock {*}[clock_pin_slew $clock]]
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

# Arrival at named pins against a target for each corner
proc report_pin_arrivals {file clock pins targets} {
    set out [open $file w]
    puts $out [format "%-20s %-8s %8s %8s %8s" pin corner arrival target gap]
    dict for {scene target} $targets {
        foreach pin $pins {
            set arrival [pin_arrival $clock $scene $pin]
            puts $out [format "%-20s %-8s %8.1f %8.1f %8.1f" $pin $scene $arrival $target [expr {$arrival - $target}]]
        }
    }
    close $out
    puts [read_file $file]
}

# Mean arrival of a clock over a few pins
proc mean_pin_arrival {clock scene pins} {
    set times [lmap pin $pins { pin_arrival $clock $scene $pin }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Mean insertion delay of a clock at one corner from a block's report of
# clock arrivals
proc block_insertion {file clock scene} {
    foreach line [split [read_file $file] \n] {
        if {[lindex $line 0] eq $clock && [lindex $line 1] eq $scene} { return [lindex $line 4] }
    }
    error "clocks: no insertion delay of $clock at $scene in $file"
}

# Due arrival at a block's clock pin for each corner: the mean arrival at
# this level's registers less the block's insertion delay, read from the
# block's reports (report names the file, with %s for the corner)
proc block_targets {clock report scenes} {
    set targets {}
    foreach scene $scenes {
        set insertion [block_insertion [format $report $scene] $clock $scene]
        dict set targets $scene [expr {[lindex [clock_arrivals $clock $scene] 2] - $insertion}]
    }
    return $targets
}
