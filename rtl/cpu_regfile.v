module cpu_regfile (
    input [31:1] register_clocks,
    input reset_n,
    input [4:0] read_index_a,
    input [4:0] read_index_b,
    output [31:0] read_data_a,
    output [31:0] read_data_b,
    input write_enable,
    input [4:0] write_index,
    input [31:0] write_data
);

    wire [31:0] registers [0:31];

    assign registers[0] = 32'd0;

    // each register on its own gated clock, which runs only while the writeback stage names it
    genvar index;
    generate
        for (index = 1; index < 32; index = index + 1) begin : gen_register
            reg [31:0] value;

            always @(posedge register_clocks[index] or negedge reset_n) begin
                if (!reset_n) begin
                    value <= 32'd0;
                end else if (write_enable && write_index == index) begin
                    value <= write_data;
                end
            end

            assign registers[index] = value;
        end
    endgenerate

    assign read_data_a = registers[read_index_a];
    assign read_data_b = registers[read_index_b];

endmodule
