# the input of a cell on a clock path that carries the clock through it, or "" at a root
proc clock_input {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
        return ""
    }
    if {[$master getName] eq "sg13g2_slgcp_1"} {
        return [$inst findITerm CLK]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# whether every load of a net lies within a distance of the driver of another net
proc sinks_within {net upper reach} {
    set driver [net_driver $upper]
    if {$driver eq ""} {
        return 0
    }
    lassign [[$driver getInst] getLocation] x y
    foreach iterm [net_loads $net] {
        lassign [[$iterm getInst] getLocation] sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach} {
            return 0
        }
    }
    return 1
}

# the net that a cell of the clock tree drives, or ""
proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc chain_for {delay} {
    set rest [expr {$delay - $::clock_balance_step}]
    if {$rest < 0.0} {
        return {}
    }
    set chain {}
    foreach {cell step} $::clock_balance_cells {
        while {$rest >= $step} {
            lappend chain $cell
            set rest [expr {$rest - $step}]
        }
    }
    lappend chain $::clock_balance_leaf_cell
}

proc chain_delay {chain} {
    set delay 0.0
    foreach cell $chain {
        set delay [expr {$delay + ($cell eq $::clock_balance_leaf_cell ? $::clock_balance_step : [dict get $::clock_balance_cells $cell])}]
    }
    return $delay
}

# A sink that was cut from its leaf leaves the balancing cells of that leaf without a load, and
# those cells go too.
proc remove_unloaded {net} {
    while {[llength [net_loads $net]] == 0} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return
        }
        set inst [$driver getInst]
        set input [clock_input $inst]
        if {$input eq "" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            return
        }
        set above [$input getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

# Balances each clock's sinks into a window below a target, the given quantile of their
# arrivals, on whatever parasitics the session holds. An early subtree gets one chain of delay
# cells at the highest net whose latest sink leaves room for it, so that one chain serves a
# whole gated branch rather than a chain on each of its leaves. A sink later than the target is
# moved to a nearby leaf of the same gated branch that has room. Returns the cells added.
proc balance_clock_tree {window quantile prefix update} {
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        # sinks moved or cells added in the pass before
        if {$pass > 0} {
            eval $update
        }
        set inserted 0
        set moved 0
        dict for {clock pairs} [leaf_groups] {
            set arrival [dict create]
            set parent [dict create]
            set children [dict create]
            set sink_net [dict create]
            set values {}
            foreach {net pin} $pairs {
                set iterm [sta::sta_to_db_pin $pin]
                set value [get_property $pin arrival_max_rise]
                dict set arrival $iterm $value
                lappend values $value
                set node [$iterm getNet]
                dict set sink_net $iterm $node
                while {![dict exists $parent $node]} {
                    set driver [net_driver $node]
                    set input [expr {$driver eq "" ? "" : [clock_input [$driver getInst]]}]
                    if {$input eq "" || [$input getNet] eq "NULL"} {
                        dict set parent $node ""
                        break
                    }
                    set above [$input getNet]
                    dict set parent $node $above
                    dict lappend children $above $node
                    set node $above
                }
            }
            set values [lsort -real $values]
            set target [lindex $values [expr {int([llength $values] * $quantile)}]]
            set target [expr {min($target, $::clock_balance_ceiling)}]

            # earliest and latest sink below each net, leaves first
            set low [dict create]
            set high [dict create]
            set order {}
            dict for {node above} $parent {
                if {$above eq ""} {
                    lappend order $node
                }
            }
            for {set index 0} {$index < [llength $order]} {incr index} {
                set node [lindex $order $index]
                # Children go in order of their net names. Sorted as Tcl handles, which carry
                # the nets' memory addresses, the order and so the chains' names and sites
                # changed with the size of the environment (runs S13 and S14).
                if {[dict exists $children $node]} {
                    set named [lsort -unique -index 0 [lmap child [dict get $children $node] {list [$child getName] $child}]]
                    lappend order {*}[lmap pair $named {lindex $pair 1}]
                }
            }
            foreach node [lreverse $order] {
                set values {}
                foreach iterm [net_loads $node] {
                    if {[dict exists $arrival $iterm]} {
                        lappend values [dict get $arrival $iterm]
                    }
                }
                if {[dict exists $children $node]} {
                    foreach child [lsort -unique [dict get $children $node]] {
                        if {[dict exists $low $child]} {
                            lappend values [dict get $low $child] [dict get $high $child]
                        }
                    }
                }
                if {[llength $values]} {
                    dict set low $node [tcl::mathfunc::min {*}$values]
                    dict set high $node [tcl::mathfunc::max {*}$values]
                }
            }

            # late sinks to a nearby leaf of their branch
            set branch [dict create]
            foreach node $order {
                set above [dict get $parent $node]
                set driver [net_driver $node]
                if {$above eq "" || ($driver ne "" && [[[$driver getInst] getMaster] getName] eq "sg13g2_slgcp_1")} {
                    dict set branch $node $node
                } else {
                    dict set branch $node [dict get $branch $above]
                }
            }
            set leaves {}
            foreach node $order {
                if {[dict exists $children $node] || ![dict exists $high $node]} continue
                set driver [net_driver $node]
                if {$driver eq ""} continue
                lassign [[$driver getInst] getLocation] x y
                lappend leaves [list $node $x $y]
            }
            set shortcut [dict create]
            set climb [dict create]
            set unplaced 0
            dict for {iterm value} $arrival {
                if {$value <= $target + $::clock_balance_late || $pass >= $::clock_rehang_passes} continue
                set node [dict get $sink_net $iterm]
                lassign [[$iterm getInst] getLocation] sx sy
                set best ""
                set best_distance [dbu $::clock_rehang_reach]
                foreach leaf $leaves {
                    lassign $leaf candidate x y
                    if {$candidate eq $node || [dict get $branch $candidate] ne [dict get $branch $node]} continue
                    if {[dict get $high $candidate] > $value - $::clock_rehang_gain} continue
                    set loads [net_loads $candidate]
                    if {[llength $loads] >= 8 || [lsearch -exact [lmap load $loads {[[$load getInst] getMaster] isBlock}] 1] >= 0} continue
                    set distance [expr {abs($x - $sx) + abs($y - $sy)}]
                    if {$distance < $best_distance} {
                        set best $candidate
                        set best_distance $distance
                    }
                }
                if {$best eq ""} {
                    set driver [[net_driver $node] getInst]
                    set above [clock_input $driver]
                    # The cell above must lie near the leaf's sinks: in the first build of
                    # fb0d7d7 the global route's balance cut one out, and the L1D head register
                    # store_mask[3] then hung 662 um from a branch buffer, with a 500 ps edge at
                    # the typical corner.
                    set upper [expr {$above eq "" ? "" : [net_driver [$above getNet]]}]
                    set higher [expr {$upper eq "" ? "" : [clock_input [$upper getInst]]}]
                    if {[regexp {^(clkpad|clktree)_} [$driver getName]] && $above ne ""
                        && [llength [net_loads [$above getNet]]] + [llength [net_loads $node]] <= 9
                        && [sinks_within $node [$above getNet] [dbu [expr {$::clock_leaf_span / 2.0}]]]} {
                        dict set shortcut [$driver getName] 1
                    } elseif {$::clock_rehang_reach > 0.0 && $higher ne "" && [$higher getNet] ne "NULL"
                        && [[[$upper getInst] getMaster] getName] ne "sg13g2_slgcp_1"
                        && [llength [net_loads [$higher getNet]]] < 8
                        && [dict get $low $node] - ([get_property [sta_pin $upper] arrival_max_rise] - [get_property [sta_pin $higher] arrival_max_rise]) >= $target - $window} {
                        dict set climb [$driver getName] [list $above [$higher getNet]]
                    } else {
                        incr unplaced
                    }
                    continue
                }
                $iterm disconnect
                $iterm connect $best
                remove_unloaded $node
                incr moved
            }
            # A late leaf that no other leaf can take loses the last balancing cell ahead of it.
            # Without one, its driver takes the clock from the net above the buffer that drives
            # it. In run S25 the leaf of u_core.l1d_fill_valid hung 422 um below a branch buffer
            # of the order gate's tree and arrived 0.29 ns after every other sink of clk_core.
            dict for {name move} $climb {
                lassign $move input net
                set below [$input getNet]
                $input disconnect
                $input connect $net
                remove_unloaded $below
                incr moved
            }
            if {[dict size $shortcut]} {
                remove_buffers {*}[dict keys $shortcut]
                incr moved [dict size $shortcut]
            }
            puts "clock balance: $clock target [format %.3f $target] ns, $unplaced late sinks left"
            # Early subtrees wait for the moves to settle, but only so long. In runs S32 and S33
            # 8 to 10 sinks of clk_core moved in each of the four passes, no subtree got its
            # chain, and the leaves took 3,510 and 3,618 cells in its place.
            if {$moved} continue

            # early subtrees, from the root down
            set delayed [dict create]
            foreach node $order {
                if {![dict exists $low $node]} continue
                set above [dict get $parent $node]
                set shift [expr {$above ne "" && [dict exists $delayed $above] ? [dict get $delayed $above] : 0.0}]
                dict set delayed $node $shift
                set early [expr {$target - $window - ([dict get $low $node] + $shift)}]
                if {$early <= 0.0} continue
                set room [expr {$target - ([dict get $high $node] + $shift) - $::clock_balance_late}]
                set chain [chain_for [expr {min($room, $early + $window / 2.0)}]]
                if {![llength $chain]} continue
                # The chain goes among the net's loads, where the extracted wire of the net ends
                # and its own new net is short. Beside the driver, the new net's estimate
                # counted the wire a second time.
                # It takes only the loads that lead to this clock's sinks. In run S25 the chain
                # ahead of the memory BIST gate also took the clk_core input of the bus clock
                # mux, which delayed the whole bus tree by 1.1 ns in shift, and the dq_in
                # registers reached 4.889 ns against a mean of 3.324 ns.
                set branches [expr {[dict exists $children $node] ? [dict get $children $node] : {}}]
                set pins {}
                foreach iterm [net_loads $node] {
                    set output [expr {[dict exists $arrival $iterm] ? "" : [driven_net [$iterm getInst]]}]
                    if {[dict exists $arrival $iterm] || ($output ne "" && [lsearch -exact $branches $output] >= 0)} {
                        lappend pins [sta_pin $iterm]
                    }
                }
                if {![llength $pins]} continue
                set added [insert_chain $chain $pins $prefix $added]
                incr inserted [llength $chain]
                dict set delayed $node [expr {$shift + [chain_delay $chain]}]
            }
        }
        puts "clock balance pass $pass: $inserted cells added, $moved sinks moved"
        if {$inserted == 0 && $moved == 0} break
    }
    return $added
}

# Delay cells given back. The tree stage pads each gated branch on placement estimates, which
# miss the detours of clock wires round the macro rows. In run S25 the order gate's branch
# carried 0.78 ns of the tree stage's cells, and once routed all its 818 registers arrived after
# the target, up to 3.886 ns (u_core.l1d_fill_valid). A delay cell above sinks whose median
# arrives after the target goes, one cell of each chain in a pass, as long as its earliest sink
# stays within the window below the target. Returns the cells removed.
proc give_back_delay {window quantile update} {
    set removed 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set chosen {}
        dict for {clock pairs} [leaf_groups] {
            set values {}
            set paths [dict create]
            set below [dict create]
            foreach {net pin} $pairs {
                set value [get_property $pin arrival_max_rise]
                lappend values $value
                set cells {}
                set node [[sta::sta_to_db_pin $pin] getNet]
                for {set depth 0} {$depth < 100} {incr depth} {
                    set driver [net_driver $node]
                    if {$driver eq ""} break
                    set inst [$driver getInst]
                    if {[dict exists $::clock_balance_cells [[$inst getMaster] getName]]} {
                        lappend cells $inst
                        dict lappend below $inst $value
                    }
                    set input [clock_input $inst]
                    if {$input eq "" || [$input getNet] eq "NULL"} break
                    set node [$input getNet]
                }
                dict set paths $pin $cells
            }
            set values [lsort -real $values]
            set target [lindex $values [expr {int([llength $values] * $quantile)}]]
            set target [expr {min($target, $::clock_balance_ceiling)}]
            # the cells below or above a chosen one stay this pass
            set blocked [dict create]
            dict for {pin cells} $paths {
                if {[lsearch -exact [lmap inst $cells {dict exists $blocked $inst}] 1] >= 0} continue
                foreach inst [lreverse $cells] {
                    set step [dict get $::clock_balance_cells [[$inst getMaster] getName]]
                    set arrivals [lsort -real [dict get $below $inst]]
                    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
                    if {$median <= $target || [lindex $arrivals 0] - $step < $target - $window} continue
                    lappend chosen [$inst getName]
                    foreach cell $cells {
                        dict set blocked $cell 1
                    }
                    break
                }
            }
        }
        set chosen [lsort -unique $chosen]
        puts "clock give-back pass $pass: [llength $chosen] delay cells removed [lsort $chosen]"
        if {![llength $chosen]} break
        remove_buffers {*}$chosen
        incr removed [llength $chosen]
        eval $update
    }
    return $removed
}
