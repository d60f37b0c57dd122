source flow/settings.tcl
source flow/common.tcl

read_db $results/6_1_groute.odb
read_libs
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
wire_settings

route_and_fill 6_2_droute
report_design_area
save 6_2_droute
