# ----------------------------------------------------------------------------
# floorplan.tcl : floorplan stage, netlist to scan-ready floorplan
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl
source flow/lib/scan.tcl

read_verilog $build/synth.v
link_design $top_module
read_constraints
report_cell_mix $build/synth_cells.rpt

source flow/$level/floorplan.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# Scan flops
swap_scan_flops $scan_skip
global_connect
report_cell_mix $build/floorplan_cells.rpt

write_stage floorplan
