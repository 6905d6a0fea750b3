# ----------------------------------------------------------------------------
# band_func.sdc : band constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the slow-corner Liberty.

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# GRADE selects the part: 1060 runs core_clk at 943 ps and 1150 at 869 ps,
# on the same layout. Each grade's port budgets are derived below and in
# the Block specification, section 8.4. An unset GRADE stops the session.
set grade [expr {[info exists ::GRADE] ? $::GRADE : $::env(GRADE)}]

#       grade  period  col_in  col_out  ctl  reset  sum  scan_in  scan_out
set grades {
        1060 {  943    470     470      550  600    700  650      518 }
        1150 {  869    449     421      553  544    604  650      518 }
}
lassign [dict get $grades $grade] period col_in_budget col_out_budget ctl_budget reset_budget sum_budget \
    scan_in_budget scan_out_budget

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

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

# The psum banks have a typical view only, so they carry twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late  1.10 -cell_delay -cell_check [get_lib_cells */fakeram7_128x64]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. Every band
# input is captured by a register on its first edge and every output comes
# from a register, so each budget splits one register-to-register path
# between this band and its neighbour in the top floorplan.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# The top's wires do not get faster with the clock, so the 869 ps budgets
# give the top its share as measured on the routed top of release 1.2, 10 ps
# added, and the band the rest of the period less the uncertainty. The
# 943 ps budgets are those of the top floorplan, except for the scan ports.

# Column buses, south in and north out
# col_out of band b-1 feeds col_in of band b across the channel. At 943 ps
# each band keeps (943 - 28 - 25) / 2 = 445 ps for a 25 ps channel, so both
# budgets are 470 ps. The routed channel takes under 1 ps, so at 869 ps each
# band keeps 420 ps and col_out gets 421 ps. Band 0 reads the top's skew and
# load registers, 439 ps away at most, so col_in gets 449 ps.
set_input_delay  {*}$core -max $col_in_budget  [get_ports col_in_*]
set_input_delay  {*}$core -min 0               [get_ports col_in_*]
set_output_delay {*}$core -max $col_out_budget [get_ports col_out_*]
set_output_delay {*}$core -min 0               [get_ports col_out_*]

# Commands, west
# The ctl input registers sit at the west pins and need 365 ps at 943 ps,
# which leaves 550 ps to the top. Band 0's commands take 543 ps of the top's
# wire and command registers, so at 869 ps ctl gets 553 ps and the band 288.
set_input_delay  {*}$core -max $ctl_budget [get_ports ctl_*]
set_input_delay  {*}$core -min 0           [get_ports ctl_*]

# Reset, west
# core_rst runs from the top's reset synchronizer at the south-west corner
# up to band 3, about 350 um away. One register at the west pins takes it.
# At 943 ps the band keeps 315 ps and the top 600 ps. The routed wire to
# band 3 takes 534 ps, so at 869 ps the top gets 544 ps and the band 297.
set_input_delay  {*}$core -max $reset_budget [get_ports core_rst]
set_input_delay  {*}$core -min 0             [get_ports core_rst]

# Sums, east
# The sums reach the drain at the south-east corner without a delay cycle.
# The sum output registers sit at the east pins, so at 943 ps the band keeps
# 215 ps for clock-to-output and the top gets 700 ps. Band 1's sums need
# 594 ps of the top, so at 869 ps sum gets 604 ps and the band 237.
set_output_delay {*}$core -max $sum_budget [get_ports sum_*]
set_output_delay {*}$core -min 0           [get_ports sum_*]

# Test, west
# Scan data carries nothing in this mode, but the scan inputs keep their
# setup check. The top's scan ports take 250 ps and its wires up the west
# channel reach 639 ps at band 3's scan_in and 507 ps from band 3's scan_out,
# so both grades give the top 650 and 518 ps. scan_en and test_mode are held
# by case analysis and take the column budget.
set_input_delay  {*}$core -max $scan_in_budget  [get_ports scan_in*]
set_input_delay  {*}$core -min 0                [get_ports scan_in*]
set_input_delay  {*}$core -max $col_in_budget   [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0                [get_ports {scan_en test_mode}]
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0                [get_ports scan_out*]
