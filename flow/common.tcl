set results $::env(RESULTS_DIR)
set scratch $::env(SCRATCH_DIR)
set_thread_count $::env(THREADS)

proc read_libs {} {
    set ::corner_names {}
    foreach lib $::slow_lib_files {
        read_liberty $lib
    }
}

# slow corner for setup, slow and fast for hold
proc read_corner_libs {} {
    set ::corner_names {slow fast}
    define_corners slow fast
    foreach lib $::slow_lib_files {
        read_liberty -corner slow $lib
        read_liberty -corner fast [string map {
            stdcell_slow_1p08V_125C stdcell_fast_1p32V_m40C
            io_slow_1p08V_3p0V_125C io_fast_1p32V_3p6V_m40C
            bist_slow_1p08V_125C bist_fast_1p32V_m55C} $lib]
    }
}

# the fitted layer and wire figures with capacitance scaled for each corner; a session with the
# slow libraries alone takes the slow scale
proc wire_settings {} {
    foreach corner [expr {[llength $::corner_names] ? $::corner_names : {slow}}] {
        set scale [dict get $::corner_cap_scale $corner]
        set options [expr {[llength $::corner_names] ? [list -corner $corner] : {}}]
        # ohm and fF to the library units, kohm and pF
        foreach {layer resistance capacitance} $::layer_rc {
            set_layer_rc -layer $layer -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3 * $scale}] {*}$options
        }
        dict for {via resistance} $::via_resistance {
            set_layer_rc -via $via -resistance [expr {$resistance * 1e-3}] {*}$options
        }
        lassign $::signal_wire_rc resistance capacitance
        set_wire_rc -signal -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3 * $scale}] {*}$options
        lassign $::clock_wire_rc resistance capacitance
        set_wire_rc -clock -resistance [expr {$resistance * 1e-3}] -capacitance [expr {$capacitance * 1e-3 * $scale}] {*}$options
    }
    set_routing_layers -signal $::route_min_layer-$::route_max_layer -clock $::clock_layers
}

# extraction as sign-off makes it: its cut resistances on the kit's rules
proc extract_rules {} {
    set tech [[ord::get_db] getTech]
    dict for {via ohms} $::cut_resistance {
        [$tech findLayer $via] setResistance $ohms
    }
    if {![info exists ::process_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::process_corner X
    }
}

# one file for each corner, which differ only in the capacitance unit, read into the session
proc read_corner_spef {name} {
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
}

proc extract {name} {
    extract_rules
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $::scratch/$name.spef
    read_corner_spef $name
}

# Extraction drops the router's patches from the database (7,941 Metal2 minimum-area markers in
# run F2), so a session that routes again or saves extracts a copy in a process of its own.
proc extract_aside {name} {
    write_db $::scratch/$name.odb
    set script $::scratch/$name.tcl
    set file [open $script w]
    puts $file "source flow/settings.tcl
source flow/common.tcl
read_db $::scratch/$name.odb
read_libs
extract_rules
extract_parasitics -ext_model_file \$extraction_rules
write_spef $::scratch/$name.spef"
    close $file
    exec env THREADS=$::env(THREADS) openroad -exit -no_init $script > $::scratch/$name.log 2>@1
    read_corner_spef $name
    file delete $::scratch/$name.odb
}

# repair_timing strings rebuffer cells in series, up to 30 of them (3 ns) on the worst path of
# the first full run and 20 on a path that stayed 1.4 ns short in run S1. Those chains go, and
# a second pass only sizes gates.
proc repair_setup {update margin} {
    repair_timing -setup -setup_margin $margin -repair_tns 100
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
        eval $update
        repair_timing -setup -setup_margin $margin -skip_buffering -repair_tns 100
    }
}

# Pads each leaf net whose sinks arrive more than the window before the latest sink of their
# clock with a chain of buffers among its sinks, and returns the number added.
proc leaf_groups {} {
    set groups [dict create]
    foreach pin [all_registers -clock_pins] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} continue
        set net [get_full_name [get_nets -of_objects $pin]]
        dict lappend groups [get_name [lindex $clocks 0]] $net $pin
    }
    return $groups
}

# the mean location of some pins, in database units: a macro pin's own shape, or the origin of
# a standard cell
proc sink_centre {pins} {
    set x 0
    set y 0
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set box [$iterm getBBox]
            incr x [$box xCenter]
            incr y [$box yCenter]
        } else {
            lassign [[$iterm getInst] getLocation] px py
            incr x $px
            incr y $py
        }
    }
    list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
}

# A chain of cells at the centre of some clock sinks, the last one driving them. Returns the
# next free index of the cells' names.
proc insert_chain {chain pins prefix index} {
    set location [lmap value [sink_centre $pins] {microns $value}]
    foreach cell $chain {
        insert_buffer -buffer_cell $cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
            -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_net
        incr index
    }
    return $index
}

# Clock sinks in groups of nearby ones: a sink joins the first group whose first sink lies
# within half the span, in order of x.
proc near_groups {pins span} {
    set sinks {}
    foreach pin $pins {
        lassign [sink_centre [list $pin]] x y
        lappend sinks [list $x $y $pin]
    }
    set groups {}
    foreach sink [lsort -integer -index 0 $sinks] {
        set joined 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex $groups $index 0] x y
            if {abs([lindex $sink 0] - $x) + abs([lindex $sink 1] - $y) <= [dbu [expr {$span / 2.0}]]} {
                lset groups $index end+1 $sink
                set joined 1
                break
            }
        }
        if {!$joined} {
            lappend groups [list $sink]
        }
    }
    lmap group $groups {lmap sink $group {lindex $sink 2}}
}

# Pads each leaf net whose latest sink arrives early, by a chain of delay cells ahead of its
# sinks. A leaf is early when it is more than the window below the target of the branch
# balance, the given quantile of the clock's arrivals under the ceiling, or more than the skew
# window below the latest sink. Run S32 padded every leaf to within the window of the latest
# sink, which stood at the cap of 3.35 ns while the quantile was 2.989 ns: 3,510 cells, whose
# clock power took the partial load from 51.8% to 60.2% of the full load.
proc balance_clock_leaves {window quantile prefix update} {
    set padded 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set inserted 0
        dict for {clock nets} [leaf_groups] {
            set latest 0.0
            set values {}
            set leaves [dict create]
            set sinks [dict create]
            foreach {net pin} $nets {
                set arrival [get_property $pin arrival_max_rise]
                set latest [expr {max($latest, $arrival)}]
                lappend values $arrival
                if {![dict exists $leaves $net] || [dict get $leaves $net] < $arrival} {
                    dict set leaves $net $arrival
                }
                dict lappend sinks $net $pin
            }
            set values [lsort -real $values]
            set target [lindex $values [expr {int([llength $values] * $quantile)}]]
            set target [expr {min($target, $::clock_balance_ceiling)}]
            # Sinks that the branch balancing left later than its ceiling count only up to it:
            # in the first build of the store path's new decode, 45 such registers of clk_core,
            # up to 3.64 ns, had 954 earlier leaves padded and raised the insertion by 0.25 ns.
            set latest [expr {min($latest, $::clock_balance_ceiling + $::clock_balance_late)}]
            set floor [expr {max($target - $window, $latest - $::clock_skew_window)}]
            puts [format "clock balance leaves %s: target %.3f ns, latest %.3f ns, floor %.3f ns, %d of %d sinks after the target" \
                $clock $target $latest $floor [expr {[llength $values] - [lsearch -real -bisect $values $target] - 1}] [llength $values]]
            dict for {net arrival} $leaves {
                set deficit [expr {$floor - $arrival}]
                if {$deficit <= 0.0} continue
                set loads [dict get $sinks $net]
                set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
                if {[llength $driver] != 1} continue
                set chain {}
                set rest [expr {$deficit - $::clock_balance_step}]
                foreach {cell step} $::clock_balance_cells {
                    while {$rest >= $step} {
                        lappend chain $cell
                        set rest [expr {$rest - $step}]
                    }
                }
                # The chain sits in the middle of the leaf's sinks, and its last cell drives them.
                # Beside a driver that served a spread leaf, such a cell drove a single register
                # 430 um away with a 299 ps edge at the typical corner in run S2. The chain's
                # input takes the leaf driver's wire, as the sinks did.
                lappend chain $::clock_balance_leaf_cell
                # A net above the leaves can carry a few registers far apart: in run S19 one
                # chain at the centre of three such registers of clk_core drove them over
                # 1,078 um of wire, with a 231 ps edge at the typical corner. Each group of
                # nearby sinks gets a chain of its own.
                foreach group [near_groups $loads $::clock_leaf_span] {
                    set padded [insert_chain $chain $group $prefix $padded]
                    incr inserted [llength $chain]
                }
            }
        }
        puts "clock balance pass $pass: $inserted buffers"
        if {$inserted == 0} break
        eval $update
    }
    return $padded
}

# detailed routing, then rounds of antenna repair, each routed again; fill goes in last, without
# decaps, so that the diodes find room
proc route_and_fill {name} {
    set arguments [list -output_drc $::scratch/${name}_drc.rpt -drc_report_iter_step 5 -verbose 1]
    detailed_route {*}$arguments
    set round 0
    while {$round < $::antenna_rounds && [check_antennas -report_file $::scratch/${name}_antenna_$round.rpt]} {
        repair_antennas
        detailed_route {*}$arguments
        incr round
    }
    if {$::antenna_rounds > 0} {
        check_antennas -report_file $::results/${name}_antenna.rpt
    }
    puts "antenna rounds: $round"
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    puts "$name drc: [exec sh -c "grep -c '^violation type' $::scratch/${name}_drc.rpt || true"]"
}

# The tree builder's root buffers of small trees drove 16 loads, over the kit's fanout limit of
# 8. Their loads are regrouped by position in sets of 8, each behind a buffer of its own.
proc split_clock_fanout {prefix} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
        if {[llength $loads] <= 8} continue
        set loads [lsort -integer -index 0 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            drive_load_group $net [lrange $loads $first [expr {$first + 7}]] ${prefix}_$split ${prefix}_net
            incr split
        }
    }
    puts "clock fanout: $split buffers added"
    return $split
}

# A buffer in the middle of a group of a clock net's loads, each given as {x y instance pin},
# drives them.
proc drive_load_group {net group buffer_name net_name} {
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set pins [lmap load $group {get_pins "[[lindex $load 2] getName]/[lindex $load 3]"}]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [microns $x] [microns $y]] -buffer_name $buffer_name -net_name $net_name
}

# A leaf cluster can span the die: in run S2 one leaf of clk_bus drove four synchronizer
# registers from x = 413 to 1,931 um. Each leaf of registers that spans more than the limit
# is split into groups, each driven by a buffer of its own in their middle. A load joins the
# first group whose first load lies within half the limit.
proc split_spread_leaves {span prefix} {
    set split 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {![$master isSequential] || [$master isBlock] || [$master getName] eq "sg13g2_slgcp_1"} {
                set leaf 0
                break
            }
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
        }
        if {!$leaf || [llength $loads] < 2} continue
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$extent <= [dbu $span]} continue
        set groups {}
        foreach load [lsort -integer -index 0 $loads] {
            set joined 0
            for {set index 0} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index 0] x y
                if {abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y) <= [dbu [expr {$span / 2.0}]]} {
                    lset groups $index end+1 $load
                    set joined 1
                    break
                }
            }
            if {!$joined} {
                lappend groups [list $load]
            }
        }
        if {[llength $groups] < 2} continue
        foreach group $groups {
            drive_load_group $net $group ${prefix}_$split ${prefix}_net
            incr split
        }
    }
    puts "spread leaves: $split buffers added"
    return $split
}

# The constraints of one mode, in a session that may hold another's. read_sdc adds to what the
# session holds, so func's false hold paths to the scan data pins stayed when shift was read
# after it, and the repairs of hold in shift after global route and in the ECO round saw no
# miss: run S16 met shift hold there with a margin of 0.12 ns and missed it by 0.130 ns at
# sign-off's fast corner, on a path that a session reading shift alone showed at -0.139 ns.
# Clocks, case analysis, port delays, derates and the exceptions of either mode go first, and
# the session's constraints, written out, must then hold none of them.
proc read_mode {mode} {
    delete_clock -all
    unset_case_analysis [all_inputs]
    unset_case_analysis [get_pins -quiet */A_BIST_EN]
    unset_input_delay [all_inputs]
    unset_output_delay [all_outputs]
    unset_timing_derate
    set scan_data_pins [get_pins -quiet */SCD]
    if {[llength $scan_data_pins]} {
        unset_path_exceptions -to $scan_data_pins
    }
    unset_path_exceptions -from [get_ports {irq core_rst_n bus_rst_n spi_rst_n}]
    unset_path_exceptions -from [get_ports irq]
    unset_path_exceptions -to [get_ports spi_miso]
    set written $::scratch/read_mode_cleared.sdc
    write_sdc $written
    set file [open $written]
    set left [regexp -all -line {^\s*(create_clock|create_generated_clock|set_case_analysis|set_false_path|set_max_delay|set_min_delay|set_multicycle_path|set_input_delay|set_output_delay|set_timing_derate)} [read $file]]
    close $file
    if {$left} {
        stop "$left constraints of the mode before remain ahead of reading $mode ($written)"
    }
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}

proc report_corners {stage} {
    foreach corner {slow fast} {
        foreach {check min_max} {setup max hold min} {
            set wns [sta::worst_slack_scene [sta::find_scene $corner] $min_max]
            set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $min_max]
            puts [format "%s %s %s wns %.3f tns %.3f" $stage $corner $check [expr {min($wns, 0.0) * 1e9}] [expr {$tns * 1e9}]]
        }
    }
}

proc read_netlist {path} {
    foreach lef $::lef_files {
        read_lef $lef
    }
    read_libs
    read_verilog $path
    link_design $::design
}

proc read_checkpoint {name} {
    read_db $::results/$name.odb
    read_libs
}

proc stop {message} {
    puts "FLOW FAIL: $message"
    exit 1
}

proc microns {dbu} {
    ord::dbu_to_microns $dbu
}

proc dbu {microns} {
    ord::microns_to_dbu $microns
}

proc master_area {master} {
    expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# the pad that a top port connects to
proc pad_of_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        stop "no top port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} {
            return [$iterm getInst]
        }
    }
    stop "no pad on port $port"
}

# a pad is named in the settings by its port, or by its wrapper instance for the supply pads
proc pad_instance {name} {
    set block [ord::get_db_block]
    if {[$block findBTerm $name] ne "NULL"} {
        return [pad_of_port $name]
    }
    foreach inst [$block getInsts] {
        if {[string first "$name." [$inst getName]] == 0 && [[$inst getMaster] isPad]} {
            return $inst
        }
    }
    stop "no pad instance $name"
}

# the kit instance inside a macro wrapper
proc macro_instance {wrapper} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$wrapper." [$inst getName]] == 0 && [[$inst getMaster] isBlock]} {
            return $inst
        }
    }
    stop "no macro inside $wrapper"
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# every macro placed and fixed, in a planned orientation, inside the core, on the
# manufacturing grid and clear of every other macro
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            stop "macro $name is [$inst getPlacementStatus], not fixed"
        }
        if {[$inst getOrient] ni {R0 MX}} {
            stop "macro $name is [$inst getOrient], not R0 or MX"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stop "macro $name at [box_microns $box] leaves the core"
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} {
            stop "macro $name at [box_microns $box] is off the manufacturing grid"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stop "macro $name overlaps [$other getName]"
            }
        }
        lappend macros $inst
    }
    if {![llength $macros]} {
        stop "no macro in the design"
    }
    puts "macros: [llength $macros] placed and legal"
}

# every supply pin of every instance sits on a supply net
proc check_supply_pins {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
                if {$open < 20} {
                    puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
                }
                incr open
            }
        }
    }
    if {$open} {
        stop "$open supply pins are not on a supply net"
    }
    puts "supply pins: all connected"
}

proc save {name} {
    write_db $::results/$name.odb
    puts "checkpoint $::results/$name.odb"
}
