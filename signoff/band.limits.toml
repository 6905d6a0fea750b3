# band: limits from the lahn-mxu block specification

kind = "block"
kit  = "asap7"
cells = 48000                          # ceiling: twice the estimate of 24,000

[limits]
ir_drop_pct = 0.5                      # the band's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 3.0

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.943                 # 1.06 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Outline fixed at RTL freeze: die 144.504 x 73.44 um. The die takes exactly
# that width and height, since the chip's floorplan, abutment, pins and
# grid connections are planned on it.
[[goal]]
figure = "die_area_um2"
max    = 10612.4

[[goal]]
figure = "die_width_um"
min    = 144.503
max    = 144.505

[[goal]]
figure = "die_height_um"
min    = 73.439
max    = 73.441
