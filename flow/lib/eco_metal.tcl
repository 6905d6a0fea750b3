# ----------------------------------------------------------------------------
# eco_metal.tcl : metal-only change on spares, before its route
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/clocks.tcl
source flow/lib/eco_spare.tcl
set spare::top_layer [lindex $::env(ECO_LAYERS) end]

read_db $::env(FLOW_BASE)/final.odb
set block [ord::get_db_block]

# Place and master of every instance before the change
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Edit
# ----------------------------------------------------------------------------
source flow/$level/$::env(ECO_SCRIPT)

# ----------------------------------------------------------------------------
# Base layers
# ----------------------------------------------------------------------------
# Nothing is added, removed, resized, moved or turned, and only the spares
# that the change names again are renamed.
set after {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $spare::renamed $name]} { set name [dict get $spare::renamed $name] }
    dict set after $name [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
if {[dict size $after] != [dict size $before]} {
    error "eco: [dict size $before] instances before the change, [dict size $after] after"
}
dict for {name cell} $before {
    if {![dict exists $after $name] || [dict get $after $name] ne $cell} {
        error "eco: $name changed ($cell)"
    }
}

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Their wires go, and only they are routed again. A net wired above the
# change's layers would take a held mask with it.
foreach net $eco::nets {
    if {![spare::routable $net]} { error "eco: [$net getName] is wired above $spare::top_layer" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: [llength $spare::taken] spares taken, [llength $eco::nets] nets to route"
spare::write_nets $build/eco_nets.txt
spare::write_list $build/eco_cells.rpt
spare::write_renamed $build/eco_renamed.txt
write_def $build/patched.def
write_verilog $build/patched.v
