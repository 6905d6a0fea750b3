# ----------------------------------------------------------------------------
# top_grade_1150.toml : top modes at 869 ps
# ----------------------------------------------------------------------------
# One constraint source for both grades. GRADE selects the period, the port
# budgets and the crossing bounds that the source holds.
[[mode]]
name = "func"
sdc  = ["constraints/top_func.sdc"]
vars = { GRADE = "1150" }

[[mode]]
name = "shift"
sdc  = ["constraints/top_shift.sdc"]
vars = { GRADE = "1150" }
