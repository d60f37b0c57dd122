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
# buffer beside the pin that drives the wire in its place. An input over its share gets a
# buffer beside its driver, which drives that pin and the antenna diodes near it alone.
proc repair_macro_pins {share buffer} {
    set limits [sram_pin_limits]
    set scene [sta::find_scene slow]
    set index 0
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $limits $master]} continue
        set box [$inst getBBox]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
            set port [regsub {\[.*} [[$iterm getMTerm] getName] ""]
            set pin [sta_pin $iterm]
            if {[$iterm isOutputSignal] && [dict exists $limits $master $port max_capacitance]} {
                set limit [expr {[dict get $limits $master $port max_capacitance] * 1e-12}]
                set load [[get_nets -of_objects $pin] capacitance $scene max]
                if {$load <= $share * $limit} continue
                lassign [iterm_centre $iterm] x y
                # beside the pin, outside the macro's halo
                set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - [dbu [expr {$::macro_halo + 4.0}]] : [$box yMax] + [dbu [expr {$::macro_halo + 1.0}]]}]
                set loads [lmap sink [net_loads $net] {sta_pin $sink}]
                insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $loads \
                    -location [list [microns $x] [microns $y]] -buffer_name macro_pin_$index -net_name macro_pin_net
                puts "$::stage: [get_full_name $pin] [format %.1f [expr {$load * 1e15}]] fF of [format %.1f [expr {$limit * 1e15}]] fF, buffer macro_pin_$index beside it"
                incr index
            } elseif {[$iterm isInputSignal] && [dict exists $limits $master $port max_transition] && ![sta::is_clock $pin]} {
                set limit [dict get $limits $master $port max_transition]
                set slew [get_property $pin slew_max]
                if {$slew <= $share * $limit} continue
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
                set location [lmap value [[$driver getInst] getLocation] {microns $value}]
                insert_buffer -buffer_cell $buffer -net [get_nets -of_objects $pin] -load_pins $loads \
                    -location $location -buffer_name macro_pin_$index -net_name macro_pin_net
                puts "$::stage: [get_full_name $pin] [format %.3f $slew] ns of $limit ns, buffer macro_pin_$index beside its driver for it and [expr {[llength $loads] - 1}] diodes"
                incr index
            }
        }
    }
    return $index
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
