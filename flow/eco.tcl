source flow/settings.tcl
source flow/common.tcl

# An ECO round on the routed design in one mode: func repairs slew, capacitance, setup and hold,
# shift repairs hold only. New and resized cells are legalized around the others, and only the
# nets of the cells that changed are routed again.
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
# hold margin of each round, in ns
set eco_hold_margin {func 0.25 shift 0.15}

# Extraction drops the router's patches from the database (7,941 Metal2 minimum-area markers in
# run F2), so the routed wires are extracted from a copy in a session of their own.
proc extract_aside {name} {
    write_db $::scratch/$name.odb
    set script $::scratch/$name.tcl
    set file [open $script w]
    puts $file "source flow/settings.tcl
source flow/common.tcl
read_db $::scratch/$name.odb
read_libs
set tech \[\[ord::get_db\] getTech\]
dict for {via ohms} \$cut_resistance {
    \[\$tech findLayer \$via\] setResistance \$ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file \$extraction_rules
write_spef $::scratch/$name.spef"
    close $file
    exec openroad -exit -no_init $script > $::scratch/$name.log 2>@1
    set file [open $::scratch/$name.spef]
    set text [read $file]
    close $file
    foreach corner $::corner_names {
        set scaled [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::corner_cap_scale $corner] PF"]
        if {$scaled eq $text} {
            stop "no capacitance unit in $::scratch/$name.spef"
        }
        set file [open $::scratch/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner $::scratch/${name}_$corner.spef
    }
    file delete $::scratch/$name.odb
}

# The extraction serves every net, and the placement estimate every net that the repair
# changes. Without a source for those, they had no wire at all (EST-0027), and the ECO of run
# S1 left X1 buffers on 250 fF with 1.6 ns edges. An estimate made before the extraction was
# read left the estimator inconsistent at the first inserted buffer (EST-0104).
extract_aside ${stage}_before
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

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
}

proc net_state {} {
    set nets [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] [net_pins $net]
        }
    }
    return $nets
}

remove_fillers
set cells_before [cell_state]
set pins_before [net_state]

# Metal2 and Metal3 get more room than at the first global route. With the first route's
# adjustments (0.65 and 0.5), run R1's shift round stopped on congestion (GRT-0116), and with
# congestion allowed, run S2's shift round left one gcell at 21 of 20 tracks, whose guides the
# detailed router refused after an antenna repair (DRT-0352).
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# clock balance on the routed tree
# Estimated wires put some leaves 0.4 ns early or late against the routed tree, which left
# clk_core with 0.68 ns of skew in run F2, and nets across the SRAM rows up to 0.7 ns late in
# run S6. The tree is balanced again on extracted wires in the first func round. Run S6 padded
# each early leaf on its own, toward the latest sink, and added 2,911 cells in that round.
if {$mode eq "func" && $::env(ECO_BALANCE)} {
    source flow/balance.tcl
    split_clock_fanout eco_${mode}_clkfan
    # arrivals without derates, as the insertion and skew limits read them
    unset_timing_derate
    puts "$stage: [balance_clock_tree $eco_balance_window $eco_balance_quantile eco_${mode}_clk] clock balancing cells"
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

# SRAM outputs with distant loads
# An SRAM output drives 64 fF at most. In run S6 the last round routed the net from L1D way 1's
# A_DOUT[12] to a repair buffer 262 um away again, and the pin ended at 70.3 fF. Each output
# whose loads lie farther than this, in um, gets a buffer beside its pin.
set macro_output_reach 200.0
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set box [$iterm getBBox]
        set farthest 0
        set loads {}
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            lassign [[$load getInst] getLocation] x y
            set farthest [expr {max($farthest, abs($x - [$box xCenter]) + abs($y - [$box yCenter]))}]
            lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        }
        if {$farthest <= [dbu $macro_output_reach]} continue
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$iterm getNet] getName]] -load_pins $loads \
            -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
            -buffer_name eco_${mode}_output_$buffered -net_name eco_${mode}_output_net
        incr buffered
    }
}
puts "$stage: $buffered SRAM outputs buffered at their pins"

# SRAM inputs with a distant driver
# One buf_8 drove the BIST address bit 7 of the L1I and L1D way 0 macros, 460 um apart, on
# 315 fF of wire, and both pins ended over their 0.595 ns slew limit in run S8 after the last
# round routed the net again. Each input whose driver lies farther than the same reach gets a
# buffer beside its pin.
set buffered 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} continue
        set box [$iterm getBBox]
        lassign [[$driver getInst] getLocation] x y
        if {abs($x - [$box xCenter]) + abs($y - [$box yCenter]) <= [dbu $macro_output_reach]} continue
        insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[$iterm getNet] getName]] \
            -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
            -buffer_name eco_${mode}_input_$buffered -net_name eco_${mode}_input_net
        incr buffered
    }
}
puts "$stage: $buffered SRAM inputs buffered at their pins"

# repair on extracted wires
set_max_transition $repair_max_transition [current_design]
repair_design -slew_margin 10 -cap_margin 10
if {$mode eq "func"} {
    repair_setup {}
    # Repairs read estimates on the nets they change, and routed, those nets lost 40 ps in each
    # func round of run S7, so the rounds repair to a margin.
    repair_timing -setup -setup_margin 0.1 -repair_tns 100
    repair_design -slew_margin 10 -cap_margin 10
}
# Routing every net again after the repair moved func hold by up to 0.22 ns at the fast
# corner in run S2 (-0.17 ns on 53 endpoints after a margin of 0.05 ns). The first func round
# is followed by the shift rounds, so its margin covers their routes too.
repair_timing -hold -hold_margin [dict get $eco_hold_margin $mode] -repair_tns 100

# Repair buffers on nets that cross a macro row are put on the wire's straight line, inside the
# macro, where no site lies within reach. In run G2 such cells failed legalization within 300 by
# 150 um (DPL-0036), so every cell was free to move and every net was routed again. They are
# first moved to the nearest edge of the macro's halo.
proc move_off_macros {cells_before} {
    set halo [dbu $::macro_halo]
    set boxes {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    set moved 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 1] eq [$inst getLocation]} continue
        set box [$inst getBBox]
        set width [expr {[$box xMax] - [$box xMin]}]
        set height [expr {[$box yMax] - [$box yMin]}]
        foreach macro $boxes {
            lassign $macro x0 y0 x1 y1
            if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
            set x [$box xMin]
            set y [$box yMin]
            set options [list \
                [list [expr {$x - ($x0 - $width)}] [expr {$x0 - $width}] $y] \
                [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - ($y0 - $height)}] $x [expr {$y0 - $height}]] \
                [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -integer -index 0 $options] 0] distance x y
            $inst setLocation $x $y
            incr moved
            break
        }
    }
    puts "$::stage: $moved new or moved cells taken out of macro halos"
}

# new and resized cells are legalized around the others, which stay where they were routed
# Clock balancing cells go in beside their leaf drivers, and hold buffers beside SRAM pins,
# where 61 of 2,314 new cells found no site within the limit in run R1. Resized register file
# flops in run S6 found none even within 300 by 150 um, and every cell was then free to move.
# The routed cells near the cells that fail are unlocked instead, within 15 um and then
# 40 um, so that only they make room. Clock tree cells stay locked.
proc legalize_changes {cells_before} {
    move_off_macros $cells_before

    # unchanged cells locked and binned
    set clock_cells [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                dict set clock_cells [[$iterm getInst] getName] 1
            }
        }
    }
    set bin [dbu 20]
    set bins [dict create]
    set locked {}
    set changed {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
            continue
        }
        $inst setPlacementStatus LOCKED
        lappend locked $inst
        if {![dict exists $clock_cells $name]} {
            set box [$inst getBBox]
            dict lappend bins "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]" $inst
        }
    }

    # bounded attempts, then neighbours unlocked around the cells that failed
    # A failed attempt leaves the cells that it did place on their new sites, and the next
    # attempt starts from there. The register file stands at 98% utilization over 160 um, and
    # neighbours unlocked within the 40 by 20 um limit moved 617 cells in a trial on run S6's
    # second func round, against 292 for a free legalization, so new cells go farther first.
    set report $::scratch/${::stage}_legalize.json
    set failed $changed
    set legal 0
    foreach {radius limit} [list 0 $::eco_max_displacement 0 {300 150} 15 {300 150} 40 {300 150}] {
        if {$radius > 0} {
            unlock_near $failed [dbu $radius] $bin $bins
        }
        file delete $report
        if {![catch {detailed_placement -max_displacement $limit -report_file_name $report} message]} {
            puts "$::stage: legalization with cells within $radius um unlocked, limit $limit um: legal"
            set legal 1
            break
        }
        set failed [placement_failures $report $changed]
        puts "$::stage: legalization with cells within $radius um unlocked, limit $limit um: [llength $failed] cells failed ($message)"
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    if {!$legal} {
        puts "$::stage: legalization with every cell free"
        detailed_placement
    }

    set moved 0
    set largest 0
    foreach inst $locked {
        lassign [lindex [dict get $cells_before [$inst getName]] 1] x y
        lassign [$inst getLocation] new_x new_y
        set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
        if {$distance} {
            incr moved
            set largest [expr {max($largest, $distance)}]
        }
    }
    puts "$::stage: $moved unchanged cells moved, the farthest by [format %.2f [microns $largest]] um"
}

# the cells that the last legalization failed to place, from its report; every changed cell
# when the report lists none
proc placement_failures {report changed} {
    set failed {}
    if {[file exists $report]} {
        set file [open $report]
        set text [read $file]
        close $file
        foreach {match name} [regexp -all -inline {"name": "([^"]*)"} $text] {
            set inst [$::block findInst [string map {\\\\ \\} $name]]
            if {$inst ne "NULL"} {
                lappend failed $inst
            }
        }
    }
    expr {[llength $failed] ? $failed : $changed}
}

proc unlock_near {cells radius bin bins} {
    foreach cell $cells {
        set box [$cell getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        for {set bx [expr {($x - $radius) / $bin}]} {$bx <= ($x + $radius) / $bin} {incr bx} {
            for {set by [expr {($y - $radius) / $bin}]} {$by <= ($y + $radius) / $bin} {incr by} {
                if {![dict exists $bins "$bx $by"]} continue
                foreach inst [dict get $bins "$bx $by"] {
                    set near [$inst getBBox]
                    set dx [expr {max(0, [$near xMin] - $x, $x - [$near xMax])}]
                    set dy [expr {max(0, [$near yMin] - $y, $y - [$near yMax])}]
                    if {$dx * $dx + $dy * $dy <= $radius * $radius} {
                        $inst setPlacementStatus PLACED
                    }
                }
            }
        }
    }
}
legalize_changes $cells_before

set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        dict set changed $name 1
    }
}
puts "$stage: [dict size $changed] cells added, resized or moved"

# Only the nets of added, resized or moved cells lose their wires. Every net was routed again
# up to run S3, where the shift round's new wires undid the func round's repair (setup -0.77 ns
# after func, -1.13 ns at sign-off).
# A net is released when one of its cells changed or its pins differ from before the round,
# as they do where a buffer was added or removed. Nets to macro and pad pins go too, because
# the router refuses its own off-grid jogs to those pins when it reads them back (DRT-1010 on
# 84 nets in a trial of this round on run G2's routed design).
proc release_changed_nets {changed pins_before} {
    set released 0
    foreach net [$::block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set release [expr {![dict exists $pins_before [$net getName]] || [dict get $pins_before [$net getName]] ne [net_pins $net]}]
        foreach iterm [$net getITerms] {
            if {$release} break
            set master [[$iterm getInst] getMaster]
            set release [expr {[dict exists $changed [[$iterm getInst] getName]] || [$master isBlock] || [$master isPad]}]
        }
        if {$release} {
            odb::dbWire_destroy $wire
            incr released
        }
    }
    puts "$::stage: wires of $released nets released"
}
release_changed_nets $changed $pins_before

# Should the route overflow, it is made once more with the congestion left to the detailed
# router, and the log says so.
proc eco_global_route {name} {
    set report $::scratch/${::stage}_$name.rpt
    if {[catch {global_route -congestion_iterations 50 -congestion_report_file $report} message]} {
        puts "$::stage: global route $name overflowed ($message), routed again with congestion allowed"
        global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $report
    }
}
eco_global_route congestion

route_and_fill $stage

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
