# ----------------------------------------------------------------------------
# clock.tcl : top clock trees and the trunk to the bands
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# Banks and bands leave core_clk before the tree, so that the tree builder
# balances the top's registers alone. apb_clk gets its own tree.
set banks [detach_clock_pins core_clk $macro_masters]
set bands [detach_clock_pins core_clk mxu_band]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_skew -max_slew $clock_slew

hang_on_leaves $banks

# ----------------------------------------------------------------------------
# Trunk to the band clock pins
# ----------------------------------------------------------------------------
# A root buffer beside the clock port drives a balanced tree of the four
# band pins alone.
set block [ord::get_db_block]
set port  [$block findBTerm core_clk]
set root  [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers end]] band_clock_root]
set trunk [odb::dbNet_create $block band_clock]
$trunk setSigType CLOCK
[$root findITerm A] connect [$port getNet]
[$root findITerm Y] connect $trunk
foreach entry $bands {
    lassign $entry name pin
    [[$block findInst $name] findITerm $pin] connect $trunk
}
set port_box [$port getBBox]
set root_x [expr {[$port_box xMax] + [dbu 2.0]}]
set root_y [$port_box yMin]
$root setLocation $root_x $root_y
$root setPlacementStatus PLACED

clock_tree_synthesis -clk_nets band_clock -buf_list $clock_buffers -max_skew 5 -max_slew $clock_slew

# Each band's registers must see core_clk when the top's registers do, so
# its pin is due earlier by the band's insertion delay. Delay buffers ahead
# of the root make up the difference at the slow corner.
estimate_parasitics -placement
set targets [block_targets core_clk $block_clock_report $scenes]

set delay_cells 0
set last [mean_pin_arrival core_clk slow $block_clock_pins]
while {$last < [dict get $targets slow] - $trunk_step / 2} {
    insert_buffer -buffer_cell $trunk_delay_cell -load_pins [get_pins band_clock_root/A] \
        -buffer_name band_clock_delay -net_name band_clock_delay \
        -location [list [microns $root_x] [microns [expr {$root_y + [dbu 0.27] * ($delay_cells + 1)}]]]
    incr delay_cells
    estimate_parasitics -placement
    set last [mean_pin_arrival core_clk slow $block_clock_pins]
    if {$delay_cells > 40} { error "clocks: the band trunk needs over 40 delay cells" }
}
puts "clocks: $delay_cells delay cells ahead of the band trunk"
report_pin_arrivals $build/cts_trunk.rpt core_clk $block_clock_pins $targets
