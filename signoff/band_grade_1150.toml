# ----------------------------------------------------------------------------
# band_grade_1150.toml : band modes and port budgets at 869 ps
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# One constraint source for both grades. GRADE selects the period and the
# budgets that the source holds.
[[mode]]
name = "func"
sdc  = ["constraints/band_func.sdc"]
vars = { GRADE = "1150" }

[[mode]]
name = "shift"
sdc  = ["constraints/band_shift.sdc"]
vars = { GRADE = "1150" }

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Each band input is captured on its first edge and each output comes from a
# register, so a budget splits one register-to-register path between the band
# and its neighbour (Block specification, section 8.4).
[[timing.port]]
name      = ["col_in_*", "scan_en", "test_mode"]
modes     = ["func"]
input_ns  = [0.0, 0.449]

[[timing.port]]
name      = ["col_out_*"]
modes     = ["func"]
output_ns = [0.0, 0.421]

[[timing.port]]
name      = ["ctl_*"]
modes     = ["func"]
input_ns  = [0.0, 0.553]

[[timing.port]]
name      = ["core_rst"]
modes     = ["func"]
input_ns  = [0.0, 0.544]

[[timing.port]]
name      = ["sum_*"]
modes     = ["func"]
output_ns = [0.0, 0.604]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.65]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.518]
