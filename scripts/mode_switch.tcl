# Timing figures of a sequence of modes in one session, for the flow's mode switch:
# DATABASE, MODES (the first is read into the fresh session), SWITCH (read_mode, or read_sdc
# for the bad case), and LEFTOVER set to 1 for a bad case with an exception that read_mode does
# not clear, on which it must stop. Prints one line for each mode of the sequence.
source flow/settings.tcl
source flow/common.tcl
read_db $::env(DATABASE)
read_corner_libs
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
wire_settings
set first 1
foreach mode $::env(MODES) {
    if {$first} {
        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
        set first 0
        if {[info exists ::env(LEFTOVER)] && $::env(LEFTOVER)} {
            set_false_path -hold -through [lindex [get_pins -hierarchical */Q] 0]
        }
    } elseif {$::env(SWITCH) eq "read_mode"} {
        read_mode $mode
    } else {
        read_sdc constraints/$mode.sdc
        set_propagated_clock [all_clocks]
    }
    set line "MODE $mode"
    foreach corner {slow fast} {
        foreach min_max {max min} {
            append line [format " %s_%s %.4f" $corner $min_max [expr {[sta::worst_slack_scene [sta::find_scene $corner] $min_max] * 1e9}]]
        }
    }
    append line " violations_max [sta::endpoint_violation_count max] violations_min [sta::endpoint_violation_count min]"
    puts $line
}
