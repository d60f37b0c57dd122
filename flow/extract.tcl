source flow/settings.tcl
source flow/common.tcl

read_checkpoint 6_final

# abstract
write_abstract_lef -bloat_occupied_layers $results/6_final.lef

# parasitics
define_process_corner -ext_model_index 0 typ
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results/6_final.spef
