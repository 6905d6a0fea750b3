# ----------------------------------------------------------------------------
# setup.tcl : top settings
# ----------------------------------------------------------------------------

set top_module    lahn_mxu
set macro_masters {fakeram_256x128}
# The band's abstract and timing views come from its own placed build.
set band_build    [expr {[info exists ::env(FLOW_BUILD)] ? [file dirname $::env(FLOW_BUILD)] : "build"}]/band
set block_lefs    [list $band_build/mxu_band.lef]
set block_libs    [list SS [list $band_build/mxu_band_slow.lib] \
                        TT [list $band_build/mxu_band_typical.lib] \
                        FF [list $band_build/mxu_band_fast.lib]]

# From global placement on, the layout stages time the bands through copies
# of the views in which each band takes its whole budget on every bundle
# (flow/lib/budget_view.py). A closure step then cannot spend the band's
# share unseen. Sign-off, reports and the hand-off read the views as written.
if {[info exists ::budget_views] && $::budget_views} {
    dict set block_libs SS [list $band_build/mxu_band_slow_budget.lib]
    dict set block_libs FF [list $band_build/mxu_band_fast_budget.lib]
}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is the outline fixed at RTL freeze, 168.642 x 422.55 um.
# Width: a band (144.504 um) between a 10 um west channel for the command
# bundles and a 12 um east channel for the sums, 166.482 um (3,083 sites).
# The six banks share it at a 27.75 um pitch, leaving an 11 um channel
# west of each bank for its pins and read data registers.
# Height: the bank row (84 um), a 34 um strip for ingress, unpackers, skew
# registers and loader, four bands of 73.44 um with 2.16 um channels, and
# 2.16 um above: 420.39 um (1,557 rows).
set core_width   166.482
set core_height  420.39
set core_margin    1.08

set west_channel  10.0
set band_gap       2.16
set strip_height  34.0

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers M2-M7
set clock_layers  M4-M7

# ----------------------------------------------------------------------------
# Chip feeds
# ----------------------------------------------------------------------------
# The chip joins the M9 straps at a 35 um pitch per rail, VSS half a pitch
# from VDD in x and y. Each joint is a 10 um square footprint, and the
# pattern is centred on the die with every footprint inside it.
set feed_pitch     35.0
set feed_footprint 10.0

proc feed_origin {extent} {
    set steps [expr {floor(($extent - $::feed_footprint) / ($::feed_pitch / 2))}]
    expr {($extent - $steps * $::feed_pitch / 2) / 2}
}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
set macro_halo       1.08
set pin_strip_width  4.0
set pin_strip_density 30

# ----------------------------------------------------------------------------
# Taps and scan
# ----------------------------------------------------------------------------
# The first stage of every synchronizer stays a plain flop, and the reset
# synchronizers have no scan twin.
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 20
set scan_skip    {*_sync.meta* u_core_reset_sync.* u_apb_reset_sync.*}

# The bands' chains take scan_in[23:0] and the APB chain the last port. The
# top's core chains take the ports between, so their count follows the width
# of scan_in in the netlist.
proc scan_groups {} {
    set ports [llength [get_ports scan_in*]]
    list core_clk 24 [expr {$ports - 25}] apb_clk [expr {$ports - 1}] 1
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density 0.55

# Ports under case analysis, buffered by hand
set case_ports {scan_en test_mode}

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree's slew aim is read at the slow corner, where 70 ps leaves the
# typical corner under 60. One delay cell adds about 15 ps to the trunk at
# the slow corner.
set clock_buffers    {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew       25
set clock_slew       70
set trunk_delay_cell BUFx2_ASAP7_75t_L
set trunk_step       15
set setup_margin     10
set hold_margin      10

# Hold repair after the tree, on global-routed and on routed wires brings
# the ends that miss the margin up to it and pads no others. Padded, the
# op_tdata and cycle counter paths took hold buffers that cost them 12 to
# 17 ps of setup, and at 869 ps the tree's padding left op_tdata 6 ps short.
set hold_padding 0

# Repair on routed wires aims 5 ps above the margins, because sign-off's
# extraction read the top's worst setup and hold 5 ps below this tool's.
set repair_setup_margin 15
set repair_hold_margin  15

# The band clock pins are due before the top's registers by the band's
# insertion delay, as each corner's timing view session reports it from an
# ideal edge at the pin. Flat timing across both levels read the insertion
# behind the trunk at the slow corner as 134 ps, near the view's 128 ps; the
# band's own routed report, with the port's BUFx4 driving the pin, read
# 155 ps, and a trunk balanced to that left the bands 25 ps early.
set block_clock_pins  {u_band_0/core_clk u_band_1/core_clk u_band_2/core_clk u_band_3/core_clk}
set block_clock_report $band_build/mxu_band_%s_clock.rpt

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Beside the ingress ready register, for the weight write hold-off change,
# and beside the command synchronizer of the register block, for changes to
# the core-side registers, which decode the command there. The placer can
# put the two far apart, and a register change wired to the ingress's
# spares missed its read-back by 213 ps. The BUFx4f drive wires between
# the clusters.
set spare_clusters {
    u_ingress.ready_q* {
        NAND2x1_ASAP7_75t_R 10  NOR2x1_ASAP7_75t_R  10  INVx1_ASAP7_75t_R   10
        BUFx2_ASAP7_75t_R    6  AND2x2_ASAP7_75t_R   8  OR2x2_ASAP7_75t_R    6
        XOR2x1_ASAP7_75t_R   8  AO22x1_ASAP7_75t_R   6  OAI21x1_ASAP7_75t_R  4
        AOI21x1_ASAP7_75t_R  4  SDFHx1_ASAP7_75t_R   8
    }
    u_apb_regs.u_command_sync.q* {
        NAND2x1_ASAP7_75t_R  6  NOR2x1_ASAP7_75t_R   6  INVx1_ASAP7_75t_R    6
        BUFx2_ASAP7_75t_R    4  BUFx4f_ASAP7_75t_R   2  AND2x2_ASAP7_75t_R   8
        OR2x2_ASAP7_75t_R    4  XOR2x1_ASAP7_75t_R   2  AO22x1_ASAP7_75t_R   4
        OAI21x1_ASAP7_75t_R  2  AOI21x1_ASAP7_75t_R  2  SDFHx1_ASAP7_75t_R   4
    }
}
