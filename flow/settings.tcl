set design pyrite

# kit views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set io_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io
set sram_masters {
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
}
set lef_files [list \
    $platform_dir/lef/sg13g2_tech.lef \
    $platform_dir/lef/sg13g2_stdcell.lef \
    $io_dir/lef/sg13g2_io.lef \
    $platform_dir/lef/bondpad_70x70.lef]
foreach master $sram_masters {
    lappend lef_files $sram_dir/lef/$master.lef
}
set slow_lib_files [list \
    $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $io_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
    lappend slow_lib_files $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

# synthesis
set clock_period_ps 8695
# ABC buffers and sizes the nets it maps: left to repair_design, wide fanouts stayed on
# X1 drivers and cost over a nanosecond in the cpu
set abc_commands {strash dch {map -B 0.9 -D @period} topo {stime -c} {buffer -c} {upsize -c -D @period} {dnsize -c -D @period}}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# die and pad ring
set die_size 2700.0
set io_offset 140.0
set io_bondpad bondpad_70x70
set io_corner sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# pads by edge: south and north from west to east, east and west from south to north
set pads_west {
    spi_miso spi_mosi spi_cs_n spi_rst_n u_pad_iovdd_3 u_pad_vdd_3
    bus_rst_n core_rst_n clk_spi clk_core clk_bus u_pad_vss_3 u_pad_iovss_3
    test_mode scan_en irq
}
set pads_south {
    mem_dq[0] mem_dq[1] mem_dq[2] mem_dq[3] mem_dq[4] u_pad_iovdd_0
    mem_dq[5] mem_dq[6] mem_dq[7] mem_dq[8] mem_dq[9] u_pad_vdd_0
    mem_dq[10] u_pad_vss_0
    mem_dq[11] mem_dq[12] mem_dq[13] mem_dq[14] mem_dq[15] u_pad_iovss_0
    mem_dq[16] mem_dq[17] mem_dq[18] mem_dq[19] mem_dq[20]
}
set pads_east {
    mem_dq[21] mem_dq[22] mem_dq[23] u_pad_iovdd_1
    mem_dq[24] mem_dq[25] mem_dq[26] u_pad_vdd_1
    mem_dq[27] mem_dq[28] mem_dq[29] u_pad_vss_1
    mem_dq[30] mem_dq[31] mem_dq[32] u_pad_vdd_4
    mem_dq[33] mem_dq[34] mem_dq[35] u_pad_vss_4
    mem_dq[36] mem_dq[37] mem_dq[38] u_pad_iovss_1 mem_cs_n
}
set pads_north {
    mem_addr[0] mem_addr[1] mem_addr[2] mem_addr[3] mem_addr[4] u_pad_iovdd_2
    mem_addr[5] mem_addr[6] mem_addr[7] mem_addr[8] mem_addr[9] u_pad_vdd_2
    mem_addr[10] u_pad_vss_2
    mem_addr[11] mem_addr[12] mem_addr[13] mem_addr[14] mem_addr[15] u_pad_iovss_2
    mem_addr[16] mem_addr[17] mem_addr[18] mem_addr[19] mem_we_n
}

# core, square and sized for the utilization of cells and macros after placement. Repair
# buffers and resizing after placement added 11% to the cell area of the scan netlist.
set core_utilization 0.53
set core_utilization_tolerance 0.03
set placement_growth 1.11

# macro rows from north to south, each with the channel above it in um.
# Rows are aligned to the east band. R0 has its pins on the south edge, MX on the north edge.
# The middle channel takes what the core side leaves.
set east_band 60.0
set south_band 60.0
set macro_halo 10.0
# Macros block Metal1 to Metal4 and Metal5 runs east-west, so vertical wires cross a row
# only in the gaps between its macros
set macro_gap 50.0
# The fetch channel below the L1I ways is 200 um high. At 110 um it filled, 205 of the 505 L1I
# registers and the L1I root gate went north of the ways, and fetch paths crossed the way row
# (run S3, setup -1.98 ns at global route; run G2 with 200 um, -0.24 ns).
set macro_rows {
    l2_data_north  R0 70.0   {u_core.u_l2.u_data0 u_core.u_l2.u_data1}
    l2_data_south  MX 150.0  {u_core.u_l2.u_data2 u_core.u_l2.u_data3}
    l2_tags        R0 20.0   {u_core.u_l2.u_parity u_core.u_l2.u_tag0 u_core.u_l2.u_tag1}
    l1i_ways       R0 middle {u_core.u_l1i.u_way0 u_core.u_l1i.u_way1}
    l1i_tag        MX 200.0  {u_core.u_l1i.u_tag}
    l1d_tag        R0 20.0   {u_core.u_l1d.u_tag}
    l1d_ways       MX 110.0  {u_core.u_l1d.u_way0 u_core.u_l1d.u_way1}
}

# power grid
set grid_rail_width 0.44
set grid_ring_layers {TopMetal1 TopMetal2}
set grid_ring_width 10.0
# The ring's bands are wider than 5 um and run the core's whole side, so the kit's recommended
# TopMetal2 rule TM2.bR wants at least 5 um between them.
set grid_ring_spacing 5.0
set grid_ring_offset 8.0
set grid_strap_width 3.0
set grid_strap_pitch 75.6
# Metal5 across each SRAM type, pitch and offset from its lower edge, so that a VDD stripe crosses
# both the short periphery pins and the array pins in either orientation
set grid_macro_strap_width 2.0
set grid_macro_straps {
    RM_IHPSG13_1P_64x64_c2_bm_bist  {20.0 8.0}
    RM_IHPSG13_1P_256x48_c2_bm_bist {30.0 10.0}
    RM_IHPSG13_1P_512x64_c2_bm_bist {30.0 10.0}
    RM_IHPSG13_1P_512x32_c2_bm_bist {30.0 10.0}
}
set grid_layers {Metal1 Metal5 TopMetal1 TopMetal2}

# wire parasitics
# Sign-off extracts with the kit's OpenRCX rules at 20 ohm a cut on Via1 to Via4, and scales
# capacitance by 1.12 at the slow corner and 0.88 at the fast one, which the estimates take
# too.
set extraction_rules $platform_dir/rcx_patterns.rules
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_cap_scale {slow 1.12 fast 0.88}
# Layer figures of the estimates, resistance in ohm/um and capacitance in fF/um before the
# corner scale, fitted on run S14 to the slow extraction of the detailed route against the
# global-route estimate of the same netlist, on its own guides and on a fresh route. The routed
# wires extract at 0.44 ohm/um on Metal2 to Metal5 and 20 ohm a cut. The platform's figures
# fold the cuts into the wires (2.5 ohm/um on Metal2, 2 ohm a cut), so short nets read 1.8
# times too little resistance and long ones 1.25 times too much, and their 0.086 fF/um on
# Metal5, against 0.17 to 0.19 extracted, left nets above 300 um 1.3 to 1.4 times light.
# Capacitance is a least-squares fit of every net's capacitance on the estimate's own length on
# each layer, with clock nets weighted four times because the clock error enters both ends of
# a path. Resistance is the same fit of each load's driver-to-load resistance. The estimate
# runs 1.6 times the routed length on Metal2, pin wires to gcell centres, so nets below 30 um
# still read 1.2 to 1.7 times heavy. No estimated wire lies on Metal1, which takes Metal2's
# capacitance and the kit's resistance.
set layer_rc {
    Metal1 0.69 0.109
    Metal2 0.65 0.109
    Metal3 0.52 0.163
    Metal4 0.51 0.177
    Metal5 0.50 0.168
}
# The estimate counts 1.9 times the routed Via1 cuts, a pin cut in every pin wire, and 0.75
# times the Via2 and Via4 cuts, hence the uneven figures.
set via_resistance {Via1 27.0 Via2 16.0 Via3 18.0 Via4 16.0 TopVia1 4.0 TopVia2 2.2}
# Placement estimates put the mean of Via1 to Via4 at each pin. Resistance matches the loads of
# nets 100 to 1000 um long. Capacitance centres the slack of the 200 worst endpoints on the
# extraction, because 0.173 fF/um read them 0.33 ns optimistic and 0.213 read them 0.34 ns
# pessimistic. The clock figure serves the non-leaf clock nets, and leaves take the signal one.
set signal_wire_rc {1.4 0.193}
set clock_wire_rc {1.6 0.166}

# routing
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set route_min_layer Metal2
set route_max_layer Metal5

# antenna repair iterations on the global route, and rounds after detailed routing, each with a
# check and a routing pass
set groute_antenna_iterations 3
set antenna_rounds 3

# scan
set scan_chain_count 4
set scan_chain_inputs {mem_dq[0] mem_dq[1] mem_dq[2] mem_dq[3]}
set scan_chain_outputs {mem_addr[0] mem_addr[1] mem_addr[2] mem_addr[3]}
set scan_enable_port scan_en
set scan_lockup_cell sg13g2_dllrq_1
set scan_unsafe_last {*first_stage*}

# clock tree
set clock_layers Metal4-Metal5
# Leaves may arrive this much before the latest sink of their clock. An early leaf gets a chain
# of delay cells, each with its delay at the slow corner, and a buffer of about a step that
# drives the leaf. A chain of buf_4 cost about 45 uW for each nanosecond at the typical corner,
# and the 3,300 of them drew 20 mW of the 42.7 mW clock network in run S1. The delay cells
# cost 14 and 23 uW for each nanosecond.
set clock_balance_window 0.25
# The steps are the cells' delays as measured in run S5's chains. With 0.55, 0.21 and 0.12 the
# chains came out 0.125 ns longer on average, and the overshoot raised the latest leaf by
# 0.22 ns at the tree stage.
set clock_balance_step 0.14
set clock_balance_cells {sg13g2_dlygate4sd3_1 0.58 sg13g2_dlygate4sd1_1 0.26}
# A buf_4 at the end of a chain drove a spread leaf with edges up to 433 ps at the typical
# corner in run F2, against sign-off's 150 ps; the leaves' own buffers are buf_16.
set clock_balance_leaf_cell sg13g2_buf_16
# clk_spi insertion at the slow corner after its root delay, against the limit of 3.5 ns
set spi_clock_insertion 3.1
# The target of the tree stage's balance is a high quantile of the arrivals rather than the
# latest sink, which in run S6 was one of three L2 registers 0.2 ns behind the rest and set the
# target for 846 of 884 leaves, under a ceiling at the insertion target of 3.3 ns. A sink later
# than that moves to a leaf at most this far away, in um, that arrives this much earlier, in ns.
set clock_balance_quantile 0.995
set clock_balance_ceiling 3.3
set clock_balance_late 0.05
# The leaves are padded to within this much of the latest sink at most, the ECO round's window,
# for a skew of 0.5 ns against the limit of 0.6 ns.
set clock_skew_window 0.45
set clock_rehang_reach 200.0
set clock_rehang_gain 0.15
# passes of the branch balance that may move late sinks, out of its four
set clock_rehang_passes 2
# the widest spread, x plus y in um, of the registers that one leaf buffer drives
set clock_leaf_span 250.0
# window of the ECO round's balance on extracted wires, for a skew of 0.5 ns against the limit of 0.6 ns
set eco_balance_window 0.45

# placement
set place_density 0.62
# highest placed density of cells allowed in any square window of this side in um
set density_limit 0.85
set density_window 50.0
# register file region in um, and the share of its sites that global placement may fill, in percent
# At 70% the RTL of 6d8342d kept 761 of the file's 1,024 flops inside, with 259 of the rest
# within 100 um of its edges. At 75% it kept 793.
set regfile_region {412.8 575.0 830.0 1300.0}
set regfile_max_density 75
set repair_max_transition 0.75

# setup and hold margins of the repairs, in ns
# Sign-off asks for +0.30 ns of setup in func and bist, and +0.10 ns of hold. The stages before
# routing repair to that margin on their estimates, and the ECO round on extracted wires to a
# little more, because its own new nets read placement estimates until they are routed.
set place_setup_margin 0.1
set tree_setup_margin 0.3
set route_setup_margin 0.3
set eco_setup_margin 0.33
set hold_margin 0.15
set eco_hold_margin 0.12
# slew and capacitance margins of the ECO round, in percent; it reads extracted wires on every
# net but its own
set eco_electrical_margin 5
# share of an SRAM pin's transition or capacitance limit above which the ECO round buffers it
# on extracted wires, and the buffer; a pin at 99.7% of its limit before the round of run D11
# ended 6% higher, once its neighbours were routed again
set macro_pin_share 0.9
# the same share for the pins and cell edges rechecked on the round's own wires
set macro_pin_recheck_share 0.95
# share of the kit's edge limit on standard-cell inputs, 2.5074 ns at the slow corner, above
# which the ECO round sizes up a net's driver on extracted wires
set cell_slew_share 0.9
set cell_max_transition 2.5074
set macro_pin_buffer sg13g2_buf_4
# displacement allowed to a cell that the ECO round adds or resizes, in um
set eco_max_displacement {40 20}

# a file of overrides, for trial runs outside the committed settings
if {[info exists ::env(FLOW_OVERRIDES)] && $::env(FLOW_OVERRIDES) ne ""} {
    source $::env(FLOW_OVERRIDES)
}
