# ----------------------------------------------------------------------------
# eco_edit.tcl : cells, nets and scan links of a functional change
# ----------------------------------------------------------------------------

namespace eval eco {
    variable cells {}
    variable nets  {}
    variable log   {}
    # Spares farther than this from a cell's place are passed over
    variable reach 30.0
}

proc eco::touch {net} {
    variable nets
    if {[lsearch -exact $nets $net] < 0} { lappend nets $net }
}

proc eco::note {text} {
    variable log
    lappend log $text
    puts "eco: $text"
}

# The database keeps the brackets of a name escaped
proc eco::db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Flop of a register bit, by its name up to the synthesis suffix
proc eco::register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ {}} [$inst getName]]
        if {[lindex [split $plain \$] 0] eq $name} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "eco: [llength $found] flops named $name" }
    return [lindex $found 0]
}

proc eco::net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

proc eco::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "eco: net $name exists" }
    touch $net
    return $net
}

proc eco::connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

# Mean place of instances, in database units
proc eco::middle {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# A spare of the master within reach of the place is taken first: its tied
# inputs are freed and its tie cells go once they drive nothing. Otherwise
# a new cell is made at the place, for the legalizer to settle.
proc eco::cell {master name place} {
    variable cells
    variable reach
    set name [db_name $name]
    lassign $place x y
    set block [ord::get_db_block]
    set best NULL
    set best_distance [dbu $reach]
    foreach inst [$block getInsts] {
        if {![regexp {^spare_\d+$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        if {![spare_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }

    if {$best ne "NULL"} {
        set spare_name [$best getName]
        $best setDoNotTouch 0
        foreach iterm [$best getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set tie_net [$iterm getNet]
            if {$tie_net eq "NULL"} continue
            $iterm disconnect
            release_tie $tie_net
        }
        $best rename $name
        note "$name: spare $spare_name ($master)"
        return $best
    }

    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} { error "eco: cannot make $name ($master)" }
    set width  [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    lappend cells $inst
    note "$name: new $master"
    return $inst
}

# A spare is free while each signal input sits on a net that only tie
# cells drive.
proc eco::spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[[$driver getMTerm] getIoType] ne "OUTPUT"} continue
            if {![string match TIE* [[[$driver getInst] getMaster] getName]]} { return 0 }
        }
    }
    return 1
}

proc eco::release_tie {net} {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            lappend ties [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} return
    foreach tie $ties {
        note "[$tie getName]: tie cell removed"
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# A new flop goes into the chain of the nearest stitched flop of its clock,
# just ahead of it.
proc eco::join_chain {flop} {
    set block [ord::get_db_block]
    set clock [net_of $flop CLK]
    lassign [centre $flop] x y
    set best NULL
    set best_distance 1e18
    foreach inst [$block getInsts] {
        if {$inst eq $flop} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        if {[string match spare_* [$inst getName]]} continue
        set si [$inst findITerm SI]
        if {[$si getNet] eq "NULL"} continue
        if {[clock_root [net_of $inst CLK]] ne [clock_root $clock]} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "eco: no chain for [$flop getName]" }

    set link [net_of $best SI]
    connect $flop SI $link
    connect $flop SE [net_of $best SE]
    set out [$flop findITerm QN]
    if {[$out getNet] eq "NULL"} {
        set net [new_net "[string map {\\ {} [ _ ] {}} [$flop getName]]_scan"]
        $out connect $net
    }
    connect $best SI [$out getNet]
    note "[$flop getName]: in the chain ahead of [$best getName]"
}

# Clock port behind a tree net: the net of the first buffer's input, back
# to a port
proc eco::clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "" }
        set input [lindex [lmap iterm [$driver getITerms] {
            expr {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ne "POWER"
                  && [[$iterm getMTerm] getSigType] ne "GROUND" ? $iterm : [continue]}
        }] 0]
        set net [$input getNet]
    }
    return ""
}

# ----------------------------------------------------------------------------
# Fill, reports
# ----------------------------------------------------------------------------
# Fill cells within margin microns of a new cell's place give way.
proc clear_fill {insts margin} {
    set block [ord::get_db_block]
    set margin [dbu $margin]
    set boxes {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                            [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        foreach area $boxes {
            lassign $area llx lly urx ury
            if {[$box xMax] > $llx && [$box xMin] < $urx && [$box yMax] > $lly && [$box yMin] < $ury} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "eco: $removed fill cells cleared"
}

# Output pins of the new and taken cells, for path reports
proc eco::pins {} {
    variable log
    set pins {}
    foreach line $log {
        set name [lindex [split $line :] 0]
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
                lappend pins [get_pins "$name/[[$iterm getMTerm] getName]"]
            }
        }
    }
    return $pins
}

proc eco::write_list {file} {
    variable log
    set out [open $file w]
    foreach line $log { puts $out $line }
    close $out
}
