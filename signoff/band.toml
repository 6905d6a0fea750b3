# ----------------------------------------------------------------------------
# band.toml : sign-off configuration of the band partition
# ----------------------------------------------------------------------------
include = ["signoff/band.limits.toml", "signoff/band_grade_1060.toml", "signoff/band_common.toml",
           "signoff/band_bench.toml"]
design  = "designs/band.json"

# Build folder of the layouts, which -D build=FOLDER moves
[vars]
build = "build"

[files]
synth = "$build/band/synth.v"
def   = "$build/band/final.def"
gds   = "$build/band/final.gds"
