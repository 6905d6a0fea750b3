# ----------------------------------------------------------------------------
# band_1150.toml : sign-off of the band at the 1.15 GHz grade
# ----------------------------------------------------------------------------
# The layout is the one that band.toml signs off at 1.06 GHz.
include = ["signoff/band_1150.limits.toml", "signoff/band_grade_1150.toml", "signoff/band_common.toml",
           "signoff/band_bench.toml"]
design  = "designs/band_1150.json"

# Build folder of the layouts, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/band/synth.v"
def   = "$build/band/final.def"
gds   = "$build/band/final.gds"
