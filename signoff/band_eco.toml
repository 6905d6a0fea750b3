# ----------------------------------------------------------------------------
# band_eco.toml : sign-off of the band with the first-tile read change
# ----------------------------------------------------------------------------
include = ["signoff/band.limits.toml", "signoff/band_grade_1060.toml", "signoff/band_common.toml"]
name    = "band-eco"
design  = "designs/band_eco.json"

# Build folder of the layouts, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/eco/band/synth.v"
def   = "$build/eco/band/final.def"
gds   = "$build/eco/band/final.gds"

# ----------------------------------------------------------------------------
# Frozen design
# ----------------------------------------------------------------------------
# The change adds gates and two flag flops to the routed band. Spares that
# it takes are renamed and lose their tie cells.
[frozen]
start  = "$build/band/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["spare_*", "zero_q*"]
reason = "spares taken by the change and their tie cells, and the two flag flops, spares on existing clock leaves"

# ----------------------------------------------------------------------------
# Change budget
# ----------------------------------------------------------------------------
[[goal]]
figure = "eco_cells"
value  = "cells_added + cells_moved"
max    = 300
