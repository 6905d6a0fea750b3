# ----------------------------------------------------------------------------
# band.toml : sign-off configuration of the band partition
# ----------------------------------------------------------------------------
include = ["signoff/band.limits.toml", "signoff/band_common.toml"]
design  = "designs/band.json"

[files]
synth = "build/band/synth.v"
def   = "build/band/final.def"
gds   = "build/band/final.gds"
