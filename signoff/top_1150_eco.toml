# ----------------------------------------------------------------------------
# top_1150_eco.toml : changed top at the 1.15 GHz grade
# ----------------------------------------------------------------------------
include = ["signoff/top_1150.limits.toml", "signoff/top_grade_1150.toml", "signoff/top_power.toml", "signoff/top_common.toml",
           "signoff/top_bench.toml"]
name    = "top_1150-eco"
design  = "designs/top_1150_eco.json"

# Build folder of the layouts, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/eco/top/synth.v"
def   = "$build/eco/top/final.def"
gds   = "$build/eco/top/final.gds"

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
# The change only adds cells, so nothing frozen is excepted.
[frozen]
start  = "$build/top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
