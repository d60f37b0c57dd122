source flow/settings.tcl
source flow/common.tcl

read_db $results/6_2_droute.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
wire_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]

proc extract {name} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::scratch/$name.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $::scratch/$name.spef
    }
}
define_process_corner -ext_model_index 0 X
extract 6_3_before
report_corners eco_before
puts "eco before: setup violating endpoints [sta::endpoint_violation_count max], hold violating endpoints [sta::endpoint_violation_count min]"

foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# leaf delays on the routed tree
# Estimated wires put some leaves 0.4 ns early or late against the routed tree, which left
# clk_core with 0.68 ns of skew in run F2. The leaves are balanced again on extracted wires.
split_clock_fanout clkfaneco
set padded [balance_clock_leaves $eco_balance_window clkeco {}]
puts "eco: $padded clock balancing buffers"

# timing on extracted wires
set_max_transition $repair_max_transition [current_design]
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05 -repair_tns 100
detailed_placement

# Every signal wire is routed again on the updated guides. Rerouting only the nets of changed
# cells stopped the router on wires left at cells that detailed placement had moved (DRT-1010).
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        incr changed
    }
}
puts "eco: $changed cells added, resized or moved"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
route_and_fill 6_3_eco

# saved ahead of extraction, which drops the router's patches (7,941 Metal2 minimum-area
# markers in run F2)
save 6_3_eco
extract 6_3_after
report_corners eco_after
puts "setup violating endpoints [sta::endpoint_violation_count max]"
puts "hold violating endpoints [sta::endpoint_violation_count min]"
tee -file $results/6_3_eco_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
tee -file $results/6_3_eco_hold.rpt {report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
report_design_area
