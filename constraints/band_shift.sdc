# ----------------------------------------------------------------------------
# band_shift.sdc : band constraints, scan shift mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the slow-corner Liberty.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# Shift runs at 10 ns at both grades. The scan ports' budgets follow the
# top's scan port budget of 5,000 ps and its wires to each band, as derived
# in the Block specification, section 8.4. An unset GRADE stops the session.
set grade [expr {[info exists ::GRADE] ? $::GRADE : $::env(GRADE)}]

#       grade  period  scan_in  scan_out
set grades {
        1060 {  10000  5350     5210 }
        1150 {  10000  5350     5210 }
}
lassign [dict get $grades $grade] period scan_in_budget scan_out_budget

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# Shift mode holds both scan controls high.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# The psum banks have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Half the shift period on each side of every port but the scan ports.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set inputs [all_inputs -no_clocks]
set_input_delay  {*}$core -max 5000 $inputs
set_input_delay  {*}$core -min 0    $inputs
set_output_delay {*}$core -max 5000 [all_outputs]
set_output_delay {*}$core -min 0    [all_outputs]

# The top's scan ports take 5,000 ps. On release 1.3's top its wires up the
# west channel reached band 3's scan_in 5,335 ps after the band's mean clock
# and took 5,192 ps after band 2's scan_out. The budgets add 10 ps and round
# up to 10 ps.
set_input_delay  {*}$core -max $scan_in_budget  [get_ports scan_in*]
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
