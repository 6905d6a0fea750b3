# ----------------------------------------------------------------------------
# eco_spare.tcl : metal-only edits on placed spares
# ----------------------------------------------------------------------------
# A metal-only change takes every gate from the spares and keeps each
# instance as it is: a taken spare keeps its name, and a tie cell stays in
# place even when nothing is left on it. Each net whose pins change is
# listed, because only those nets are routed again.

source flow/lib/eco_edit.tcl

namespace eval spare {
    variable taken {}
    # Highest routing layer of the change: a net wired above it can't be
    # routed again without touching a held mask
    variable top_layer M4
    # Function of each taken spare, for the change list
    variable roles {}
    # Old name of each renamed spare, by its new one
    variable renamed {}
}

# Nearest spare of the master to a place, its tied inputs freed
proc spare::take {master role place} {
    variable taken
    variable roles
    lassign $place x y
    set best NULL
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_\d+$} [$inst getName]]} continue
        if {[[$inst getMaster] getName] ne $master} continue
        if {[lsearch -exact $taken $inst] >= 0 || ![eco::spare_free $inst]} continue
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "spare: no free $master left" }

    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        set tie [$iterm getNet]
        if {$tie eq "NULL"} continue
        $iterm disconnect
        eco::touch $tie
    }
    lappend taken $best
    lappend roles "[$best getName]: $role ($master)"
    eco::note "$role: [$best getName] ($master)"
    return $best
}

# Net whose wiring lies on the change's layers and below
proc spare::routable {net} {
    variable top_layer
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 1 }
    set top [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            set layer [$via getTopLayer]
        } else {
            set layer [$shape getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top} { return 0 }
    }
    return 1
}

# A taken spare under a new name, which its role line follows
proc spare::rename {inst name} {
    variable roles
    variable renamed
    set old [$inst getName]
    $inst rename $name
    dict set renamed [$inst getName] $old
    set roles [lmap line $roles {
        expr {[string match "$old: *" $line] ? "$name: [string range $line [string length "$old: "] end], was $old" : $line}
    }]
    eco::note "$old renamed $name"
}

# A taken gate with its inputs on nets and its output on a new net
proc spare::gate {master role place pins} {
    set cell [take $master $role $place]
    dict for {pin net} $pins { eco::connect $cell $pin $net }
    set out [eco::new_net "${role}_y"]
    eco::connect $cell Y $out
    return $out
}

# Place of the spare cluster nearest a place: the middle of the spares
# within 20 um of the spare nearest it
proc spare::cluster {place} {
    lassign $place x y
    set spares [lmap inst [[ord::get_db_block] getInsts] {
        expr {[regexp {^spare_\d+$} [$inst getName]] ? $inst : [continue]}
    }]
    if {![llength $spares]} { error "spare: no spares" }
    set nearest [lindex [lsort -real -index 0 [lmap inst $spares {
        lassign [centre $inst] sx sy
        list [expr {abs($sx - $x) + abs($sy - $y)}] $inst
    }]] 0 1]
    lassign [centre $nearest] nx ny
    set reach [dbu 20]
    eco::middle [lmap inst $spares {
        lassign [centre $inst] sx sy
        expr {abs($sx - $nx) + abs($sy - $ny) <= $reach ? $inst : [continue]}
    }]
}

# Net of a tree, behind buffers and inverter pairs of its root, whose loads
# come nearest a place: a copy of the root's signal close by.
proc spare::nearest_copy {root place} {
    lassign $place x y
    set best $root
    set best_distance 1e18
    set queue [list [list $root 0]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net inverted
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match HB* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] $inverted]
            } elseif {[string match INV* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$inverted}]]
            }
            if {$inverted || ![routable $net]} continue
            lassign [centre $inst] lx ly
            set distance [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return $best
}

# Net of a point that simulation of the netlist found, whose driver lies
# nearest the place. A flop's own output is taken last: its cell is small,
# and a long wire on it slows every path that it starts.
proc spare::point {label place} {
    lassign $place x y
    if {$::eco_inverted($label)} { error "spare: $label found only inverted" }
    set best NULL
    set best_distance 1e18
    foreach name $::eco_candidates($label) {
        set net [[ord::get_db_block] findNet $name]
        if {![routable $net]} continue
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            lassign [centre [$iterm getInst]] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {[regexp {DFF|SDF} [[[$iterm getInst] getMaster] getName]]} {
                set distance [expr {$distance + 1e12}]
            }
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best eq "NULL"} { error "spare: no net for $label on the change's layers" }
    return $best
}

# A flop into the chain of the nearest stitched flop of its clock, just
# ahead of it, where the link and scan enable nets stay on the change's
# layers
proc spare::join_chain {flop} {
    set clock [eco::clock_root [eco::net_of $flop CLK]]
    lassign [centre $flop] x y
    set best NULL
    set best_distance 1e18
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst eq $flop || [string match spare_* [$inst getName]]} continue
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set link [[$inst findITerm SI] getNet]
        set enable [[$inst findITerm SE] getNet]
        if {$link eq "NULL" || $enable eq "NULL" || ![routable $link] || ![routable $enable]} continue
        if {[eco::clock_root [eco::net_of $inst CLK]] ne $clock} continue
        lassign [centre $inst] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} { error "spare: no chain for [$flop getName]" }

    eco::connect $flop SI [eco::net_of $best SI]
    eco::connect $flop SE [eco::net_of $best SE]
    eco::connect $best SI [eco::net_of $flop QN]
    eco::note "[$flop getName]: in the chain ahead of [$best getName]"
}

proc spare::write_list {file} {
    variable roles
    set out [open $file w]
    foreach line $roles { puts $out $line }
    close $out
}

proc spare::write_renamed {file} {
    variable renamed
    set out [open $file w]
    dict for {name old} $renamed { puts $out "$old $name" }
    close $out
}

proc spare::write_nets {file} {
    set out [open $file w]
    foreach net [lsort [lmap net $eco::nets { $net getName }]] { puts $out $net }
    close $out
}
