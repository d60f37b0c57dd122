# every register shifts on clk_core, which the test clock muxes also send to the bus and spi domains
create_clock -name clk_core -period 40.0 [get_ports clk_core]
set_clock_uncertainty -setup 1.2 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# shift: both test pins high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# the tester holds the functional clock pins low, since the test muxes select clk_core
set_case_analysis 0 [get_ports {clk_bus clk_spi}]
# the tester holds every reset pin inactive while the chains shift
set_case_analysis 1 [get_ports {core_rst_n bus_rst_n spi_rst_n}]

source [file join [file dirname [info script]] environment.tcl]

# memory bus pads, which carry the chain inputs and outputs
set_input_delay -clock clk_core -max 10.0 [get_ports {mem_dq[0] mem_dq[1] mem_dq[2] mem_dq[3]}]
set_input_delay -clock clk_core -min 0.0 [get_ports {mem_dq[0] mem_dq[1] mem_dq[2] mem_dq[3]}]
# the tester holds the bus inputs above the chain inputs low while the chains shift
set data_inputs {}
for {set bit 4} {$bit < 39} {incr bit} {
    lappend data_inputs "mem_dq\[$bit\]"
}
set_case_analysis 0 [get_ports $data_inputs]
set_output_delay -clock clk_core -max 10.0 [get_ports {mem_dq* mem_addr* mem_cs_n mem_we_n}]
set_output_delay -clock clk_core -min 0.0 [get_ports {mem_dq* mem_addr* mem_cs_n mem_we_n}]

# the spi target is idle while the chains shift: the tester holds a frame closed
set_case_analysis 1 [get_ports spi_cs_n]
# the tester holds the spi data input low outside a frame
set_case_analysis 0 [get_ports spi_mosi]
# spi_miso carries chain data that nobody reads during shift, so it is only bounded
set_output_delay -clock clk_core 0.0 [get_ports spi_miso]
set_max_delay 20.0 -to [get_ports spi_miso]
set_false_path -hold -to [get_ports spi_miso]

# irq enters through a two-flop synchronizer, so it is bounded to a tenth of the shift period
# and has no hold requirement
set_input_delay -clock clk_core 0.0 [get_ports irq]
set_max_delay 4.0 -ignore_clock_latency -from [get_ports irq]
set_false_path -hold -from [get_ports irq]
