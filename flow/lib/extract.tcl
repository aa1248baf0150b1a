source flow/lib/openroad.tcl

read_db $build/$::env(SOURCE_STAGE).odb
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/$::env(SOURCE_STAGE).spef
