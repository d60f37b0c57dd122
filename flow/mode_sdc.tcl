source flow/settings.tcl
source flow/common.tcl

# the constraints of one mode on the final netlist, with the clocks propagated
read_checkpoint 6_final
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $results/6_final_$::env(MODE).sdc
