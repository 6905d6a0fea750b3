# ----------------------------------------------------------------------------
# procs.tcl : stage input, output and reports
# ----------------------------------------------------------------------------

# Technology, cells, macros and hardened blocks of the level
proc read_kit_lefs {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $::macro_masters {
        read_lef $::platform/lef/$master.lef
    }
    foreach view $::block_lefs {
        read_lef $view
    }
}

proc read_stage {name} {
    read_db $::build/$name.odb
}

proc read_constraints {{mode func}} {
    read_sdc constraints/${::level}_$mode.sdc
    source $::platform/setRC.tcl
}

# Hold repair options. A level may turn off the padding of ends that already
# meet the hold margin; the options for it are the layout tool's own
# (tools/tools.mk).
proc hold_options {} {
    if {[info exists ::hold_padding] && !$::hold_padding} {
        return $::env(LAYOUT_HOLD_EXACT)
    }
    return {}
}

proc write_stage {name} {
    write_db      $::build/$name.odb.tmp
    write_def     $::build/$name.def
    write_verilog $::build/$name.v
    file rename -force $::build/$name.odb.tmp $::build/$name.odb
}

# Microns to database units, and back
proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}
proc microns {units} {
    expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Centre of an instance in database units
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
    }
    return $found
}

# Pins centred on x along the south or north edge, or on y along the west or east edge
proc place_row {names layer x y pitch} {
    set x [expr {$x - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

proc place_column {names layer x y pitch} {
    set y [expr {$y - ([llength $names] - 1) * $pitch / 2}]
    foreach name $names {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

# Cell mix: total, flops, SLVT share (taps, fill and macros left out)
proc report_cell_mix {file} {
    set total 0
    set flops 0
    set slvt 0
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [$master getName]
        incr total
        if {[regexp {^(DFF|SDF)} $name]} { incr flops }
        if {[string match *_SL $name]} { incr slvt }
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
    set out [open $file w]
    puts $out [format "%-12s %8d" cells $total]
    puts $out [format "%-12s %8d" flops $flops]
    puts $out [format "%-12s %8d" slvt $slvt]
    puts $out [format "%-12s %8.1f" slvt_pct $share]
    puts $out [format "%-12s %8.1f" area_um2 $area]
    close $out
    puts [format "cells %d, flops %d, SLVT %.1f%%, area %.1f um2" $total $flops $share $area]
    return $area
}

# Setup slack summary at the slow corner
proc report_slack {file} {
    set out [open $file w]
    puts $out [format "%-12s %10.1f" wns_ps [worst_slack -max]]
    puts $out [format "%-12s %10.1f" tns_ps [total_negative_slack -max]]
    close $out
    report_worst_slack -max -digits 1
    report_tns -digits 1
}

# Standard cells over the core less the macros (fill and decap left out)
proc report_utilization {file} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set macro_area 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }
    set out [open $file w]
    puts $out [format "%-16s %10.1f" core_um2 $core_area]
    puts $out [format "%-16s %10.1f" macro_um2 $macro_area]
    puts $out [format "%-16s %10.1f" cell_um2 $cell_area]
    puts $out [format "%-16s %10.1f" utilization_pct [expr {100 * $cell_area / ($core_area - $macro_area)}]]
    close $out
}
