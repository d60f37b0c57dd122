source flow/settings.tcl
source flow/common.tcl

read_checkpoint 3_pdn
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_min_layer-$route_max_layer
set_dont_use $dont_use_cells

# timing-driven placement stays off: the scan chains are not stitched yet
global_placement -density $place_density -routability_driven -pad_left 1 -pad_right 1
save 4_1_global

source flow/scan_stitch.tcl

# The kit allows 2.5 ns edges, so repair_design alone built fanout trees of X1 buffers with
# 1.2 to 1.6 ns edges, each costing about a nanosecond. The flow asks for sharper ones.
estimate_parasitics -placement
set_max_transition $repair_max_transition [current_design]

# The test pins are constant under case analysis, so repair_design would leave scan_en on one
# pad driving all 5,571 flops. They are set free for the electrical repair only.
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -repair_tns 100

# repair_timing strings rebuffer cells in series on side branches, up to 30 of them (3 ns) on the
# worst path of the first full run. Those chains go, and a second pass only sizes gates.
set chained {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
            lappend chained [$inst getName]
        }
    }
}
puts "rebuffers in series: [llength $chained]"
if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics -placement
    repair_timing -setup -skip_buffering -repair_tns 100
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $scratch/grid_$net.rpt
}
check_macros
check_supply_pins

# setup at the slow corner in func, with derates and uncertainty, before the clock tree
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_wns
puts "setup violating endpoints [sta::endpoint_violation_count max]"
tee -file $results/4_place_setup.rpt {report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
report_checks -path_delay max -group_path_count 1 -format end

save 4_place
