# pad list of a placed or routed database as an rst table, bond pad centres in um
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $units}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $units}]
set supplies {
    sg13g2_IOPadVdd VDD
    sg13g2_IOPadVss VSS
    sg13g2_IOPadIOVdd IOVDD
    sg13g2_IOPadIOVss IOVSS
}

# pads with their edge, bond pad centre and name
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isPad] || [$master getType] eq "PAD_SPACER"} continue

    set bond [$block findInst IO_BOND_[$inst getName]]
    if {$bond eq "NULL"} {
        puts stderr "no bond pad for [$inst getName]"
        exit 1
    }
    set box [$bond getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]

    set nearest [lindex [lsort -real -index 1 [list \
        [list west $x] [list east [expr {$die_width - $x}]] \
        [list south $y] [list north [expr {$die_height - $y}]]]] 0 0]
    set along [expr {$nearest in {south north} ? $x : $y}]

    if {[dict exists $supplies [$master getName]]} {
        set name [dict get $supplies [$master getName]]
    } else {
        set net [[$inst findITerm pad] getNet]
        set name [[lindex [$net getBTerms] 0] getName]
    }
    lappend rows [list $nearest $along $name [$master getName] $x $y]
}

# south and north from west to east, east and west from south to north
puts ".. list-table::"
puts "   :header-rows: 1"
puts "   :widths: 22 12 10 30 13 13"
puts ""
puts "   * - Pad"
puts "     - Edge"
puts "     - Order"
puts "     - Pad cell"
puts "     - x (um)"
puts "     - y (um)"
foreach edge {west south east north} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name cell x y
        incr order
        puts "   * - ``$name``"
        puts "     - $edge"
        puts "     - $order"
        puts "     - ``$cell``"
        puts [format "     - %.1f" $x]
        puts [format "     - %.1f" $y]
    }
}
