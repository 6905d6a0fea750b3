# ----------------------------------------------------------------------------
# top_1150.toml : sign-off of the top at the 1.15 GHz grade
# ----------------------------------------------------------------------------
# The layout is the one that top.toml signs off at 1.06 GHz.
include = ["signoff/top_1150.limits.toml", "signoff/top_grade_1150.toml", "signoff/top_power.toml",
           "signoff/top_common.toml", "signoff/top_bench.toml"]
design  = "designs/top_1150.json"

# Build folder of the layouts, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/top/synth.v"
def   = "$build/top/final.def"
gds   = "$build/top/final.gds"

# ----------------------------------------------------------------------------
# Hardened band
# ----------------------------------------------------------------------------
# The bands' power comes from the band's own run at this grade.
[[macro]]
name   = "mxu_band"
lef    = "$build/band/mxu_band.lef"
gds    = "$build/band/final.gds"
lib    = { slow = "$build/band/mxu_band_slow.lib", typical = "$build/band/mxu_band_typical.lib", fast = "$build/band/mxu_band_fast.lib" }
report = "$build/signoff/band_1150/report.json"
