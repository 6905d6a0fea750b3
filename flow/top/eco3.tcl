# ----------------------------------------------------------------------------
# eco3.tcl : hold-off enable, CTRL bit 1, on spares
# ----------------------------------------------------------------------------
# The command register holds {index[3:0], write, data[1:0]}. CTRL is index 2.
#   ctrl_serve  = serve & ~index[3] & ~index[2] & ~index[0]
#   ctrl_write  = ctrl_serve & index[1] & write
#   D           = ~core_rst & (ctrl_write ? data[1] : weight_hold)
#   stalled'    = (weight_wait & weight_hold & hold) | stalled
# The bit gates the first revision's early wait term, not its late hold
# term: wires to the spares lengthen whatever they join.
#
# Read-back: the read data register's next bit 1 is the complement of an
# OA332, (A1|A2|A3) & (B1|B2|B3) & (C1|C2), whose B group holds ~serve, a
# term of the read select and index[3]. A read of CTRL has index[3] low, so
# the term, taken low while the bit is set, reads the bit back:
#   term'       = term & ~(ctrl_serve & index[1] & weight_hold)
# The term has the most slack of the inputs that a read of CTRL leaves open,
# and it alone makes the trip to the spares and back.

source $build/points.tcl
set block [ord::get_db_block]

# The register, its decode and its read-back take the spares beside the
# command synchronizer. The ingress wait term is gated at the ingress's
# spares, and a BUFx4f beside the register drives the enable across.
set here    [spare::cluster [centre [eco::register "u_apb_regs.u_command_sync.q\[3\]"]]]
set ingress [spare::cluster [centre [$block findInst eco_stalled]]]

# ----------------------------------------------------------------------------
# Register
# ----------------------------------------------------------------------------
# The flop takes the register's name in the revised RTL's synthesis, by
# which the equivalence proof pairs it.
set flop [spare::take SDFHx1_ASAP7_75t_R weight_hold_q $here]
spare::rename $flop "u_apb_regs.weight_hold_q\$_SDFFE_PP0P_"
set hold_n [eco::new_net weight_hold_qn]
eco::connect $flop QN $hold_n
set enable [spare::gate INVx1_ASAP7_75t_R weight_hold_enable $here [list A $hold_n]]

# ----------------------------------------------------------------------------
# CTRL decode
# ----------------------------------------------------------------------------
set serve [spare::point serve $here]
set upper_low [spare::gate AND2x2_ASAP7_75t_R ctrl_upper_low $here \
    [list A [spare::point index_3_n $here] B [spare::point index_2_n $here]]]
set serve_low [spare::gate AND2x2_ASAP7_75t_R ctrl_serve_low $here \
    [list A [spare::point index_0_n $here] B $serve]]
set ctrl_serve [spare::gate AND2x2_ASAP7_75t_R ctrl_serve $here [list A $upper_low B $serve_low]]
set index_1_n [spare::point index_1_n $here]
set write_hit [spare::gate NOR2x1_ASAP7_75t_R ctrl_write_hit $here \
    [list A $index_1_n B [spare::point write_n $here]]]
set ctrl_write [spare::gate AND2x2_ASAP7_75t_R ctrl_write $here [list A $ctrl_serve B $write_hit]]
set ctrl_write_n [spare::gate NAND2x1_ASAP7_75t_R ctrl_write_n $here [list A $ctrl_serve B $write_hit]]

# ----------------------------------------------------------------------------
# Next state and reset
# ----------------------------------------------------------------------------
# The spare flop has no reset pin, so the core's synchronized reset gates D.
set next_n [spare::gate AO22x1_ASAP7_75t_R weight_hold_next_n $here [list \
    A1 $ctrl_write A2 [spare::point data_1_n $here] B1 $ctrl_write_n B2 $hold_n]]
set reset [spare::nearest_copy [eco::net_of [$block findInst u_core_reset_sync.u_out_select] Y] [centre $flop]]
eco::note "core reset taken from [$reset getName]"
set next [spare::gate NOR2x1_ASAP7_75t_R weight_hold_d $here [list A $next_n B $reset]]
eco::connect $flop D $next

# ----------------------------------------------------------------------------
# Ingress wait
# ----------------------------------------------------------------------------
set stalled [$block findInst eco_stalled]
set wait [eco::net_of [$block findInst eco_weight_wait] Y]
if {[eco::net_of $stalled A1] ne $wait} { error "eco3: eco_stalled/A1 is not on the weight wait term" }
set enable_far [spare::gate BUFx4f_ASAP7_75t_R weight_hold_enable_far $here [list A $enable]]
set gated [spare::gate AND2x2_ASAP7_75t_R weight_wait_held $ingress [list A $wait B $enable_far]]
eco::connect $stalled A1 $gated

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { return [$iterm getInst] }
    }
    error "eco3: [$net getName] has no driver"
}
proc among {net label} {
    expr {[lsearch -exact $::eco_candidates($label) [$net getName]] >= 0}
}

set rdata [eco::register "u_apb_regs.core_rdata\[1\]"]
set invert [driver_of [eco::net_of $rdata D]]
set select [driver_of [eco::net_of $invert A]]
if {![string match INV* [[$invert getMaster] getName]] || ![string match OA332* [[$select getMaster] getName]]
    || ![among [eco::net_of $select B1] serve_n] || ![among [eco::net_of $select B3] index_3]} {
    error "eco3: the read data's next bit 1 is not formed as this change expects"
}
set term [eco::net_of $select B2]
if {[llength [$term getITerms]] != 2} { error "eco3: [$term getName] has loads besides the read select" }

set read_n [spare::gate NAND2x1_ASAP7_75t_R ctrl_read_n $here [list A $ctrl_serve B $enable]]
set unread [spare::gate OR2x2_ASAP7_75t_R ctrl_unread $here [list A $read_n B $index_1_n]]
set held_term [spare::gate AND2x2_ASAP7_75t_R rdata_1_term $here [list A $term B $unread]]
eco::connect $select B2 $held_term

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
spare::join_chain $flop
