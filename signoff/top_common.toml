# ----------------------------------------------------------------------------
# top_common.toml : top level checks shared by the base and the revision
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, asserted and released through a two-stage synchronizer per domain; both pins low together set both synchronizers at once (power-up)"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.request", "u_apb_regs.core_ack", "u_apb_regs.ready_q",
          "u_apb_regs.command_index", "u_apb_regs.command_write", "u_apb_regs.command_data",
          "u_apb_regs.core_rdata"]
modes  = ["func"]
reason = "four-phase APB to core handshake: the request and acknowledge levels and the core's ready level pass two-flop synchronizers, and the command and read data, held stable while their level is high, pass two-flop synchronizers as well"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.reset_q"]
modes  = ["func"]
reason = "the core's ready level falls with the core reset, so that the APB side ends pending core accesses; it reaches the APB side only through the ready synchronizer"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched by the layout flow"

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------
# Scan data carries nothing in this mode. The band chains run on to the band
# pins, whose budget gives the top 650 ps, so the top's scan ports take
# 250 ps (the APB chain's port keeps 5 ns on apb_clk).
[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.25]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.25]
