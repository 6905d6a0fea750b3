# top_1150: limits of the 1.15 GHz speed grade of the top
#
# The grade runs core_clk at 1.15 GHz in the same outline, pins and macros.
# The neighbours close at the same clock, so each core_clk port budget
# keeps its share of the period: 615, 425 and 380 ps of 943 ps become 567,
# 392 and 351 ps of 869 ps, rounded up. The APB budget stays on apb_clk.
# Power grows with the clock by at most 943/869, so the band's drop share
# becomes 0.55% (0.5% x 1.087, rounded up) and the top keeps 2.45% of the
# 3% per rail. Macro powers are the specification's 1.06 GHz figures
# scaled by the clock, rounded up.

kind = "block"
kit  = "asap7"
cells = 28000                          # ceiling: twice the estimate of 14,000 of the top's own

[limits]
ir_drop_pct = 2.45                     # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 8.69        # 8 mW at 1.06 GHz

# Clocks
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.869                 # 1.15 GHz
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["apb_clk"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0                  # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# Port budgets
[[timing.port]]
name      = ["op_t*"]                  # operand ingress
modes     = ["func"]
input_ns  = [0.0, 0.567]
output_ns = [0.0, 0.567]

[[timing.port]]
name      = ["res_t*"]                 # result egress
modes     = ["func"]
input_ns  = [0.0, 0.392]
output_ns = [0.0, 0.392]

[[timing.port]]
name      = ["desc_*"]                 # descriptors
modes     = ["func"]
input_ns  = [0.0, 0.351]
output_ns = [0.0, 0.351]

[[timing.port]]
name      = ["apb_p*"]                 # APB, on apb_clk
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput of a streaming tile
[[goal]]
figure = "bench_int2_macs_per_cycle"
min    = 1024

[[goal]]
figure = "bench_int8_macs_per_cycle"
min    = 64

# Outline fixed at RTL freeze: die 168.642 x 422.55 um. The die takes exactly
# that width and height, since the chip's floorplan, abutment, pins and
# grid connections are planned on it.
[[goal]]
figure = "die_area_um2"
max    = 71259.7

[[goal]]
figure = "die_width_um"
min    = 168.641
max    = 168.643

[[goal]]
figure = "die_height_um"
min    = 422.549
max    = 422.551
