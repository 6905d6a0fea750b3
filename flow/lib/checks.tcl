# ----------------------------------------------------------------------------
# checks.tcl : gate after global placement
# ----------------------------------------------------------------------------
# Fails the stage on an unconstrained endpoint, an illegal macro or an
# unconnected supply. Names in the constraints that match nothing are
# caught in the stage log.

proc check_gate {{placed 0}} {
    set failures {}
    set block [ord::get_db_block]

    # Constraints
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        lappend failures "timing setup"
    }

    # Macros
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "$name is not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend failures "$name is off the manufacturing grid"
        }
        foreach other $macros {
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
                [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend failures "$name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }

    # Supplies
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                incr open
                if {$open <= 10} { puts "open supply: [$inst getName]/[[$term getMTerm] getName]" }
            }
        }
    }
    if {$open} { lappend failures "$open supply pins unconnected" }
    foreach net {VDD VSS} {
        # Before detailed placement only the grid and the macros are checked.
        set scope [expr {$placed ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$scope} message]} {
            lappend failures "grid $net: $message"
        }
    }

    if {[llength $failures]} {
        error "gate failed: [join $failures {; }]"
    }
    puts "gate: constraints, macros and supplies clean"
}
