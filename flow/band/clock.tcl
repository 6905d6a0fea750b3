# ----------------------------------------------------------------------------
# clock.tcl : band clock tree
# ----------------------------------------------------------------------------

# The banks leave the tree's macro branch and hang on the register tree
# afterwards, so that they see the registers' latency.
set banks [detach_clock_pins core_clk $macro_masters]

clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_skew $clock_skew -max_slew $clock_slew

hang_on_leaves $banks
