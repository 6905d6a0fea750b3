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
        check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
    }
    if {[string trim $text] ne ""} {
        puts $text
        lappend failures "timing setup"
    }

    # The timer lists the reset synchronizers' first stages as unconstrained,
    # because their pins have no clock. A set_max_delay bounds them, so an
    # endpoint with a timed path is taken off the list.
    with_output_to_variable text {
        check_setup -verbose -unconstrained_endpoints
    }
    foreach line [split $text "\n"] {
        if {![regexp {^  (\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        set path ""
        if {$pin ne ""} {
            with_output_to_variable path { report_checks -to $pin -format end }
        }
        if {![regexp {\((MET|VIOLATED)\)} $path]} {
            puts "unconstrained endpoint: $name"
            lappend failures "unconstrained endpoint $name"
        }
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
