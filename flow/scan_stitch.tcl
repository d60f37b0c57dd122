set block [ord::get_db_block]

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        stop "[$inst getName] has no pin $pin"
    }
    return $iterm
}

proc net_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set inst [$iterm getInst]
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_[[$iterm getMTerm] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# chain inputs are the pad outputs, chain outputs the A1 pins of the test muxes ahead of the pads
set heads {}
foreach port $scan_chain_inputs {
    lappend heads [net_of [iterm_of [pad_of_port $port] p2c]]
}
set tails {}
set index 0
foreach port $scan_chain_outputs {
    set driver ""
    foreach iterm [[[iterm_of [pad_of_port $port] c2p] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match "u_scan_mux_$index.*" [$driver getName]]} {
        stop "pad $port is not driven by test mux u_scan_mux_$index"
    }
    set tail [iterm_of $driver A1]
    set tied [$tail getNet]
    $tail disconnect
    lappend tails $tail

    # the tie cell that held A1 low until now drives nothing more
    if {$tied ne "NULL"} {
        set readers [lmap iterm [$tied getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        set drivers [lmap iterm [$tied getITerms] { if {![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} continue; $iterm getInst }]
        if {![llength $readers] && [llength $drivers] == [llength [$tied getITerms]]} {
            foreach inst $drivers {
                odb::dbInst_destroy $inst
            }
            odb::dbNet_destroy $tied
        }
    }
    incr index
}
set enable_net [net_of [iterm_of [pad_of_port $scan_enable_port] p2c]]

# every scan flop, with its place and its clock net
set flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set clock [[iterm_of $inst CLK] getNet]
    if {$clock eq "NULL"} {
        stop "scan flop [$inst getName] has no clock"
    }
    lassign [centre $inst] x y
    lappend flops [list $inst $x $y [$clock getName]]
}
set count [llength $flops]
if {$count < $scan_chain_count} {
    stop "only $count scan flops"
}

# balanced chains in upright stripes, west to east, since every chain runs from the south pads to the north pads
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set first [expr {$chain * $count / $scan_chain_count}]
    set last [expr {($chain + 1) * $count / $scan_chain_count - 1}]
    lappend chains [lrange $flops $first $last]
}

# within a chain, one clock net after another (south first), each swept in bands from south to north
set band [dbu 40.0]
set lockup_master [[ord::get_db] findMaster $scan_lockup_cell]
set tie_master [[ord::get_db] findMaster [lindex $tie_high 0]]
set lockups 0
set index 0
foreach chain $chains head $heads tail $tails {
    set groups {}
    foreach flop $chain {
        dict lappend groups [lindex $flop 3] $flop
    }
    set order {}
    dict for {clock members} $groups {
        set sum 0
        foreach flop $members {
            incr sum [lindex $flop 2]
        }
        lappend order [list $clock [expr {$sum / [llength $members]}]]
    }
    set sequence {}
    foreach entry [lsort -integer -index 1 $order] {
        set swept {}
        foreach flop [dict get $groups [lindex $entry 0]] {
            set row [expr {[lindex $flop 2] / $band}]
            set x [lindex $flop 1]
            lappend swept [list [expr {$row % 2 ? -$x : $x}] $row $flop]
        }
        set members [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $swept]] { lindex $item 2 }]

        # The last flop on a clock net feeds a lockup latch or the chain output, and a synchronizer's
        # first stage must feed nothing but its second stage, so a safe flop closes each segment.
        set position [expr {[llength $members] - 1}]
        while {$position >= 0 && [string match $scan_unsafe_last [[lindex $members $position 0] getName]]} {
            incr position -1
        }
        if {$position < 0} {
            stop "chain $index: clock net [lindex $entry 0] holds only synchronizer first stages"
        }
        lappend sequence {*}[lreplace $members $position $position] [lindex $members $position]
    }

    # stitch, with a lockup latch wherever the clock net changes: it holds the data until the
    # launching clock falls, so skew between the trees cannot break hold in shift
    set source $head
    set previous ""
    foreach flop $sequence {
        lassign $flop inst x y clock
        if {$previous ne "" && [lindex $previous 3] ne $clock} {
            set launch [lindex $previous 0]
            set name "scan_lockup_${index}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master "${name}_tie"]
            foreach cell [list $latch $tie] {
                lassign [centre $launch] px py
                $cell setLocation $px $py
                $cell setPlacementStatus PLACED
            }
            set tie_net [odb::dbNet_create $block "${name}_reset"]
            [iterm_of $tie [lindex $tie_high 1]] connect $tie_net
            [iterm_of $latch RESET_B] connect $tie_net
            [iterm_of $latch D] connect $source
            [iterm_of $latch GATE_N] connect [[iterm_of $launch CLK] getNet]
            set source [net_of [iterm_of $latch Q]]
            incr lockups
        }
        set scan_in [iterm_of $inst SCD]
        $scan_in disconnect
        $scan_in connect $source
        set scan_enable [iterm_of $inst SCE]
        $scan_enable disconnect
        $scan_enable connect $enable_net
        set source [net_of [iterm_of $inst Q]]
        set previous $flop
    }
    $tail connect $source
    puts "scan chain $index: [llength $sequence] flops, [dict size $groups] clock nets, from [lindex $scan_chain_inputs $index] to [lindex $scan_chain_outputs $index]"
    incr index
}
puts "scan: $count flops in $scan_chain_count chains, $lockups lockup latches"
global_connect
