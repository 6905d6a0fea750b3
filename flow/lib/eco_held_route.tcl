# ----------------------------------------------------------------------------
# eco_held_route.tcl : route changed nets around held wiring
# ----------------------------------------------------------------------------
# The scratch session starts from the patched DEF, because reading the
# routed database and then turning its nets special crashes the tool.

set level    $::env(FLOW_LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set threads  [expr {[info exists ::env(ECO_THREADS)] ? $::env(ECO_THREADS) : 4}]
set_thread_count $threads

source flow/lib/procs.tcl
source flow/$level/setup.tcl

read_kit_lefs
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
set changed {}
set file [open $::env(ECO_NETS)]
foreach name [split [read $file] "\n"] {
    set name [string trim $name]
    if {$name eq ""} continue
    # The list holds DEF names, the database unescaped ones.
    set net [$block findNet [string map {\\ ""} $name]]
    if {$net eq "NULL"} { error "eco: net $name is not in $::env(ECO_DEF)" }
    if {[$net isSpecial]} { error "eco: net $name is a special net" }
    if {[$net getWire] ne "NULL"} { error "eco: net $name still has wiring in $::env(ECO_DEF)" }
    dict set changed [$net getName] $net
}
close $file
if {![dict size $changed]} { error "eco: $::env(ECO_NETS) lists no net" }

# ----------------------------------------------------------------------------
# Hold every other net
# ----------------------------------------------------------------------------
# Each held net becomes special and keeps its routed shapes as special
# wires. The router then takes them as fixed metal of their own nets and
# can neither move nor reroute them. Each shape keeps its real box, so
# clock wires keep their non-default widths. Their wider spacing is not
# kept, so new wire beside a clock net sees only the default spacing.
set held_nets   0
set held_shapes 0
set unwired     {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { lappend unwired [$net getName] }
    } else {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held_nets
}
puts "eco: $held_nets nets held with $held_shapes shapes, [dict size $changed] nets to route"

# A net that lost its wiring in the edit but is missing from the list would
# stay open in the final DEF.
if {[llength $unwired]} {
    error "eco: [llength $unwired] unlisted nets have pins but no wiring: [lrange $unwired 0 9]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set layers [regexp -all -inline {[^\s-]+} $::env(ECO_LAYERS)]
set_routing_layers -signal [lindex $layers 0]-[lindex $layers end]
set cell_count [llength [$block getInsts]]

global_route -guide_file [file rootname $::env(ECO_ROUTED_DEF)].guide

# Antennas may be cured by wiring only, so the router adds no cell: bridges
# take the place of diodes, and without timing no repeater is tried. The
# options are the layout tool's own (tools/tools.mk).
set drc_report [file rootname $::env(ECO_ROUTED_DEF)]_drc.rpt
detailed_route -output_drc $drc_report {*}$::env(LAYOUT_ROUTE_WIRING_ONLY) -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set faults {}
set violations [drt::detailed_route_num_drvs]
if {$violations} { lappend faults "$violations routing violations ($drc_report)" }

if {[llength [$block getInsts]] != $cell_count} {
    lappend faults "the router added [expr {[llength [$block getInsts]] - $cell_count}] cells"
}

dict for {name net} $changed {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} { lappend faults "net $name is unrouted" }
}
set opens [{*}$::env(LAYOUT_CHECK_OPENS)]
if {$opens} { lappend faults "$opens wiring faults (opens, dead ends, rings)" }

# Held nets are special, so only the changed nets are checked.
set antenna_report [file rootname $::env(ECO_ROUTED_DEF)]_antenna.rpt
set antennas [check_antennas -report_file $antenna_report]
if {$antennas} { lappend faults "$antennas antenna violations ($antenna_report)" }

# A failed route is kept under another name, for a look at its faults.
if {[llength $faults]} {
    write_def [file rootname $::env(ECO_ROUTED_DEF)]_failed.def
    foreach fault $faults { puts "eco: $fault" }
    error "eco: held route failed"
}
write_def $::env(ECO_ROUTED_DEF)
puts "eco: [dict size $changed] nets routed, no violation"
