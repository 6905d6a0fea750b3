# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of one level
# ----------------------------------------------------------------------------
# Run by make as: gatesyn tools/synth.tcl, with its settings in the
# environment (SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_VT,
# SYNTH_LIBRARY, SYNTH_BLACKBOXES, SYNTH_VIEWS, THREADS).

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { error "synth.tcl: $name is not set" }
    return $default
}

set top      [setting SYNTH_TOP]
set out      [setting SYNTH_OUT]
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count [setting THREADS 6]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner only. The first file sets the units (ps, fF); the macros' views
# are in ns and pF, so they come last.
foreach vt [setting SYNTH_VT "LVT RVT"] {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach view [setting SYNTH_VIEWS none] {
    if {$view ne "none"} { read_liberty $view }
}

# Flops map to DFFHQN, whose scan twin SDFH is swapped in after the floorplan.
# DFFASRHQN stays for the reset synchronizers. Only ICGx1 is kept for gates.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
    DFFHQx4* DFFLQ* DHL* DLL*
}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers are kept one for one with the RTL, so that the sign-off RTL
# check and the equivalence checker can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box [setting SYNTH_BLACKBOXES none] {
    if {$box ne "none"} { read_rtl -blackbox $box }
}
read_rtl -top $top -library_dir [setting SYNTH_LIBRARY rtl] {*}[setting SYNTH_RTL]
link_design $top

read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------
file mkdir $out/stages
synthesize -stages $out/stages

write_netlist $out/synth.v
report_cell_usage -flat > $out/cells.rpt
report_design_area
report_wns -max
report_tns -max
report_checks -path_count 5 > $out/timing.rpt
