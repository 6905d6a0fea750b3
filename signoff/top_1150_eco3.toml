# ----------------------------------------------------------------------------
# top_1150_eco3.toml : top with the hold-off enable at the 1.15 GHz grade
# ----------------------------------------------------------------------------
include = ["signoff/top_1150.limits.toml", "signoff/top_grade_1150.toml", "signoff/top_power.toml", "signoff/top_common.toml",
           "signoff/top_bench.toml"]
name    = "top_1150-eco3"
design  = "designs/top_1150_eco3.json"

# Build folder of the layouts, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/eco3/top/synth.v"
def   = "$build/eco3/top/final.def"
gds   = "$build/eco3/top/final.gds"

# ----------------------------------------------------------------------------
# Changed band
# ----------------------------------------------------------------------------
[[macro]]
name   = "mxu_band"
lef    = "$build/eco/band/mxu_band.lef"
gds    = "$build/eco/band/final.gds"
lib    = { slow = "$build/eco/band/mxu_band_slow.lib", typical = "$build/eco/band/mxu_band_typical.lib", fast = "$build/eco/band/mxu_band_fast.lib" }
report = "$build/signoff/band_1150-eco/report.json"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The change takes spares of the first revision and joins them by wires on
# M2 to M4 and vias from V1 to V3: every cell, fill and tap cell, the clock
# tree and the layers above M4 stay as that revision has them. M1 changes
# only by the enclosures of the new V1 vias on the cells' pins.
[frozen]
start  = "$build/eco/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["V0", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_129", "u_apb_regs.weight_hold_q$_SDFFE_PP0P_"]
reason = "the spare flop spare_129 holds WEIGHT_HOLD and takes that register's name in the revised RTL's synthesis, by which the equivalence proof pairs it; its master, place and clock leaf are unchanged"

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
