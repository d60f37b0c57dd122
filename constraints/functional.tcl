# clocks at their pads
create_clock -name clk_core -period 8.695 [get_ports clk_core]
create_clock -name clk_bus -period 20.0 [get_ports clk_bus]
create_clock -name clk_spi -period 80.0 [get_ports clk_spi]
set_clock_uncertainty -setup 0.261 [get_clocks clk_core]
set_clock_uncertainty -setup 0.6 [get_clocks clk_bus]
set_clock_uncertainty -setup 2.4 [get_clocks clk_spi]
set_clock_uncertainty -hold 0.05 [all_clocks]

# both test pins are held low in operation, so the clock muxes pass clk_bus and clk_spi
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.tcl]

# memory bus on clk_bus, timed at the pins
set_input_delay -clock clk_bus -max 10.0 [get_ports mem_dq*]
set_input_delay -clock clk_bus -min 2.0 [get_ports mem_dq*]
set_output_delay -clock clk_bus -max 8.0 [get_ports {mem_dq* mem_addr* mem_cs_n mem_we_n}]
set_output_delay -clock clk_bus -min 0.0 [get_ports {mem_dq* mem_addr* mem_cs_n mem_we_n}]

# spi target on clk_spi, in mode 0: the host changes its outputs after the falling edge
set_input_delay -clock clk_spi -clock_fall -max 36.0 [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock clk_spi -clock_fall -min 0.0 [get_ports {spi_cs_n spi_mosi}]
set_output_delay -clock clk_spi -max 36.0 [get_ports spi_miso]
set_output_delay -clock clk_spi -min 0.0 [get_ports spi_miso]

# asynchronous inputs
set_input_delay -clock clk_core 0.0 [get_ports {irq core_rst_n}]
set_input_delay -clock clk_bus 0.0 [get_ports bus_rst_n]
set_input_delay -clock clk_spi 0.0 [get_ports spi_rst_n]
# irq and the reset pins enter through two-flop synchronizers and the power-up reset gate.
# Their arrival is bounded to one core period, and they have no hold requirement.
set_max_delay 8.695 -ignore_clock_latency -from [get_ports {irq core_rst_n bus_rst_n spi_rst_n}]
set_false_path -hold -from [get_ports {irq core_rst_n bus_rst_n spi_rst_n}]

# crossings between the core and the bus and spi domains go through gray pointers or toggles
# with held data. Each is bounded to one core period so that a pointer's bits and the held
# data settle within one cycle of the receiving synchronizer, and has no hold requirement.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_bus]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_bus] -to [get_clocks clk_core]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk_spi] -to [get_clocks clk_core]
# no hold requirement on the same crossings, which are bounded just above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_bus]
set_false_path -hold -from [get_clocks clk_bus] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_spi]
set_false_path -hold -from [get_clocks clk_spi] -to [get_clocks clk_core]

# scan data inputs: the scan flops do not select them while scan_en is held low, and the shift
# mode times them at its own period. Here they are only bounded by that period, with no hold
# requirement, because chains cross between domains and start at the bus pads. The netlist
# before scan replacement has none.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins]} {
    set_max_delay 40.0 -ignore_clock_latency -to $scan_data_pins
    set_false_path -hold -to $scan_data_pins
}
