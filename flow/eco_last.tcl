# The last func round: flow/eco.tcl with its setup repair done by resizing cells in place.
# In run S9 this round's repair_timing stopped OpenROAD on signal 11 at its first move on the
# CPU operand path from the instruction queue head to x_rs2_value[23], inside the global
# router's database callback (GlobalRouter::addDirtyNet), once from a pin swap and once from a
# size-up. The same size changes made with dbInst swapMaster outside repair_timing ran clean.
# A resized cell keeps its nets and their extracted wires, so the slack it reads is the slack
# that the route gives, up to the legalization of the wider cell.

# Tries the next drive strength of each cell on every path within the margin, and keeps a size
# only where the path's slack rises and neither the worst setup nor the worst hold slack falls.
proc endpoint_slack {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        set pin [get_ports [string map {[ \\[ ] \\]} $name]]
    }
    return [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
}

proc size_up_setup {margin passes} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set kept 0
    set tried 0
    for {set pass 0} {$pass < $passes} {incr pass} {
        set kept_in_pass 0
        # names only: a path object does not outlive a change of cell
        set paths {}
        foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -slack_max $margin -sort_by_slack] {
            set outputs {}
            foreach pin [[$path_end path] pins] {
                if {[get_property $pin direction] eq "output"} {
                    lappend outputs [get_full_name $pin]
                }
            }
            lappend paths [list [get_full_name [get_property $path_end endpoint]] $outputs]
        }
        foreach path $paths {
            lassign $path endpoint outputs
            foreach full $outputs {
                set inst [$block findInst [string range $full 0 [expr {[string last / $full] - 1}]]]
                if {$inst eq "NULL"} continue
                set master [$inst getMaster]
                set net [[$inst findITerm [string range $full [expr {[string last / $full] + 1}] end]] getNet]
                if {[$master isBlock] || [$master isPad] || $net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
                if {[regexp {dfr|dll|lgcp|sdf} [$master getName]]} continue
                if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} continue
                set larger ""
                foreach size {2 4 8 16} {
                    set name $stem$size
                    if {$size <= $drive || [$db findMaster $name] eq "NULL"} continue
                    set allowed 1
                    foreach pattern $::dont_use_cells {
                        if {[string match $pattern $name]} {
                            set allowed 0
                        }
                    }
                    if {!$allowed} continue
                    set larger $name
                    break
                }
                if {$larger eq ""} continue
                set slack [endpoint_slack $endpoint]
                if {$slack >= $margin} break
                set setup [sta::worst_slack_cmd max]
                set hold [sta::worst_slack_cmd min]
                $inst swapMaster [$db findMaster $larger]
                incr tried
                set slack_after [endpoint_slack $endpoint]
                if {$slack_after > $slack + 0.001 && [sta::worst_slack_cmd max] >= $setup - 1e-13 && [sta::worst_slack_cmd min] >= min($hold, 0.05e-9)} {
                    incr kept
                    incr kept_in_pass
                } else {
                    $inst swapMaster $master
                }
            }
        }
        if {$kept_in_pass == 0} break
    }
    puts "$::stage: setup repaired by resizing in place: $kept of $tried larger cells kept"
}

# Slew limits of the SRAM pins, from the slow corner's Liberty of each macro
proc macro_input_limits {} {
    set limits [dict create]
    foreach lib $::slow_lib_files {
        if {![string match *RM_IHPSG13* $lib]} continue
        set file [open $lib]
        set text [read $file]
        close $file
        set cell ""
        set bus ""
        set pin ""
        foreach line [split $text \n] {
            if {[regexp {^\s*cell\s*\(\s*"?([^)"]+)"?\s*\)} $line -> cell]} continue
            if {[regexp {^\s*bus\s*\(\s*"?([^)"]+)"?\s*\)} $line -> bus]} {
                set pin ""
                continue
            }
            if {[regexp {^\s*pin\s*\(\s*"?([^)"]+)"?\s*\)} $line -> pin]} continue
            if {$cell eq "" || ![regexp {max_transition\s*:\s*"?([0-9.]+)"?} $line -> value]} continue
            # a bus gives its limit after its bits
            if {$bus ne "" && ($pin eq "" || [string match "$bus\\\[*" $pin])} {
                dict set limits $cell/$bus $value
            } elseif {$pin ne ""} {
                dict set limits $cell/$pin $value
            }
        }
    }
    if {![dict size $limits]} {
        stop "no SRAM slew limit read from the slow Liberty files"
    }
    return $limits
}

# Each SRAM input whose slew on extracted wires is above this share of its limit gets a larger
# driver, in place. In run S9 the fifth round left every SRAM input within its limit, and the
# sixth round's route of the macro pin nets took L1I way 0's A_BIST_WEN from within it to
# 0.5962 ns against 0.5952 ns. With a share of 0.85 the same pin went from 0.503 ns (0.845 of
# its limit, so left as it was) to 0.630 ns in run S14, on 15% more wire. The route of this
# round raised no SRAM input that stood above half its limit by more than 30% in runs S13 and
# S14 (426 such pins in S14), so drivers are sized from 0.75 of the limit, which leaves a third.
set macro_slew_share 0.75
proc size_up_macro_inputs {margin} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set limits [macro_input_limits]
    set kept 0
    set tried 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
            set name [[$iterm getMTerm] getName]
            set key [$master getName]/$name
            if {![dict exists $limits $key]} {
                set key [$master getName]/[regsub {\[[0-9]+\]$} $name ""]
            }
            if {![dict exists $limits $key]} continue
            set limit [dict get $limits $key]
            set pin [sta::find_pin "[$inst getName]/$name"]
            if {$pin eq "NULL" || $pin eq ""} {
                stop "no timing pin for [$inst getName]/$name"
            }
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
            if {$driver eq "" || [[$driver getMaster] isBlock]} continue
            while {[get_property $pin slew_max] > $::macro_slew_share * $limit} {
                set original [$driver getMaster]
                if {![regexp {^(.*_)([0-9]+)$} [$original getName] -> stem drive]} break
                set larger ""
                foreach size {2 4 8 16} {
                    if {$size > $drive && [$db findMaster $stem$size] ne "NULL"} {
                        set larger $stem$size
                        break
                    }
                }
                if {$larger eq ""} break
                set slew [get_property $pin slew_max]
                set setup [sta::worst_slack_cmd max]
                set hold [sta::worst_slack_cmd min]
                $driver swapMaster [$db findMaster $larger]
                incr tried
                if {[get_property $pin slew_max] < $slew && [sta::worst_slack_cmd max] >= min($setup, $margin * 1e-9) \
                        && [sta::worst_slack_cmd min] >= min($hold, 0.05e-9)} {
                    incr kept
                } else {
                    $driver swapMaster $original
                    break
                }
            }
        }
    }
    puts "$::stage: SRAM input drivers resized in place: $kept of $tried larger cells kept"
}

rename repair_timing repair_timing_of_the_tool
proc repair_timing {args} {
    if {"-setup" in $args} {
        set at [lsearch $args -setup_margin]
        set margin [expr {$at < 0 ? 0.0 : [lindex $args [expr {$at + 1}]]}]
        if {$margin > 0} {
            size_up_macro_inputs $margin
        }
        size_up_setup $margin 3
    } elseif {"-hold" in $args} {
        # hold met with no move, since each move of repair_timing may stop the same way
        set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
        if {$hold < 0} {
            repair_timing_of_the_tool {*}$args
        } else {
            puts "$::stage: hold repair left out, worst hold slack [format %.3f $hold] ns"
        }
    } else {
        repair_timing_of_the_tool {*}$args
    }
}
source flow/eco.tcl
