# ----------------------------------------------------------------------------
# top_shift.sdc : top constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the slow-corner Liberty.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE selects the part, whose core period bounds the crossings below:
# 943 ps for 1060 and 869 ps for 1150. An unset GRADE stops the session.
set grade [expr {[info exists ::GRADE] ? $::GRADE : $::env(GRADE)}]
set period [dict get {1060 943 1150 869} $grade]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both reset pins inactive while it shifts.
set_case_analysis 1 [get_ports {core_rst_n apb_rst_n}]
# test_mode passes the reset pins straight through the reset synchronizers,
# so a switching reset would reach the APB synchronizers and the gated
# outputs in the same shift cycle.

# ----------------------------------------------------------------------------
# Ports and derates
# ----------------------------------------------------------------------------
# Timing views are written without the port drivers, because the driver of
# the clock port would otherwise be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The input and weight banks have a typical view only, so they carry twice
# the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# Each chain holds one clock domain, but the first stages of the
# synchronizers are plain flops, so the functional crossings stay and keep
# their functional bound.
# APB requests into the core, held stable over a two-flop synchronizer
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Core acknowledges and read data into the APB side, held stable likewise
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# No hold between the two clocks, which the tester runs unrelated
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# No hold from the core side either, for the same reason
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Half the shift period on each side of every port. The APB chain and the
# APB bus count from apb_clk, everything else from core_clk.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# The last scan port is the APB chain.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $scan_last} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set core_in  [get_ports [concat {core_rst_n test_mode scan_en op_tdata* op_tvalid op_tlast op_tdest
                                 res_tready desc_data* desc_valid} $core_scan_in]]
set core_out [get_ports [concat {op_tready res_tdata* res_tvalid res_tlast desc_ready} $core_scan_out]]
set apb_in   [get_ports [list apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_rst_n "scan_in\[$scan_last\]"]]
set apb_out  [get_ports [list apb_prdata* apb_pready apb_pslverr "scan_out\[$scan_last\]"]]

set_input_delay  {*}$core -max 5000 $core_in
set_input_delay  {*}$core -min 0    $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0    $core_out
set_input_delay  {*}$apb  -max 5000 $apb_in
set_input_delay  {*}$apb  -min 0    $apb_in
set_output_delay {*}$apb  -max 5000 $apb_out
set_output_delay {*}$apb  -min 0    $apb_out
