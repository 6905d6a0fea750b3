# ----------------------------------------------------------------------------
# top_bench.toml : DONE_COUNT bench of the top
# ----------------------------------------------------------------------------
# Holds and trickles res_tready so that a layer's last output tile is issued
# while some twenty tiles before it still wait for the result port, and reads
# DONE_COUNT throughout. The main bench holds a single tile at the port.
[[extra_bench]]
top       = "tb_done_count"
files     = ["tests/tb_done_count.sv"]
timescale = "1ns/1ps"
plusargs  = ["+seed=1", "+seed=2", "+seed=3"]
