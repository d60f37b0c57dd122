source flow/settings.tcl
source flow/common.tcl

# An ECO round on the routed design in one mode: func repairs slew, capacitance, setup and hold,
# shift repairs hold only. Only new and resized cells move, and only the nets that they or the
# repair touch are routed again.
set mode $::env(ECO_MODE)
read_db $results/$::env(ECO_INPUT).odb
read_corner_libs
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
wire_settings
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set stage $::env(ECO_STAGE)

# The extraction serves every net, and the placement estimate every net that the repair
# changes. Without a source for those, they had no wire at all (EST-0027), and the ECO of run
# S1 left X1 buffers on 250 fF with 1.6 ns edges. An estimate made before the extraction was
# read left the estimator inconsistent at the first inserted buffer (EST-0104).
extract ${stage}_before
est::set_parasitics_src placement
report_corners ${stage}_before
puts "$stage before: setup violating endpoints [sta::endpoint_violation_count max], hold violating endpoints [sta::endpoint_violation_count min]"

proc cell_state {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}
proc net_state {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set nets [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $nets
}

remove_fillers
set cells_before [cell_state]
set nets_before [net_state]

# leaf delays on the routed tree
# Estimated wires put some leaves 0.4 ns early or late against the routed tree, which left
# clk_core with 0.68 ns of skew in run F2. The leaves are balanced again on extracted wires.
if {$mode eq "func"} {
    split_clock_fanout ${stage}_clkfan
    puts "$stage: [balance_clock_leaves $eco_balance_window ${stage}_clk {}] clock balancing buffers"
}

# repair on extracted wires
set_max_transition $repair_max_transition [current_design]
if {$mode eq "func"} {
    repair_design -slew_margin 10 -cap_margin 10
    repair_setup {}
    repair_design -slew_margin 10 -cap_margin 10
}
repair_timing -hold -hold_margin 0.05 -repair_tns 100

# new and resized cells are legalized around the others, which stay where they were routed
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# Clock balancing cells go in beside their leaf drivers, and hold buffers beside SRAM pins,
# where 61 of 2,314 new cells found no site within the limit in run R1, so a wider limit is
# tried next. Moving the other cells as well breaks their kept wires (461,115 violations in the
# first pass of run S2's router), so then every signal net is routed again.
set reroute_all 0
set legal 0
foreach limit [list $eco_max_displacement {300 150}] {
    if {![catch {detailed_placement -max_displacement $limit} message]} {
        set legal 1
        break
    }
    puts "$stage: legalization within $limit um of fixed cells failed ($message)"
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {!$legal} {
    detailed_placement
    set reroute_all 1
}

# wires of every net whose pins changed, or whose cells are new, resized or moved, are routed
# again
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed $name 1
    }
}
puts "$stage: [dict size $changed] cells added, resized or moved"

# The router's own wires to pad and macro pins carry diagonal steps that it refuses to read
# back (DRT-1010 on 90 nets in run R1), so the nets of pads and macros are routed again too.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} {
        dict set changed [$inst getName] 1
    }
}
set rerouted 0
dict for {name pins} [net_state] {
    set differs [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    foreach pin $pins {
        if {[dict exists $changed [lindex $pin 0]]} {
            set differs 1
        }
    }
    if {!$differs && !$reroute_all} continue
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "$stage: $rerouted nets routed again"

# The router keeps the wires of the other nets. An incremental global route stopped on the
# repair's removed buffers (GRT-0703, a net's old wire without a segment at its new pin), so
# every net gets new guides.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $scratch/${stage}_congestion.rpt
# Should the router refuse a kept wire all the same, every signal net is routed again.
if {[catch {route_and_fill $stage} message]} {
    puts "$stage: the router refused the kept wires, so every signal net is routed again ($message)"
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -congestion_iterations 50 -congestion_report_file $scratch/${stage}_congestion.rpt
    route_and_fill $stage
}

# saved ahead of extraction, which drops the router's patches (7,941 Metal2 minimum-area
# markers in run F2); nothing changes after this measurement
save $stage
extract ${stage}_after
report_corners ${stage}_after
puts "setup violating endpoints [sta::endpoint_violation_count max]"
puts "hold violating endpoints [sta::endpoint_violation_count min]"
tee -file $results/${stage}_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
tee -file $results/${stage}_hold.rpt {report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
report_check_types -max_slew -max_capacitance -violators
report_design_area
