include = "signoff/pyrite.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pyrite/1_synth.v"
odb = "build/pyrite/6_final.odb"
gds = "build/pyrite/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches (sg13g2_dllrq_1, reset tied inactive) are inserted by the scan stitch wherever a chain moves from one clock net to another. Each one is transparent while its launching clock is low, so skew between the trees cannot break hold in shift, and its output reaches only a scan data pin."

[[inserted]]
hold = { scan_en = 0, "u_scan_mux_*.u_cell/S" = 0 }
stage = "layout"
reason = "Scan flip-flops replace the plain ones after synthesis, and the chains are stitched at placement from mem_dq[3:0] to the A1 inputs of the test muxes ahead of mem_addr[3:0], which the RTL ties low. In functional use scan_en is low, so no scan data pin is selected, and the test muxes pass the address. The other test-mode logic is in the RTL and is compared with test_mode free."

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.queue_write_pointer"]
to = ["u_core.u_bus.u_write_sync.first_stage"]
reason = "Request queue write pointer, Gray-coded, through a two-stage synchronizer into clk_bus"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.queue_retire_pointer"]
to = ["u_core.u_store_buffer.u_retire_sync.first_stage"]
reason = "Retire pointer, Gray-coded, through a two-stage synchronizer into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.return_write_pointer", "u_core.u_bus.return_write_count[3]", "u_core.return_read_pointer"]
to = ["u_core.u_store_buffer.u_return_sync.first_stage", "u_core.u_bus.u_return_sync.first_stage"]
reason = "Return FIFO write and read pointers, Gray-coded, each through a two-stage synchronizer. The top bit of a Gray count equals that of its binary count, so synthesis keeps one register for both (return_write_count[3])."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bus.u_flush_sync.d", "u_core.u_store_buffer.u_acknowledge_sync.d"]
to = ["u_core.u_bus.u_flush_sync.first_stage", "u_core.u_store_buffer.u_acknowledge_sync.first_stage"]
reason = "Core reset flush request toggle into clk_bus and its acknowledge toggle back into clk_core, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_config.u_request_sync.d", "u_core.u_spi.u_acknowledge_sync.d"]
to = ["u_core.u_config.u_request_sync.first_stage", "u_core.u_spi.u_acknowledge_sync.first_stage"]
reason = "Register access request toggle from clk_spi into the ungated clk_core and its acknowledge toggle back, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["irq"]
to = ["u_core.u_irq_sync.first_stage"]
reason = "The interrupt pin is asynchronous and enters through a two-stage synchronizer on the ungated clk_core"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n", "spi_rst_n"]
modes = ["func"]
reason = "Each reset pin is sampled by its domain's two-stage reset synchronizer, and the power-up reset (all three pins low) clears only the flip-flops of those synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "bus_rst_n", "spi_rst_n"]
modes = ["bist"]
reason = "The memory test runs with test_mode low, so the reset synchronizers are in use as in func"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_store_buffer.entry_array"]
reason = "Request queue entries are written before the write pointer moves, and the bus side reads only entries below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_bus.gen_return[*].slot"]
reason = "Return FIFO words are written before the write pointer moves, and the core side pops only words below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_request_write", "u_core.spi_request_address", "u_core.spi_request_data"]
reason = "Register access write flag, address and data are held from the request toggle until the acknowledge, and the core side uses them only while the synchronized request is pending"

[[crossing]]
scheme = "qualified"
from = ["u_core.spi_read_data"]
reason = "Read data are held in clk_core from the acknowledge toggle until the next request, and the SPI side loads them only after the synchronized acknowledge"

# pads
[[timing.macro_pin]]
name = ["gen_mem_addr[*].u_pad.u_cell/pad", "gen_mem_dq[*].u_pad.u_cell/pad", "u_pad_mem_cs_n.u_cell/pad", "u_pad_mem_we_n.u_cell/pad", "u_pad_spi_miso.u_cell/pad"]
reason = "Every output pin carries the 10 pF board load, above the max_capacitance that the slow Liberty gives the 16 mA pads (2.10 pF output, 2.19 pF bidirectional), while their delay tables reach 15 and 10 pF. The load is held to the tables, as the Specification derives under Timing budgets."
# Mutants of the L1I's snoop victim mask, word buffer reload guard, fetch hold behind an
# acknowledged snoop and fetch hold behind a snoop's word write, since the general draw of the
# mutants check seldom lands on a handful of lines. The block bench of the L1I places a store
# at each cycle of a refill and must catch every one.

[[fault]]
patch = "tests/faults/buffer_reload_ignored.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/victim_way0_hit.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/victim_way1_hit.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/victim_ways_swapped.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/victim_any_row.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/victim_without_refill.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/victim_way_select.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/snoop_fetch_early.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/snoop_write_fetch_ahead.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"

[[fault]]
patch = "tests/faults/snoop_write_other_way.patch"
command = "make l1i-race"
says = "CHECK FAIL l1i-race"
