# ----------------------------------------------------------------------------
# setup.tcl : band settings
# ----------------------------------------------------------------------------

set top_module    mxu_band
set macro_masters {fakeram7_128x64}
set block_lefs    {}
set block_libs    {SS {} TT {} FF {}}

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die is the outline fixed at RTL freeze, 144.504 x 73.44 um. At RTL
# freeze synthesis gave 3,127 um2 of cells beside the four banks
# (1,445 um2), and the scan swap 347 um2 more. With 15% growth at 46%:
# 3,474 x 1.15 / 0.46 = 8,685 um2 of free core, 10,130 um2 with the banks,
# or 142.3 x 71.2 um at 2:1 (264 rows, 2,636 sites). Placement and repair
# grew the cells by 11% in the event, so the band stands near 44.4%.
set core_width   142.344
set core_height   71.28
set core_margin    1.08

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layers M2-M6
set clock_layers  M4-M6
set pin_layer_ew  M4
set pin_layers_ns {M5 M3}

# ----------------------------------------------------------------------------
# Macros and keep-outs
# ----------------------------------------------------------------------------
# No rows within 2 um of a bank. Beside its pin edge a 6 um strip is held
# at 30% density, so that hold buffers for the 73 inputs fit next to it.
set macro_halo       2.0
set pin_strip_width  6.0
set pin_strip_density 30

# ----------------------------------------------------------------------------
# Taps and scan
# ----------------------------------------------------------------------------
set tap_master   TAPCELL_ASAP7_75t_R
set tap_distance 20
set scan_skip    {}

# One chain for each scan port
proc scan_groups {} {
    list core_clk 0 [llength [get_ports scan_in*]]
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
# Sign-off times each corner alone, and flat timing reads hold inside the
# band up to 6 ps worse than the band alone, so hold keeps 15 ps in hand.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_skew    25
set clock_slew    50
set setup_margin  10
set hold_margin   15

# Repair on routed wires only where setup misses the margin or hold falls
# under 10 ps, which sign-off reads 1 ps higher in the band
set repair_setup_margin 10
set repair_hold_margin  10

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
# Beside the column-0 read register, for the read data forcing change
set spare_clusters {
    read_q* {
        NAND2x1_ASAP7_75t_R 14  NOR2x1_ASAP7_75t_R  14  INVx1_ASAP7_75t_R   12
        BUFx2_ASAP7_75t_R    8  AND2x2_ASAP7_75t_R  10  OR2x2_ASAP7_75t_R    8
        XOR2x1_ASAP7_75t_R   6  AO22x1_ASAP7_75t_R   8  OAI21x1_ASAP7_75t_R  6
        AOI21x1_ASAP7_75t_R  6  SDFHx1_ASAP7_75t_R   4
    }
}
