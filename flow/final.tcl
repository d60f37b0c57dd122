source flow/settings.tcl
source flow/common.tcl

read_db $::env(FINAL_INPUT)
read_libs

# standard-cell fill
# Only the plain fill cells are used, because the kit's decap cells can break M1.b beside
# routed wires. A routed input that already has fill only gets its remaining gaps filled.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
proc fill_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_decap_* $master]} {
            stop "decap cell [$inst getName] in the design"
        }
        if {$master in $::fill_masters} {
            incr count
        }
    }
    return $count
}
set input_fill [fill_count]
filler_placement $fill_masters
puts "fill: $input_fill cells in the input, [expr {[fill_count] - $input_fill}] added"
check_placement -verbose
global_connect
check_macros
check_supply_pins

# constraints
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

save 6_final
write_def $results/6_final.def
write_sdc -no_timestamp $results/6_final.sdc

# netlists
# 6_final.v leaves out the cells without function (fill, I/O fillers, corners, bond pads,
# antenna cells) for simulation and equivalence checks. 6_final_pg.v keeps every cell and
# the supply pins, for comparison with the layout.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {[string match COVER* $type] || [string match ENDCAP* $type]
            || $type in {RING PAD_SPACER CORE_SPACER CORE_FEEDTHROUGH CORE_ANTENNACELL CORE_WELLTAP}} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $results/6_final.v
write_verilog -include_pwr_gnd $results/6_final_pg.v
puts "netlists: [llength $physical_only] physical-only masters left out of 6_final.v"
