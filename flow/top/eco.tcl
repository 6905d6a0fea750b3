# ----------------------------------------------------------------------------
# eco.tcl : top change, weight write hold-off
# ----------------------------------------------------------------------------
# While a weight load starts or has reads left, a weight beat at the ingress
# head counts as blocked:
#   hold     = start | (read_request & row != 0)
#   start    = (armed | load_arm) & !read_request & !weights_ready & slot_ready
#   blocked' = blocked | (head_dest & hold)
# The netlist's own start arrives late, after buffers for its far loads, so
# the change forms start again from the loader's flops, beside them. The
# flops hold QN only, and the slot compare takes both sides inverted.
#
# The netlist has no net for blocked alone. It forms the head's wait,
#   stalled  = !refused & !excess & blocked,  excess = head_dest ? wt_done : in_done
# so the change takes that net, as simulation of the netlist found it:
#   stalled' = (!refused & head_dest & !wt_done & hold) | stalled

source $build/points.tcl
if {$eco_inverted(stalled)} { error "eco: stalled found only inverted" }
set block   [ord::get_db_block]
set stalled [$block findNet $eco_point(stalled)]

proc qn {register} {
    eco::net_of [eco::register $register] QN
}

# A gate with its output on a new net of its name and _y
proc gate {master name place pins} {
    set cell [eco::cell $master $name $place]
    set net [eco::new_net ${name}_y]
    dict for {pin input} $pins { eco::connect $cell $pin $input }
    eco::connect $cell Y $net
    return $net
}

set loader [eco::middle [lmap name {u_weight_loader.read_request u_weight_loader.armed
    u_weight_loader.slot_loaded[0] u_ingress.slot_filled[0]} { eco::register $name }]]

# ----------------------------------------------------------------------------
# Slot ready: filled and loaded counts differ
# ----------------------------------------------------------------------------
set differ {}
for {set bit 0} {$bit < 6} {incr bit} {
    lappend differ [gate XOR2x1_ASAP7_75t_R eco_slot_differ_$bit $loader [list \
        A [qn "u_ingress.slot_filled\[$bit\]"] B [qn "u_weight_loader.slot_loaded\[$bit\]"]]]
}
set same {}
foreach {low high} $differ {
    lappend same [gate NOR2x1_ASAP7_75t_R eco_slot_same_[llength $same] $loader [list A $low B $high]]
}
set slot_ready [gate NAND3x1_ASAP7_75t_R eco_slot_ready $loader \
    [list A [lindex $same 0] B [lindex $same 1] C [lindex $same 2]]]

# ----------------------------------------------------------------------------
# Load start and hold
# ----------------------------------------------------------------------------
set armed [gate NAND2x1_ASAP7_75t_R eco_load_due $loader \
    [list A [qn u_weight_loader.armed] B [qn u_tile_planner.load_arm]]]
set start [gate AND4x1_ASAP7_75t_R eco_load_start $loader [list \
    A $armed B [qn u_weight_loader.read_request] C [qn u_weight_loader.weights_ready] D $slot_ready]]
set request [gate INVx1_ASAP7_75t_R eco_read_request $loader [list A [qn u_weight_loader.read_request]]]
set row_left [gate NAND3x1_ASAP7_75t_R eco_row_left $loader [list \
    A [qn "u_weight_loader.row\[0\]"] B [qn "u_weight_loader.row\[1\]"] C [qn "u_weight_loader.row\[2\]"]]]
set hold [gate AO21x2_ASAP7_75t_R eco_hold $loader [list A1 $request A2 $row_left B $start]]

# ----------------------------------------------------------------------------
# New stalled, beside its readers
# ----------------------------------------------------------------------------
set readers [lmap iterm [$stalled getITerms] {
    expr {[[$iterm getMTerm] getIoType] eq "INPUT" ? $iterm : [continue]}
}]
set place [eco::middle [lmap iterm $readers { $iterm getInst }]]
set held [eco::new_net eco_stalled_y]
foreach iterm $readers {
    eco::connect [$iterm getInst] [[$iterm getMTerm] getName] $held
}
# hold arrives last, so it meets the others in the final gate
set weight_head [gate INVx1_ASAP7_75t_R eco_weight_head $place [list A [qn u_ingress.head_dest]]]
set weight_wait [gate AND3x1_ASAP7_75t_R eco_weight_wait $place [list \
    A [qn u_ingress.refused] B $weight_head C [qn u_ingress.wt_done]]]
set cell [eco::cell AO21x2_ASAP7_75t_R eco_stalled $place]
eco::connect $cell A1 $weight_wait
eco::connect $cell A2 $hold
eco::connect $cell B  $stalled
eco::connect $cell Y  $held
