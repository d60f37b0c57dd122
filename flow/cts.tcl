source flow/settings.tcl
source flow/common.tcl
source flow/balance.tcl

# both corners, slow for setup and either for hold
read_db $results/4_place.odb
read_corner_libs
read_sdc constraints/func.sdc
wire_settings
set_dont_use $dont_use_cells

# test clock muxes beside their pads
# Placed by their loads, the muxes sat up to 1 mm from the pads, and the weak pad output
# driving that wire cost clk_bus 0.83 ns of insertion.
set block [ord::get_db_block]
set core [$block getCoreArea]
proc inside_core {location} {
    lassign $location x y
    set x [expr {max([$::core xMin], min([$::core xMax] - [dbu 10], $x))}]
    set y [expr {max([$::core yMin], min([$::core yMax] - [dbu 10], $y))}]
    return [list $x $y]
}
foreach {mux port} {u_core.u_bus_clock_mux.u_cell clk_bus u_core.u_spi_clock_mux.u_cell clk_spi} {
    set inst [$block findInst $mux]
    $inst setLocation {*}[inside_core [[pad_of_port $port] getLocation]]
    $inst setPlacementStatus PLACED
}
detailed_placement

# tree
# The kit's fanout limit of 8 holds on clock nets too, so leaves are clustered by 8 and
# the trunk is buffered every 200 um. Non-default rules stay off: repair after the tree
# can stop on them (ODB-0445).
# The builder counts root gates and SRAM clock pins as macro sinks, which it clusters in
# fours over any diameter by default (1,569 um in run S2). One leaf buffer of clk_core there
# drove four root gates up to 1,060 um apart on 3,150 um of wire, which reached the L1I gate
# 0.51 ns late with a 1.03 ns edge on extracted wires. Macro sinks are clustered within the
# same diameter as registers.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 100 \
    -macro_clustering_size 4 \
    -macro_clustering_max_diameter 100 \
    -distance_between_buffers 200 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

split_clock_fanout clkfan

# spread leaves
# The typical corner read up to 299 ps edges at clock pins of leaves that spread far from
# their driver in run S2, against 150 ps.
split_spread_leaves $clock_leaf_span clkspread

# far registers on branch nets
# The builder can hang a lone register on a branch buffer. In run S25 u_core.u_bus.dq_in[5]
# hung 1,027 um from a buffer of the fourth level of the bus tree, with a 162.61 ps edge at the
# typical corner. Registers farther than a leaf's span from the driver of a net that also
# drives tree cells are grouped, and each group gets a buffer in its middle.
set far_groups 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] dx dy
    set far {}
    set branch 0
    foreach iterm [net_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
            set branch 1
            continue
        }
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $dx) + abs($y - $dy) > [dbu $clock_leaf_span]} {
            lappend far [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
    }
    if {!$branch || ![llength $far]} continue
    set groups {}
    foreach load [lsort -integer -index 0 $far] {
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] x y
            if {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y) <= [dbu [expr {$clock_leaf_span / 2.0}]]} {
                lset groups $index end+1 $load
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $load]
        }
    }
    foreach group $groups {
        drive_load_group $net $group clkfar_$far_groups clkfar_net
        incr far_groups
    }
}
puts "far registers: $far_groups buffers added"

# root buffers beside their drivers
# The clock pads, the clock muxes and the root gates (sg13g2_slgcp_1) are weak, and the tree
# builder puts their first buffer at the centre of the sinks. Their wires then cost 0.5 to
# 0.7 ns each, so those buffers are moved beside their drivers and drive the wire themselves.
# Each goes on the sites next to its driver, and both stay LOCKED from then on. Left to the
# legalizer in run S5, the L2 gate's buffer went 155 um away, across the L2 tag row, and the
# 494 um route to it cost the L2 tree 0.35 ns at the gate and 0.5 to 1 ns at its leaves on
# extracted wires. With only the buffers held, the legalization after leaf balancing moved the
# gate itself 155 um away from them in a trial.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [dbu $macro_halo]
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc free_of_macros {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box mx0 my0 mx1 my1
        if {$x1 > $mx0 && $x0 < $mx1 && $y1 > $my0 && $y0 < $my1} {
            return 0
        }
    }
    return 1
}
proc overlaps_held {x0 y0 x1 y1} {
    foreach box $::held_boxes {
        lassign $box hx0 hy0 hx1 hy1
        if {$x1 > $hx0 && $x0 < $hx1 && $y1 > $hy0 && $y0 < $hy1} {
            return 1
        }
    }
    return 0
}
proc hold_box {inst} {
    set box [$inst getBBox]
    lappend ::held_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
proc place_beside {buffer driver} {
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    if {[[$driver getMaster] isPad]} {
        lassign [inside_core [$driver getLocation]] x y
        set left $x
        set right $x
    } else {
        set box [$driver getBBox]
        set left [$box xMin]
        set right [$box xMax]
        set y [$box yMin]
    }
    foreach dy [list 0 $height -$height [expr {2 * $height}] [expr {-2 * $height}]] {
        foreach row [$::block getRows] {
            set rbox [$row getBBox]
            if {$y + $dy < [$rbox yMin] || $y + $dy >= [$rbox yMax]} continue
            set site [[$row getSite] getWidth]
            set origin [$rbox xMin]
            for {set shift 0} {$shift < 8} {incr shift} {
                set offset [expr {$shift * ($width + $site)}]
                foreach x [list [expr {$right + $offset}] [expr {$left - $offset - $width}]] {
                    set x [expr {$origin + int(ceil(double($x - $origin) / $site)) * $site}]
                    set x1 [expr {$x + $width}]
                    set y0 [$rbox yMin]
                    set y1 [expr {$y0 + $height}]
                    if {$x < $origin || $x1 > [$rbox xMax]} continue
                    if {![free_of_macros $x $y0 $x1 $y1] || [overlaps_held $x $y0 $x1 $y1]} continue
                    $buffer setOrient [$row getOrient]
                    $buffer setLocation $x $y0
                    $buffer setPlacementStatus LOCKED
                    hold_box $buffer
                    if {![[$driver getMaster] isPad]} {
                        $driver setPlacementStatus LOCKED
                    }
                    return 1
                }
            }
        }
    }
    lassign [inside_core [$driver getLocation]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "clock root [$buffer getName]: no free site beside [$driver getName]"
    return 0
}
detailed_placement
set held_boxes {}
# the spare cells are fixed, so the root buffers keep off them too
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" || [$inst getName] in {u_core.u_bus_clock_mux.u_cell u_core.u_spi_clock_mux.u_cell}
            || [string match spare_* [$inst getName]]} {
        hold_box $inst
    }
}
set drivers {}
foreach clock {clk_core clk_bus clk_spi} {
    lappend drivers [[pad_of_port $clock] findITerm p2c]
}
set next 0
while {$next < [llength $drivers]} {
    set driver [lindex $drivers $next]
    incr next
    set root [expr {![string match clkbuf* [[$driver getInst] getName]]}]
    lassign [inside_core [[$driver getInst] getLocation]] x y
    foreach iterm [[$driver getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[string match clkbuf* [$load getName]]} {
            if {$root && [$load getPlacementStatus] ne "LOCKED"} {
                place_beside $load [$driver getInst]
                puts "clock root [$load getName] beside [[$driver getInst] getName] at [lmap value [$load getLocation] {microns $value}]"
            }
            lappend drivers [$load findITerm X]
        } elseif {[string match sg13g2_mux2_* $master] && [[$iterm getMTerm] getName] in {A0 A1}} {
            lappend drivers [$load findITerm X]
        } elseif {$master eq "sg13g2_slgcp_1"} {
            lappend drivers [$load findITerm GCLK]
        }
    }
}
detailed_placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# branch and leaf delays
# The builder balances each gated tree on its own, so the ungated synchronizer and enable
# registers near the roots were clocked up to 2.7 ns before the deepest gated leaves. An early
# gated branch gets one chain of delay cells at its root, and a leaf net still early then gets
# a chain ahead of its sinks. With chains on the leaves alone, the register file's 350 leaves
# took a chain each, and its 50 um windows reached 0.99 placed density in run S15. Arrivals are
# read without derates, as the insertion and skew limits read them.
unset_timing_derate
puts "clock balance: [balance_clock_tree $clock_balance_window $clock_balance_quantile clktree {estimate_parasitics -placement}] cells at gated branches"
estimate_parasitics -placement
puts "clock balance: [balance_clock_leaves $clock_balance_window $clock_balance_quantile clkpad {estimate_parasitics -placement}] cells at leaves"
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# spi capture delay
# The host changes spi_cs_n and spi_mosi up to 36 ns after the falling edge, so they reach the
# pads 4 ns ahead of the sampling edge, and the frame logic behind the pads takes longer. The
# clk_spi tree is delayed at its root to the insertion below. The 80 ns period allows that
# everywhere else, since its crossings are bounded without latency and spi_miso has 41.6 ns.
set latest 0.0
foreach pin [all_registers -clock_pins] {
    # the spare flip-flops have their clock pins tied low and carry no clock
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 1 && [get_name $clocks] eq "clk_spi"} {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
}
set spi_mux [$block findInst u_core.u_spi_clock_mux.u_cell]
set rest [expr {$spi_clock_insertion - $latest}]
set chain {}
foreach {cell step} $clock_balance_cells {
    while {$rest >= $step} {
        lappend chain $cell
        set rest [expr {$rest - $step}]
    }
}
set index 0
foreach cell $chain {
    set net [[$spi_mux findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] -load_pins $loads \
        -location [lmap value [$spi_mux getLocation] {microns $value}] -buffer_name clkspi_[incr index] -net_name clkspi_net
}
estimate_parasitics -placement
puts "spi capture delay: [llength $chain] cells from [format %.2f $latest] ns toward $spi_clock_insertion ns"
detailed_placement
estimate_parasitics -placement
report_corners tree
report_cts -out_file $results/5_cts_tree.rpt
tee -file $results/5_cts_clock.rpt {report_clock_latency -scenes slow}
tee -append -file $results/5_cts_clock.rpt {report_clock_latency -scenes fast}
tee -append -file $results/5_cts_clock.rpt {report_clock_skew -setup -scenes slow}
tee -append -file $results/5_cts_clock.rpt {report_clock_skew -hold -scenes fast}

# setup, then hold at both corners
# the sharper edges of placement hold here too, since the kit's own limit is 2.5 ns
set_max_transition $repair_max_transition [current_design]
repair_design
repair_setup {estimate_parasitics -placement} $tree_setup_margin
# The SRAM inputs need 0.62 to 1.04 ns of hold at the slow corner, so most hold buffers
# go on macro address and data pins. The margin covers the step from estimated to extracted wires.
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement
global_connect
check_placement -verbose

check_macros
check_supply_pins

estimate_parasitics -placement
report_design_area
report_corners cts
puts "setup violating endpoints [sta::endpoint_violation_count max]"
puts "hold violating endpoints [sta::endpoint_violation_count min]"
tee -file $results/5_cts_setup.rpt {report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
tee -file $results/5_cts_hold.rpt {report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout input_pins} -digits 3}
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

save 5_1_cts
