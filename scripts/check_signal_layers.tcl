# signal and clock wires on Metal1 to Metal5 only, on a routed database
read_db $::env(DATABASE)
if {[info exists ::env(CASE)] && $::env(CASE) ne ""} {
    source $::env(CASE)
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set block [ord::get_db_block]

set routed 0
set above {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [$decoder getTechVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set via [$decoder getVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layers [list [[$decoder getLayer] getName]]
        } else {
            continue
        }
        foreach layer $layers {
            if {$layer ni $allowed} {
                lappend above "[$net getName] on $layer"
            }
        }
    }
}
if {$routed == 0} {
    puts "CHECK FAIL layers could not run: no net of [file tail $::env(DATABASE)] is routed"
    exit 1
}
if {[llength $above]} {
    puts "CHECK FAIL layers [llength $above] signal wire shapes above Metal5: [join [lrange [lsort -unique $above] 0 4] {, }]"
    exit 1
}
puts "CHECK PASS layers the wires of $routed signal and clock nets lie on Metal1 to Metal5 ([file tail $::env(DATABASE)])"
