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

# per-pin internal power, logged while the instance powers are first found
set scene [sta::cmd_scene]
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    sta::set_debug power 2
    sta::redirect_file_begin $::env(REPORT).pins.log
    sta::design_power $scene
    sta::redirect_file_end
    sta::set_debug power 0
}

# macros and pads by instance, so that the split does not rest on Liberty's cell classes
set macros {}
set pads {}
set kinds [dict create]
foreach instance [get_cells *] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock]} {
        lappend macros $instance
        dict set kinds $instance macro
    } elseif {[$master isPad]} {
        lappend pads $instance
        dict set kinds $instance pad
    }
}
report_power -digits 6 > $::env(REPORT).total.rpt
report_power -instances $macros -digits 6 > $::env(REPORT).macros.rpt
report_power -instances $pads -digits 6 > $::env(REPORT).pads.rpt
puts "INSTANCES [llength $macros] macros [llength $pads] pads"

# every leaf instance, with the internal power of register clock pins apart
if {[info exists ::env(INSTANCES)] && $::env(INSTANCES) ne ""} {
    set clock_pins [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set clock_pins [get_full_name $pin] {0.0 0.0}
    }
    set registers [dict create]
    foreach instance [all_registers -cells] {
        dict set registers [get_full_name $instance] 1
    }

    # A clock pin's rows follow its header, each with its power ahead of the supply pin.
    # STA adds the unconditional table to the conditional ones, so its share is kept apart.
    set pin ""
    set log [open $::env(REPORT).pins.log]
    while {[gets $log line] >= 0} {
        regsub {^power: } $line {} line
        if {[regexp {^internal input (\S+) cap} $line -> name]} {
            set name [string map {\\\[ \[ \\\] \]} $name]
            set pin [expr {[dict exists $clock_pins $name] ? $name : ""}]
        } elseif {![string match " *" $line]} {
            set pin ""
        } elseif {$pin ne "" && [regexp {\s(\S+) (no pg_pin|\S+)$} $line -> power]
                  && [string is double -strict $power]} {
            lassign [dict get $clock_pins $pin] all unconditional
            set all [expr {$all + $power}]
            if {[llength [regsub {\s(no pg_pin|\S+)$} $line {}]] == 5} {
                set unconditional [expr {$unconditional + $power}]
            }
            dict set clock_pins $pin [list $all $unconditional]
        }
    }
    close $log
    file delete $::env(REPORT).pins.log

    set table [open $::env(INSTANCES) w]
    puts $table "instance\tmaster\tgroup\tinternal\tswitching\tleakage\ttotal\tclock_pin_internal\tclock_pin_unconditional\toutput_density"
    set clock_sum 0.0
    foreach instance [get_cells *] {
        set name [get_full_name $instance]
        set master [get_property $instance ref_name]
        set outputs 0
        set clocked 1
        set clock_pin 0.0
        set clock_unconditional 0.0
        set density 0.0
        foreach pin [get_pins -of_objects $instance] {
            set pin_name [get_full_name $pin]
            if {[dict exists $clock_pins $pin_name]} {
                lassign [dict get $clock_pins $pin_name] all unconditional
                set clock_pin [expr {$clock_pin + $all}]
                set clock_unconditional [expr {$clock_unconditional + $unconditional}]
            }
            if {[get_property $pin direction] in {output inout}} {
                incr outputs
                set density [expr {max($density, [lindex [get_property $pin activity] 0])}]
                if {![sta::is_clock $pin]} {
                    set clocked 0
                }
            }
        }
        if {[dict exists $kinds $instance]} {
            set group [dict get $kinds $instance]
        } elseif {$outputs > 0 && $clocked} {
            set group clock
        } elseif {[dict exists $registers $name]} {
            set group sequential
        } else {
            set group combinational
        }
        set clock_sum [expr {$clock_sum + $clock_pin}]
        lassign [sta::instance_power $instance $scene] internal switching leakage total
        puts $table [format "%s\t%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e\t%.6e" $name $master $group \
                         $internal $switching $leakage $total $clock_pin $clock_unconditional $density]
    }
    close $table
    puts "CLOCK PINS [dict size $clock_pins] registers [format %.6e $clock_sum] W"
}
