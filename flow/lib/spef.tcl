# ----------------------------------------------------------------------------
# spef.tcl : parasitics of a routed level for flat timing
# ----------------------------------------------------------------------------

source flow/lib/setup.tcl

read_stage final
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
