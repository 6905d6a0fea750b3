# ----------------------------------------------------------------------------
# extract.tcl : parasitics of a routed stage from its DEF
# ----------------------------------------------------------------------------
# The layout tool's extraction gives vias no resistance, even with the cut
# layers' resistance set, and read the top's setup and hold 3 to 10 ps
# above sign-off at 869 ps. Routed stages are therefore extracted here, in
# OpenROAD, from the DEF, with the kit's cut resistances (ohm) as the
# platform's wire estimates give them.

set level    $::env(FLOW_LEVEL)
set build    $::env(FLOW_BUILD)
set stage    $::env(EXTRACT_STAGE)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/lib/procs.tcl
source flow/$level/setup.tcl

read_kit_lefs
read_def $build/$stage.def

set tech [ord::get_db_tech]
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef.tmp
file rename -force $build/$stage.spef.tmp $build/$stage.spef
