source flow/settings.tcl
source flow/common.tcl

read_db $results/5_cts.odb
read_corner_libs
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
wire_settings
set_dont_use $dont_use_cells

# antenna diodes at the macros
# The SRAM abstracts carry no antenna areas, so check_antennas cannot see a long wire into a
# macro input, nor the gates that a macro output drives. Each such pin gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_count 0
proc add_diode {net x y} {
    global block diode_master diode_count
    set diode [odb::dbInst_create $block $diode_master "macro_diode_$diode_count"]
    incr diode_count
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[$iterm isInputSignal]} {
            set box [$iterm getBBox]
            add_diode $net [$box xCenter] [$box yCenter]
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
                lassign [[$load getInst] getLocation] x y
                add_diode $net $x $y
            }
        }
    }
}
puts "antenna diodes at macros: $diode_count"
global_connect
detailed_placement
check_placement -verbose

# global route
# Metal2 carries the cell pins, and crowding it slows detailed routing most, so it gets
# the largest adjustment.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $scratch/6_congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners groute

# clock balance on the routed estimates
# A tree that crosses a macro row detours round it once routed, which placement estimates do
# not see. In run D2 the routed L1D and L2 trees reached 3.63 and 3.51 ns while the rest of
# clk_core stayed near 2.8 ns, 1.0 ns of skew, after a balance on placement estimates. The
# global route's estimates carry the detours, so the tree is balanced again on them.
# Late sinks stay on their leaves here: moved by database edits, they left the global route's
# estimates inconsistent at the next inserted cell (EST-0104).
source flow/balance.tcl
set clock_rehang_reach 0.0
unset_timing_derate
puts "groute clock balance: [balance_clock_tree $clock_balance_window $clock_balance_quantile groute_clktree {estimate_parasitics -global_routing}] cells at gated branches"
estimate_parasitics -global_routing
puts "groute clock balance: [balance_clock_leaves $clock_balance_window $clock_balance_quantile groute_clkpad {estimate_parasitics -global_routing}] cells at leaves"
read_mode func
estimate_parasitics -global_routing
report_corners groute_balanced

# the sharper edges of placement hold here too, since the kit's own limit is 2.5 ns
set_max_transition $repair_max_transition [current_design]
# The SRAM inputs allow 0.6 ns edges and their outputs 64 fF, so the margins cover the step to
# extracted wires.
repair_design -slew_margin 15 -cap_margin 15
# Chains of rebuffer cells stay here: removing 23 of them crashed the estimate of the merged
# nets (signal 11 in the first attempt of run S2). The ECO takes them out on extracted wires.
repair_timing -setup -setup_margin $route_setup_margin -repair_tns 100
# timing repair can leave a resized gate on a long wire, such as a nand2_2 with 1.09 ns edges
# on 221 fF in run R1
repair_design -slew_margin 15 -cap_margin 15
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
# hold in shift on the routed estimates of the bus and spi trees, which the test muxes feed
# from the core's root in that mode
read_mode shift
report_corners groute_shift
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
read_mode func
# The repaired design is routed globally again in full: the incremental route of run S2's
# first attempts spent over 25 minutes in maze routing on its dirty nets, where a full route
# takes about two.
detailed_placement
global_route -congestion_iterations 50 -congestion_report_file $scratch/6_congestion_repair.rpt
check_placement -verbose

# antennas on the global route, ahead of the detailed router's own rounds
# In run S18 and its rebuild, two hold buffers kept a Metal2 ratio of 226 against 200 through
# the three rounds after detailed routing, whose diodes found sites only 45 um away or more and
# joined the net above Metal2. On that rebuild's global route, this repair took 121 violations
# to none before detailed routing.
repair_antennas -iterations $groute_antenna_iterations
check_placement -verbose
check_antennas -report_file $results/6_1_groute_antenna.rpt

global_connect

estimate_parasitics -global_routing
report_corners groute
puts "setup violating endpoints [sta::endpoint_violation_count max]"
puts "hold violating endpoints [sta::endpoint_violation_count min]"
tee -file $results/6_1_groute_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
check_macros
check_supply_pins
save 6_1_groute
