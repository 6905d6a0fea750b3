# ----------------------------------------------------------------------------
# band_common.toml : band partition checks shared by the base and the revision
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Port budgets, derived from the top floorplan
# ----------------------------------------------------------------------------
# Each band input is captured on its first edge and each output comes from a
# register, so a budget splits one register-to-register path between the band
# and its neighbour (Block specification, section 8).
[[timing.port]]
name      = ["col_in_*", "scan_in*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.47]

[[timing.port]]
name      = ["col_out_*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.47]

[[timing.port]]
name      = ["ctl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.55]

[[timing.port]]
name      = ["core_rst"]
modes     = ["func"]
input_ns  = [0.0, 0.60]

[[timing.port]]
name      = ["sum_*"]
modes     = ["func"]
output_ns = [0.0, 0.70]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name      = ["*"]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10.0

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the band has no clock gate or reset synchronizer for test_mode to drive; the pin stays in the frozen pin list for the top's test wiring"
