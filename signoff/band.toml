# ----------------------------------------------------------------------------
# band.toml : sign-off configuration of the band partition
# ----------------------------------------------------------------------------
include = "signoff/band.limits.toml"
design  = "designs/band.json"

[files]
synth = "build/band/synth.v"
def   = "build/band/final.def"
gds   = "build/band/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/band_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/band_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow"
