set_thread_count $::env(THREADS)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# the flow's set_layer_rc leaves its own values in the database, so the kit's are set again
foreach {layer ohms} $::env(RESISTANCES) {
    [$tech findLayer $layer] setResistance $ohms
}

foreach net [$block getNets] {
    if {[$net getSigType] eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $::env(VOLTS)
    } elseif {[$net getSigType] eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
    }
}

# instance power, already scaled and without the pads
set powers [dict create]
set file [open $::env(POWERS)]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name watts
    dict set powers $name $watts
}
close $file
set applied 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
        set total [expr {$total + [dict get $powers $name]}]
        incr applied
    }
}
puts "POWER $applied of [dict size $powers] instances [format %.6e $total] W"

# bond pads and pad cells, whose pins are the only sources
set pads {}
foreach inst [$block getInsts] {
    if {[string match "PAD*" [[$inst getMaster] getType]] || [[$inst getMaster] getType] eq "COVER"} {
        lappend pads [$inst getBBox]
    }
}

foreach name $::env(NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "NO NET $name"
        exit 1
    }

    # A pin off the pads would feed the grid too, so it becomes a plain wire.
    set sources 0
    set wire ""
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            set inside 1
            foreach box [$pin getBoxes] {
                set over 0
                foreach pad $pads {
                    if {[$box xMin] >= [$pad xMin] && [$box xMax] <= [$pad xMax]
                        && [$box yMin] >= [$pad yMin] && [$box yMax] <= [$pad yMax]} {
                        set over 1
                    }
                }
                set inside [expr {$inside && $over}]
            }
            if {$inside} {
                incr sources
                continue
            }
            if {$wire eq ""} {
                set wire [odb::dbSWire_create $net ROUTED]
            }
            foreach box [$pin getBoxes] {
                odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
            }
            odb::dbBPin_destroy $pin
        }
    }
    puts "SOURCES $name $sources pad pins"
    if {$sources == 0} {
        exit 1
    }

    analyze_power_grid -net $name -voltage_file $::env(WORK)/$name.voltage.csv

    gui::set_heatmap IRDrop Net $name
    gui::set_heatmap IRDrop Layer $::env(MAP_LAYER)
    gui::set_heatmap IRDrop ShowLegend 1
    gui::set_heatmap IRDrop rebuild
    save_image -width $::env(MAP_WIDTH) \
        -display_option {{Heat Maps/IR Drop} true} \
        -display_option {Nets/* false} \
        -display_option {Instances/StdCells/* false} \
        -display_option {Instances/Physical/* false} \
        $::env(WORK)/$name.png
    puts "IMAGE $name $::env(WORK)/$name.png"
}
