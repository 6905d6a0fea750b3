# ----------------------------------------------------------------------------
# eco.tcl : band change, first-tile read data forced to zero
# ----------------------------------------------------------------------------
# Each row's half of the read register gets the tile's first flag from a
# flop of its own, which loads first_q when tile_start_q is set. An AND gate
# ahead of every bit of the half clears its word while the flag is set. The
# flops hold QN only, so a flag flop's QN is the gates' enable as it stands.

set block      [ord::get_db_block]
set first      [eco::register first_q]
set tile_start [eco::register tile_start_q]

# ----------------------------------------------------------------------------
# Command flags in true polarity
# ----------------------------------------------------------------------------
set place [eco::middle [list $first $tile_start]]
set first_net [eco::new_net eco_first]
set cell [eco::cell INVx1_ASAP7_75t_R eco_first_inv $place]
eco::connect $cell A [eco::net_of $first QN]
eco::connect $cell Y $first_net

set start_net [eco::new_net eco_tile_start]
set cell [eco::cell INVx1_ASAP7_75t_R eco_tile_start_inv $place]
eco::connect $cell A [eco::net_of $tile_start QN]
eco::connect $cell Y $start_net

# ----------------------------------------------------------------------------
# One flag flop and 32 gates for each row
# ----------------------------------------------------------------------------
set gates_per_buffer 16

for {set row 0} {$row < 2} {incr row} {
    set bits {}
    for {set bit [expr {32 * $row}]} {$bit < 32 * ($row + 1)} {incr bit} {
        lappend bits [eco::register "read_q\[$bit\]"]
    }
    set place [eco::middle $bits]

    # Flag flop: D = tile_start ? first : flag
    set flag [eco::cell SDFHx1_ASAP7_75t_R "zero_q\[$row\]" $place]
    set enable [eco::new_net eco_zero_n_$row]
    eco::connect $flag QN $enable
    set flag_net [eco::new_net eco_zero_$row]
    set cell [eco::cell INVx1_ASAP7_75t_R eco_zero_inv_$row $place]
    eco::connect $cell A $enable
    eco::connect $cell Y $flag_net
    set next [eco::new_net eco_zero_next_$row]
    set cell [eco::cell AO22x1_ASAP7_75t_R eco_zero_select_$row $place]
    eco::connect $cell A1 $start_net
    eco::connect $cell A2 $first_net
    eco::connect $cell B1 [eco::net_of $tile_start QN]
    eco::connect $cell B2 $flag_net
    eco::connect $cell Y $next
    eco::connect $flag D $next
    eco::join_chain $flag

    # Gates, grouped by place along the row for the enable buffers
    set bits [lsort -command {apply {{a b} {
        expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}
    }}} $bits]
    for {set group 0} {$group < [llength $bits]} {incr group $gates_per_buffer} {
        set members [lrange $bits $group [expr {$group + $gates_per_buffer - 1}]]
        set index [expr {$group / $gates_per_buffer}]
        set branch [eco::new_net eco_zero_n_${row}_$index]
        set buffer [eco::cell BUFx4_ASAP7_75t_R eco_zero_buffer_${row}_$index [eco::middle $members]]
        eco::connect $buffer A $enable
        eco::connect $buffer Y $branch

        foreach bit $members {
            set name [string map {\\ {}} [lindex [split [$bit getName] \$] 0]]
            set index_bit [string trim [lindex [split $name {[}] 1] {]}]
            set data [eco::net_of $bit D]
            set gated [eco::new_net eco_read_$index_bit]
            set gate [eco::cell AND2x2_ASAP7_75t_R eco_read_gate_$index_bit [centre $bit]]
            eco::connect $gate A $data
            eco::connect $gate B $branch
            eco::connect $gate Y $gated
            eco::connect $bit D $gated
        }
    }
}
