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
# Release 1.0's routed band held 3,853.7 um2 of cells, 10.9% over the
# 3,474 um2 scan netlist. At 46% that needs 8,377.6 um2 of free core, or
# 9,822.2 um2 with the four banks. The height stays a multiple of 2.16 um,
# so that stacked bands keep to the top's rows and M4 tracks: 256 rows
# (69.12 um) and 2,631 sites (142.074 um), 2.02:1 with the margin.
set core_width   142.074
set core_height   69.12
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
set spare_anchor read_q*
set spare_cells {
    NAND2x1_ASAP7_75t_R 14  NOR2x1_ASAP7_75t_R  14  INVx1_ASAP7_75t_R   12
    BUFx2_ASAP7_75t_R    8  AND2x2_ASAP7_75t_R  10  OR2x2_ASAP7_75t_R    8
    XOR2x1_ASAP7_75t_R   6  AO22x1_ASAP7_75t_R   8  OAI21x1_ASAP7_75t_R  6
    AOI21x1_ASAP7_75t_R  6  SDFHx1_ASAP7_75t_R   4
}
