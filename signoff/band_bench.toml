# ----------------------------------------------------------------------------
# band_bench.toml : band-level bench of the frozen band
# ----------------------------------------------------------------------------
# A band-level bench that checks every band output in every cycle. Its
# reset_in_flight run cuts a start tag or a weight load with a core reset one
# edge long, which no top-level run can show at the top's ports.
[[extra_bench]]
top       = "tb_mxu_band"
files     = ["model/mxu_model_pkg.sv", "tests/tb_mxu_band.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=tiles +seed=1", "+test=reset_in_flight +seed=1", "+test=tiles +seed=2"]
