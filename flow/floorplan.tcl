source flow/settings.tcl
source flow/common.tcl

read_checkpoint 1_scan
read_sdc constraints/func.sdc
set block [ord::get_db_block]

# ABC strings buffers in series on its own guess of the loads: about 2.8 ns of the worst cpu path
# were such buffers. Placement repairs the nets on real wires instead.
remove_buffers

# one tie cell for each load, placed with it, and counted in the core area
repair_tie_fanout [join $tie_low /]
repair_tie_fanout [join $tie_high /]

# core side from the cells after scan replacement, their growth in placement, and the macros
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad]} continue
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
}
set needed [expr {$cell_area * $placement_growth + $macro_area}]

# a side that holds whole sites and whole rows (30.24 um is a multiple of both)
set step 30.24
set core_side [expr {round(sqrt($needed / $core_utilization) / $step) * $step}]
set core_x [expr {round(($die_size - $core_side) / 2.0 / 0.48) * 0.48}]
set core_y [expr {round(($die_size - $core_side) / 2.0 / 3.78) * 3.78}]
puts [format "core: cells %.0f um2 before placement, macros %.0f um2, side %.2f um, planned utilization %.3f" \
    $cell_area $macro_area $core_side [expr {$needed / ($core_side * $core_side)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_size $die_size] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_side}] [expr {$core_y + $core_side}]]

# signal tracks on the cells' own grid
make_tracks Metal1 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal2 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal3 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal4 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks Metal5 -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# supplies: cells, macros and the pad ring
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# pad ring
make_fake_io_site -name IOLibSite -width 1 -height [microns [[[ord::get_db] findMaster $io_corner] getHeight]]
make_fake_io_site -name IOLibCSite -width [microns [[[ord::get_db] findMaster $io_corner] getWidth]] \
    -height [microns [[[ord::get_db] findMaster $io_corner] getHeight]]
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

foreach {row edge} {IO_WEST pads_west IO_SOUTH pads_south IO_EAST pads_east IO_NORTH pads_north} {
    place_pads -row $row [lmap name [set $edge] { [pad_instance $name] getName }]
}
place_corners $io_corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
global_connect
connect_by_abutment
place_bondpad -bond $io_bondpad [get_cells -filter "ref_name =~ sg13g2_IOPad*" *] -offset [list 5.0 [expr {-1.0 * [microns [[[ord::get_db] findMaster $io_bondpad] getHeight]]}]]
remove_io_rows

# macro rows, north to south
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set row_height 3.78

set fixed_height $south_band
foreach {row orient channel wrappers} $macro_rows {
    set height 0.0
    foreach wrapper $wrappers {
        set height [expr {max($height, [microns [[[macro_instance $wrapper] getMaster] getHeight]])}]
    }
    dict set row_heights $row $height
    set fixed_height [expr {$fixed_height + $height}]
    if {$channel ne "middle"} {
        set fixed_height [expr {$fixed_height + $channel}]
    }
}
set middle_channel [expr {$core_top - $core_bottom - $fixed_height}]
puts [format "middle channel: %.1f um" $middle_channel]
if {$middle_channel < 200.0} {
    stop "the middle channel is only $middle_channel um"
}

set top $core_top
foreach {row orient channel wrappers} $macro_rows {
    if {$channel eq "middle"} {
        set channel $middle_channel
    }
    set top [expr {$top - $channel}]
    set height [dict get $row_heights $row]
    set right [expr {$core_right - $east_band}]
    foreach wrapper [lreverse $wrappers] {
        set inst [macro_instance $wrapper]
        set master [$inst getMaster]
        set width [microns [$master getWidth]]
        # R0 rows keep their backs (north edges) flush on a row boundary, MX rows their south edges
        if {$orient eq "R0"} {
            set back [expr {$core_bottom + round(($top - $core_bottom) / $row_height) * $row_height}]
            set y [expr {$back - [microns [$master getHeight]]}]
        } else {
            set y [expr {$core_bottom + round(($top - $height - $core_bottom) / $row_height) * $row_height}]
        }
        set x [expr {$right - $width}]
        set x [expr {$core_left + floor(($x - $core_left) / 0.48) * 0.48}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
        $inst setPlacementStatus FIRM
        # the gap carries Metal2 and Metal4 across the row, so no cell is placed in it
        if {$right < $core_right - $east_band} {
            create_blockage -region [list [expr {$x + $width}] $y [expr {$right + $macro_gap}] [expr {$y + [microns [$master getHeight]]}]]
        }
        set right [expr {$x - $macro_gap}]
    }
    set top [expr {$top - $height}]
}

# keep-out around every macro, and no rows under it
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo


global_connect

check_macros
check_supply_pins
report_design_area
save 2_floorplan
