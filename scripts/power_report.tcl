set_thread_count 4
read_db $::env(DATABASE)
foreach liberty $::env(LIBERTY) {
    read_liberty $liberty
}
read_sdc $::env(SDC)

# a tree only exists after clock tree synthesis, and before it the clock nets are ideal
set buffered 0
foreach pin [all_registers -clock_pins] {
    if {[llength [get_pins -quiet -of_objects [get_nets -of_objects $pin]]] < 50} {
        incr buffered
    }
}
if {$buffered > 0.9 * [llength [all_registers -clock_pins]]} {
    set_propagated_clock [all_clocks]
    puts "CLOCKS propagated"
} else {
    puts "CLOCKS ideal"
}

# the estimate follows the clocks' propagation, since it leaves ideal clock nets without wires
if {$::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    puts "PARASITICS extracted $::env(SPEF)"
} else {
    source $::env(RC_SETTINGS)
    estimate_parasitics -placement
    puts "PARASITICS estimated"
}

read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation

# macros and pads by instance, so that the split does not rest on Liberty's cell classes
set macros {}
set pads {}
foreach instance [get_cells *] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        lappend macros $instance
    } elseif {[$master isPad]} {
        lappend pads $instance
    }
}
report_power -digits 6 > $::env(REPORT).total.rpt
report_power -instances $macros -digits 6 > $::env(REPORT).macros.rpt
report_power -instances $pads -digits 6 > $::env(REPORT).pads.rpt
puts "INSTANCES [llength $macros] macros [llength $pads] pads"
