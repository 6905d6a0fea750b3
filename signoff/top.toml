# ----------------------------------------------------------------------------
# top.toml : sign-off configuration of the top level
# ----------------------------------------------------------------------------
include = ["signoff/top.limits.toml", "signoff/top_grade_1060.toml", "signoff/top_power.toml", "signoff/top_common.toml",
           "signoff/top_bench.toml"]
design  = "design.json"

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
# The bands' power comes from the band's own run at this grade, named here,
# since the band has a run at each grade.
[[macro]]
name   = "mxu_band"
lef    = "$build/band/mxu_band.lef"
gds    = "$build/band/final.gds"
lib    = { slow = "$build/band/mxu_band_slow.lib", typical = "$build/band/mxu_band_typical.lib", fast = "$build/band/mxu_band_fast.lib" }
report = "$build/signoff/band/report.json"
