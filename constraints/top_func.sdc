# ----------------------------------------------------------------------------
# top_func.sdc : top constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the slow-corner Liberty.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE selects the part: 1060 runs core_clk at 943 ps and 1150 at 869 ps,
# on the same layout. The neighbours close at the same clock, so each core
# port budget keeps its share of the period. An unset GRADE stops the
# session.
set grade [expr {[info exists ::GRADE] ? $::GRADE : $::env(GRADE)}]

#       grade  period  op   res  desc
set grades {
        1060 {  943    615  425  380 }
        1150 {  869    567  392  351 }
}
lassign [dict get $grades $grade] period op_budget res_budget desc_budget

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 28 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_clk}]

# Functional mode holds the scan controls low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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
# Crossings and asynchronous resets
# ----------------------------------------------------------------------------
# The APB side and the core side meet only in the request and acknowledge
# handshake. Its address, data and flags are held stable from before the
# request until the acknowledge is seen, and each level passes two-flop
# synchronizers, so a bound of one core period on every crossing keeps the
# data ahead of its control. Hold does not apply across unrelated clocks.
set_max_delay $period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_max_delay $period -ignore_clock_latency -from [get_clocks apb_clk]  -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk]  -to [get_clocks core_clk]

# Each reset pin reaches its synchronizer's first stage, and both together
# set both synchronizers at power-up. The bound keeps a pin's edge within one
# period of the faster clock (the APB side within half of its own), so that
# the reset takes two or three edges of its clock. The first stage samples
# an asynchronous pin, so there is no hold to keep.
set_max_delay $period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 5000    -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_clk]

# Operand ingress, south
set ingress [get_ports {op_tdata* op_tvalid op_tlast op_tdest}]
set_input_delay  {*}$core -max $op_budget $ingress
set_input_delay  {*}$core -min 0   $ingress
set_output_delay {*}$core -max $op_budget [get_ports op_tready]
set_output_delay {*}$core -min 0   [get_ports op_tready]

# Result egress, east
set egress [get_ports {res_tdata* res_tvalid res_tlast}]
set_output_delay {*}$core -max $res_budget $egress
set_output_delay {*}$core -min 0   $egress
set_input_delay  {*}$core -max $res_budget [get_ports res_tready]
set_input_delay  {*}$core -min 0   [get_ports res_tready]

# Descriptors, west
set_input_delay  {*}$core -max $desc_budget [get_ports {desc_data* desc_valid}]
set_input_delay  {*}$core -min 0   [get_ports {desc_data* desc_valid}]
set_output_delay {*}$core -max $desc_budget [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]

# APB, west
set apb_in [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_in
set_input_delay  {*}$apb -min 0    $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0    $apb_out

# Test, west
# Scan data carries nothing in this mode. Band chains (scan_in[23:0]) run
# on to the band pins, whose budget gives the top 650 ps, so the top ports
# take 250 ps and leave the rest to the wire up the west channel. The
# last scan port is the APB chain, all others are core_clk chains.
set scan_last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < $scan_last} {incr bit} {
    lappend core_scan_in  "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay  {*}$core -max 250 [get_ports [concat test_mode scan_en $core_scan_in]]
set_input_delay  {*}$core -min 0   [get_ports [concat test_mode scan_en $core_scan_in]]
set_output_delay {*}$core -max 250 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0   [get_ports $core_scan_out]
set_input_delay  {*}$apb  -max 5000 [get_ports "scan_in\[$scan_last\]"]
set_input_delay  {*}$apb  -min 0    [get_ports "scan_in\[$scan_last\]"]
set_output_delay {*}$apb  -max 5000 [get_ports "scan_out\[$scan_last\]"]
set_output_delay {*}$apb  -min 0    [get_ports "scan_out\[$scan_last\]"]
