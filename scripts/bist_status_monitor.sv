`timescale 1ns / 1ps

// BIST_STATUS as the SPI pins carry it, printed whenever a read returns a new value, so that
// the result of every run is seen apart from the testbench's own checks
module bist_status_monitor (
    input wire clk_spi,
    input wire spi_cs_n,
    input wire spi_mosi,
    input wire spi_miso
);
    import bench_pkg::REG_BIST_STATUS;

    int edges = 0;
    bit [47:0] frame;
    bit [31:0] last = 32'hFFFF_FFFF;

    // command and address on mosi, then read data on miso, both taken at the rising edge
    always @(posedge clk_spi)
        if (!spi_cs_n) begin
            if (edges < 48) frame[47 - edges] = edges < 16 ? spi_mosi : spi_miso;
            edges++;
        end

    // a frame cut short by the host carries no value
    always @(posedge spi_cs_n) begin
        if (edges == 48 && !frame[47] && frame[46:40] == REG_BIST_STATUS && frame[31:0] != last) begin
            $display("BIST_STATUS 0x%08x at %0.1f ns", frame[31:0], $realtime);
            last = frame[31:0];
        end
        edges = 0;
    end
endmodule

bind pyrite bist_status_monitor u_bist_status_monitor (
    .clk_spi(clk_spi),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
);
