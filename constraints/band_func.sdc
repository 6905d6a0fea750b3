# ----------------------------------------------------------------------------
# band_func.sdc : band constraints, functional mode
# ----------------------------------------------------------------------------
# Units are ps and fF, as in the slow-corner Liberty.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]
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

# Column buses, south in and north out
# col_out of band b-1 feeds col_in of band b across a channel of a few um
# (about 25 ps with its repeater). With equal room on both sides of the
# channel, each band keeps (943 - 28 - 25) / 2 = 445 ps, so both budgets are
# 943 - 28 - 445 = 470 ps. Band 0 reads the top's skew and load registers in
# the strip just below it on the same terms.
set_input_delay  {*}$core -max 470 [get_ports col_in_*]
set_input_delay  {*}$core -min 0   [get_ports col_in_*]
set_output_delay {*}$core -max 470 [get_ports col_out_*]
set_output_delay {*}$core -min 0   [get_ports col_out_*]

# Commands, west
# The last register of each band's command delay stands in the west channel
# beside the band. The ctl input registers sit at the west pins and need
# 365 ps, which leaves 550 ps to the top.
set_input_delay  {*}$core -max 550 [get_ports ctl_*]
set_input_delay  {*}$core -min 0   [get_ports ctl_*]

# Reset, west
# core_rst runs from the top's reset synchronizer at the south-west corner
# up to band 3, about 350 um away. One register at the west pins takes it,
# so the band keeps 315 ps and the top gets 600 ps for the long wire.
set_input_delay  {*}$core -max 600 [get_ports core_rst]
set_input_delay  {*}$core -min 0   [get_ports core_rst]

# Sums, east
# Band 3's sums reach the drain at the south-east corner without a delay
# cycle, across about 330 um of the east channel. The sum output registers
# sit at the east pins, so the band keeps 215 ps for clock-to-output and
# the top gets 700 ps.
set_output_delay {*}$core -max 700 [get_ports sum_*]
set_output_delay {*}$core -min 0   [get_ports sum_*]

# Test, west
# Scan data carries nothing in this mode; the ports get the column budget.
set_input_delay  {*}$core -max 470 [get_ports {scan_in* scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in* scan_en test_mode}]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0   [get_ports scan_out*]
