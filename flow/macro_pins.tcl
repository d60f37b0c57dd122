# the kit's transition and capacitance limits of each SRAM pin, by master and by port without
# its bit, from the slow views; a limit in a bus or pin group holds for the bits inside it
proc sram_pin_limits {} {
    set limits [dict create]
    foreach lib $::slow_lib_files {
        if {![regexp {(RM_IHPSG13_[^/]*_bm_bist)_slow} $lib -> master]} continue
        set file [open $lib]
        set depth 0
        set port ""
        while {[gets $file line] >= 0} {
            if {$depth == 2 && [regexp {^\s*(pin|bus)\s*\(\s*"?([A-Za-z_0-9]+)} $line -> kind name]} {
                set port $name
            }
            if {$port ne "" && [regexp {^\s*(max_transition|max_capacitance)\s*:\s*"?([0-9.eE+-]+)"?} $line -> key value]} {
                dict set limits $master $port $key $value
            }
            incr depth [regexp -all "\{" $line]
            incr depth -[regexp -all "\}" $line]
            if {$depth <= 2} {
                set port ""
            }
        }
        close $file
        if {![dict exists $limits $master]} {
            stop "no pin limits read from $lib"
        }
    }
    return $limits
}

# SRAM pins near their limits on extracted wires
# repair_design leaves the SRAM pins alone: run S16 signed off with 76.3 and 68.2 fF on two
# A_DOUT pins, against 64 fF, and 1.082 ns at an A_BIST_EN pin, against 1.0 ns, which the round
# read before its repairs as 78.1 fF and 1.082 ns. An output over the share of its limit gets a
# buffer beside the pin that drives the wire in its place. An input over its share that is its
# net's only load gets a larger driver where that suffices; otherwise a buffer beside the pin
# drives that pin and the antenna diodes near it.
# Every pin is read before the first edit: a pin repaired on a net that feeds several macros
# gives that net an estimate, and in run S22 the L2 data 2 macro's A_BIST_ADDR[8], on the net
# whose data 0 pin had just been buffered, then read under its share and signed off at
# 0.6035 ns against 0.5952 ns.
proc repair_macro_pins {share buffer {prefix macro_pin}} {
    set limits [sram_pin_limits]
    set scene [sta::find_scene slow]
    set over {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set port [regsub {\[.*} [[$iterm getMTerm] getName] ""]
            set pin [sta_pin $iterm]
            if {[$iterm isOutputSignal] && [dict exists $limits $master $port max_capacitance]} {
                set limit [expr {[dict get $limits $master $port max_capacitance] * 1e-12}]
                set value [[get_nets -of_objects $pin] capacitance $scene max]
            } elseif {[$iterm isInputSignal] && [dict exists $limits $master $port max_transition] && ![sta::is_clock $pin]} {
                set limit [dict get $limits $master $port max_transition]
                set value [get_property $pin slew_max]
            } else {
                continue
            }
            if {$value > $share * $limit} {
                lappend over [list $inst $iterm $limit $value]
            }
        }
    }

    set index 0
    set sized 0
    foreach entry $over {
        lassign $entry inst iterm limit value
        set net [$iterm getNet]
        set pin [sta_pin $iterm]
        set box [$inst getBBox]
        if {[$iterm isOutputSignal]} {
            set load $value
            lassign [iterm_centre $iterm] x y
            # beside the pin, outside the macro's halo
            set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - [dbu [expr {$::macro_halo + 4.0}]] : [$box yMax] + [dbu [expr {$::macro_halo + 1.0}]]}]
            set loads [lmap sink [net_loads $net] {sta_pin $sink}]
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $loads \
                -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_$index -net_name ${prefix}_net
            puts "$::stage: [get_full_name $pin] [format %.1f [expr {$load * 1e15}]] fF of [format %.1f [expr {$limit * 1e15}]] fF, buffer ${prefix}_$index beside it"
            incr index
        } else {
            set slew $value
            set driver [net_driver $net]
            if {$driver eq ""} continue
            lassign [iterm_centre $iterm] px py
            set loads [list $pin]
            foreach load [net_loads $net] {
                if {$load eq $iterm || [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} continue
                lassign [[$load getInst] getLocation] dx dy
                if {abs($dx - $px) + abs($dy - $py) <= [dbu 60]} {
                    lappend loads [sta_pin $load]
                }
            }
            set others [llength [lmap load [net_loads $net] {
                expr {$load eq $iterm || [[[$load getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : 1}
            }]]
            # A pin that is its net's only load first tries a larger driver.
            if {!$others && [size_up_driver [$driver getInst] $pin [expr {$share * $limit}]]} {
                puts "$::stage: [get_full_name $pin] [format %.3f $slew] ns of $limit ns, driver [[$driver getInst] getName] now [[[$driver getInst] getMaster] getName], [format %.3f [get_property $pin slew_max]] ns"
                incr sized
                continue
            }
            # The buffer goes beside the pin, so that its own net is short and the long wire
            # ends at a cell input. Beside the driver, in run D10, the buffer of L2 parity's
            # A_WEN drove 550 um around the L2 rows, which its estimate read at 0.304 ns and
            # the route left at 0.67 ns against 0.5952 ns.
            set box [$inst getBBox]
            set y [expr {abs($py - [$box yMin]) < abs($py - [$box yMax]) ? [$box yMin] - [dbu [expr {$::macro_halo + 4.0}]] : [$box yMax] + [dbu [expr {$::macro_halo + 1.0}]]}]
            set location [list [microns $px] [microns $y]]
            set where "beside it"
            insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $loads \
                -location $location -buffer_name ${prefix}_$index -net_name ${prefix}_net
            puts "$::stage: [get_full_name $pin] [format %.3f $slew] ns of $limit ns, buffer ${prefix}_$index $where for it and [expr {[llength $loads] - 1}] diodes, [format %.3f [get_property $pin slew_max]] ns"
            incr index
        }
    }
    return [expr {$index + $sized}]
}

# Sizes up a driver one drive at a time while that lowers the pin's edge, and takes one drive
# more once the edge reads within the target, since a net whose driver changed reads the
# placement estimate until it is routed again, and that estimate does not see the detours that
# made the edge. Returns 1 when the edge reads within the target.
proc size_up_driver {driver pin target} {
    set met 0
    while {1} {
        set met [expr {[get_property $pin slew_max] <= $target}]
        set larger [larger_master [$driver getMaster]]
        if {$larger eq ""} break
        set original [$driver getMaster]
        set before [get_property $pin slew_max]
        $driver swapMaster $larger
        if {[get_property $pin slew_max] >= $before} {
            $driver swapMaster $original
            break
        }
        if {$met} break
    }
    expr {[get_property $pin slew_max] <= $target}
}

# the next drive of a master's family, or "" where there is none
proc larger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} {
        return ""
    }
    foreach size {2 4 8 16} {
        set name $stem$size
        if {$size > $drive && [[ord::get_db] findMaster $name] ne "NULL" && ![dont_use_cell $name]} {
            return [[ord::get_db] findMaster $name]
        }
    }
    return ""
}

# Standard-cell inputs near the kit's edge limit on extracted wires
# repair_design reads the placement estimate of the nets that it weighs, so a net that the
# route took round a macro row keeps its driver: in run D11 a buf_1 drove 385 fF from above
# the L1I ways to a load below them, and its load's edge went from 2.48 ns before the round to
# 2.54 ns after it, against 2.5074 ns, once its neighbours were routed again. Each net with an
# input above the share of the limit on the extracted wires gets a larger driver.
proc repair_cell_slews {share limit} {
    set_max_transition [expr {$share * $limit}] [current_design]
    set report $::scratch/${::stage}_cell_slews.rpt
    report_check_types -max_slew -violators > $report
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file
    set nets [dict create]
    foreach line $lines {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)} $line -> name pin_limit slew slack]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq "" || [sta::is_clock $pin]} continue
        set iterm [sta::sta_to_db_pin $pin]
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock] || [$master isPad] || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {![dict exists $nets [$net getName]] || [dict get $nets [$net getName]] < $slew} {
            dict set nets [$net getName] $slew
            dict set worst [$net getName] $pin
        }
    }
    set sized 0
    dict for {name slew} $nets {
        set net [$::block findNet $name]
        set driver [net_driver $net]
        if {$driver eq ""} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        set before [[$inst getMaster] getName]
        set met [size_up_driver $inst [dict get $worst $name] [expr {$share * $limit}]]
        if {[[$inst getMaster] getName] ne $before} {
            incr sized
        }
        puts "$::stage: [$net getName] $slew ns at [get_full_name [dict get $worst $name]], driver [$inst getName] $before to [[$inst getMaster] getName][expr {$met ? {} : {, still over}}]"
    }
    set_max_transition $::repair_max_transition [current_design]
    return $sized
}

proc dont_use_cell {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
