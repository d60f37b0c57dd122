`timescale 1ns/1ps
module cpu_queue_lockstep_tb;
    localparam CYCLES = 400000;

    reg clock = 0;
    always #5 clock = ~clock;
    reg reset_n = 0;

    // inputs, shared by both cores
    reg fetch_ready = 0;
    wire fetch_hit;
    reg [31:0] fetch_instruction = 0;
    wire fetch_fault;
    reg fetch_retry = 0;
    reg [21:2] fetch_retry_address = 0;
    reg fetch_retry_drop = 0;
    reg l1i_idle = 1;
    reg data_stall = 0;
    reg [31:0] data_load_data = 0;
    reg data_hold = 0;
    reg data_replay = 0;
    reg data_fault = 0;
    reg l1d_idle = 1;
    reg store_empty = 1;
    reg irq_sync = 0;
    reg hold_fetch = 0;
    reg sweep_busy_l1d = 0;
    reg sweep_busy_l2 = 0;

    // outputs of the reference core, f5a9424
    wire base_fetch_request, base_fetch_flush;
    wire [21:2] base_fetch_address;
    wire base_data_request, base_data_error, base_data_store, base_data_unsigned;
    wire [1:0] base_data_size;
    wire [21:0] base_data_address;
    wire [31:0] base_data_store_data;
    wire base_data_advance, base_data_flush;
    wire base_cpu_quiet, base_cpu_sleep, base_cpu_wake;
    wire base_regfile_request;
    wire [4:0] base_regfile_index;
    wire [31:1] base_register_clocks;

    // outputs of the core under test
    wire new_fetch_request, new_fetch_flush;
    // the base core has no fetch_settled or fetch_flush_front, so they are left out of the compare
    wire new_fetch_settled, new_fetch_flush_front;
    wire [21:2] new_fetch_address;
    wire new_data_request, new_data_error, new_data_store, new_data_unsigned;
    wire [1:0] new_data_size;
    wire [21:0] new_data_address;
    wire [31:0] new_data_store_data;
    wire new_data_advance, new_data_flush;
    wire new_cpu_quiet, new_cpu_sleep, new_cpu_wake;
    wire new_regfile_request;
    wire [4:0] new_regfile_index;
    wire [31:1] new_register_clocks;

    cpu_base base (
        .clock(clock), .reset_n(reset_n),
        .fetch_request(base_fetch_request), .fetch_address(base_fetch_address), .fetch_ready(fetch_ready),
        .fetch_flush(base_fetch_flush), .fetch_hit(fetch_hit), .fetch_instruction(fetch_instruction),
        .fetch_fault(fetch_fault), .fetch_retry(fetch_retry), .fetch_retry_address(fetch_retry_address),
        .fetch_retry_drop(fetch_retry_drop), .l1i_idle(l1i_idle),
        .data_request(base_data_request), .data_error(base_data_error), .data_store(base_data_store),
        .data_size(base_data_size), .data_unsigned(base_data_unsigned), .data_address(base_data_address),
        .data_store_data(base_data_store_data), .data_advance(base_data_advance), .data_flush(base_data_flush),
        .data_stall(data_stall), .data_load_data(data_load_data), .data_hold(data_hold),
        .data_replay(data_replay), .data_fault(data_fault), .l1d_idle(l1d_idle), .store_empty(store_empty),
        .irq_sync(irq_sync), .hold_fetch(hold_fetch), .sweep_busy_l1d(sweep_busy_l1d), .sweep_busy_l2(sweep_busy_l2),
        .cpu_quiet(base_cpu_quiet), .cpu_sleep(base_cpu_sleep), .cpu_wake(base_cpu_wake),
        .register_clocks(base_register_clocks), .regfile_request(base_regfile_request),
        .regfile_index(base_regfile_index)
    );

    cpu dut (
        .clock(clock), .reset_n(reset_n),
        .fetch_request(new_fetch_request), .fetch_address(new_fetch_address), .fetch_ready(fetch_ready),
        .fetch_flush(new_fetch_flush), .fetch_flush_front(new_fetch_flush_front), .fetch_settled(new_fetch_settled), .fetch_hit(fetch_hit), .fetch_instruction(fetch_instruction),
        .fetch_fault(fetch_fault), .fetch_retry(fetch_retry), .fetch_retry_address(fetch_retry_address),
        .fetch_retry_drop(fetch_retry_drop), .l1i_idle(l1i_idle),
        .data_request(new_data_request), .data_error(new_data_error), .data_store(new_data_store),
        .data_size(new_data_size), .data_unsigned(new_data_unsigned), .data_address(new_data_address),
        .data_store_data(new_data_store_data), .data_advance(new_data_advance), .data_flush(new_data_flush),
        .data_stall(data_stall), .data_load_data(data_load_data), .data_hold(data_hold),
        .data_replay(data_replay), .data_fault(data_fault), .l1d_idle(l1d_idle), .store_empty(store_empty),
        .irq_sync(irq_sync), .hold_fetch(hold_fetch), .sweep_busy_l1d(sweep_busy_l1d), .sweep_busy_l2(sweep_busy_l2),
        .cpu_quiet(new_cpu_quiet), .cpu_sleep(new_cpu_sleep), .cpu_wake(new_cpu_wake),
        .register_clocks(new_register_clocks), .regfile_request(new_regfile_request),
        .regfile_index(new_regfile_index)
    );

    // register clock gates, each core opening its own, enable latched while the clock is low
    reg [31:0] base_gate_open = 0;
    reg [31:0] new_gate_open = 0;
    always @(*) begin
        if (!clock) begin
            base_gate_open = base_regfile_request ? (32'd1 << base_regfile_index) : 32'd0;
            new_gate_open = new_regfile_request ? (32'd1 << new_regfile_index) : 32'd0;
        end
    end
    assign base_register_clocks = base_gate_open[31:1] & {31{clock}};
    assign new_register_clocks = new_gate_open[31:1] & {31{clock}};

    // instruction mix, registers mostly x0 to x3 so that bypasses and load-use stalls are frequent
    function [4:0] pick_register(input integer draw);
        pick_register = (draw % 10 < 7) ? draw[6:5] : draw[9:5];
    endfunction

    function [11:0] pick_csr(input integer draw);
        case (draw % 8)
            0: pick_csr = 12'h300;
            1: pick_csr = 12'h304;
            2: pick_csr = 12'h343;
            3: pick_csr = 12'h340;
            4: pick_csr = 12'h341;
            5: pick_csr = 12'hB00;
            6: pick_csr = 12'hC02;
            default: pick_csr = 12'h342;
        endcase
    endfunction

    function [31:0] pick_instruction(input integer kind);
        integer draw;
        reg [4:0] rd;
        reg [4:0] rs1;
        reg [4:0] rs2;
        reg [2:0] funct3;
        reg [11:0] offset;
        begin
            draw = $urandom;
            rd = pick_register($urandom % 1024);
            rs1 = pick_register($urandom % 1024);
            rs2 = pick_register($urandom % 1024);
            funct3 = draw[2:0];
            offset = {{8{draw[15]}}, draw[14:11]};
            if (kind < 280) begin
                // alu with an immediate
                pick_instruction = {offset, rs1, (funct3 == 3'b001 || funct3 == 3'b101) ? 3'b000 : funct3, rd, 7'b0010011};
            end else if (kind < 420) begin
                // alu with registers
                pick_instruction = {1'b0, draw[16] & (funct3 == 3'b000 || funct3 == 3'b101), 5'd0, rs2, rs1, funct3, rd, 7'b0110011};
            end else if (kind < 470) begin
                // lui and auipc, kept inside the address space
                pick_instruction = {10'd0, draw[21:12], rd, draw[4] ? 7'b0110111 : 7'b0010111};
            end else if (kind < 590) begin
                // short branches
                pick_instruction = {offset[11], offset[9:4], rs2, rs1, (funct3 == 3'b010 || funct3 == 3'b011) ? 3'b000 : funct3,
                    offset[3:0], offset[10], 7'b1100011};
            end else if (kind < 630) begin
                // short jal
                pick_instruction = {draw[20], {6{draw[20]}}, draw[19:16], draw[20], {8{draw[20]}}, rd, 7'b1101111};
            end else if (kind < 660) begin
                // jalr, mostly from x0 to a low address
                pick_instruction = {draw[8:7] == 2'b00 ? offset : {1'b0, draw[19:9]}, draw[8:7] == 2'b00 ? rs1 : 5'd0, 3'b000, rd, 7'b1100111};
            end else if (kind < 780) begin
                // loads
                pick_instruction = {offset, rs1, (funct3 == 3'b011 || funct3[2:1] == 2'b11) ? 3'b010 : funct3, rd, 7'b0000011};
            end else if (kind < 870) begin
                // stores
                pick_instruction = {offset[11:5], rs2, rs1, {1'b0, funct3[1:0] == 2'b11 ? 2'b10 : funct3[1:0]}, offset[4:0], 7'b0100011};
            end else if (kind < 950) begin
                // csr accesses, without mtvec so that traps keep a reachable vector
                pick_instruction = {pick_csr($urandom % 8), rs1, draw[3:2] == 2'b00 ? 3'b001 : {draw[4], draw[3:2]}, rd, 7'b1110011};
            end else if (kind < 960) begin
                // ecall, ebreak, mret, fence and fence.i; wfi is left out because only an
                // enabled interrupt would end it
                pick_instruction = 32'h00000073;
            end else if (kind < 966) begin
                pick_instruction = 32'h00100073;
            end else if (kind < 972) begin
                pick_instruction = 32'h30200073;
            end else if (kind < 975) begin
                pick_instruction = 32'h0000000f;
            end else if (kind < 985) begin
                pick_instruction = 32'h0000100f;
            end else begin
                // anything, mostly illegal
                pick_instruction = $urandom;
            end
        end
    endfunction

    // the l1i's fetch pipeline: a hit, a miss, a parity error or a buffer fault in F3, and a
    // retry one cycle later that drops the queue entry of a parity error
    localparam OUTCOME_HIT = 2'd0;
    localparam OUTCOME_MISS = 2'd1;
    localparam OUTCOME_PARITY = 2'd2;
    localparam OUTCOME_FAULT = 2'd3;
    reg f2_valid = 0;
    reg [21:2] f2_address = 0;
    reg f3_valid = 0;
    reg [21:2] f3_address = 0;
    reg [1:0] f3_outcome = OUTCOME_HIT;
    assign fetch_hit = f3_valid & (f3_outcome == OUTCOME_HIT | f3_outcome == OUTCOME_PARITY);
    assign fetch_fault = f3_valid & f3_outcome == OUTCOME_FAULT;

    function [1:0] pick_outcome(input integer draw);
        if (draw < 84) begin
            pick_outcome = OUTCOME_HIT;
        end else if (draw < 92) begin
            pick_outcome = OUTCOME_MISS;
        end else if (draw < 97) begin
            pick_outcome = OUTCOME_PARITY;
        end else begin
            pick_outcome = OUTCOME_FAULT;
        end
    endfunction

    // the rest of the core's surroundings, with holds that last a few cycles
    integer hold_cycles = 0;
    integer sweep_cycles = 0;
    integer cycle = 0;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            f2_valid <= 1'b0;
            f3_valid <= 1'b0;
            fetch_retry <= 1'b0;
            sweep_cycles = 64;
        end else begin
            f2_valid <= base_fetch_request & fetch_ready & ~base_fetch_flush;
            f2_address <= base_fetch_address;
            f3_valid <= f2_valid & ~base_fetch_flush;
            f3_address <= f2_address;
            f3_outcome <= pick_outcome($urandom % 100);
            fetch_instruction <= pick_instruction($urandom % 1000);
            fetch_retry <= f3_valid & (f3_outcome == OUTCOME_MISS | f3_outcome == OUTCOME_PARITY) & ~base_fetch_flush;
            fetch_retry_drop <= fetch_hit;
            fetch_retry_address <= f3_address;
            fetch_ready <= ($urandom % 100 < 85) & ~(f3_valid & f3_outcome != OUTCOME_HIT);

            if (hold_cycles > 0) begin
                hold_cycles = hold_cycles - 1;
            end else if ($urandom % 100 < 6) begin
                hold_cycles = 1 + $urandom % 6;
            end
            data_hold <= hold_cycles > 0;
            data_stall <= $urandom % 100 < 8;
            data_replay <= hold_cycles == 0 && $urandom % 1000 < 8;
            data_fault <= hold_cycles == 0 && $urandom % 1000 < 4;
            data_load_data <= ($urandom % 8 == 0) ? $urandom : $urandom % 32'h0000_4000;
            store_empty <= $urandom % 100 < 70;
            l1d_idle <= $urandom % 100 < 80;
            l1i_idle <= $urandom % 100 < 80;
            hold_fetch <= $urandom % 100 < 3;
            if ($urandom % 300 == 0) begin
                irq_sync <= ~irq_sync;
            end
            if (sweep_cycles > 0) begin
                sweep_cycles = sweep_cycles - 1;
            end
            sweep_busy_l1d <= sweep_cycles > 32;
            sweep_busy_l2 <= sweep_cycles > 0;
        end
    end

    // every output of both cores compared once the cycle has settled
    integer failures = 0;
    integer compared = 0;
    task check(input [255:0] name, input [31:0] base_value, input [31:0] new_value);
        if (base_value !== new_value) begin
            failures = failures + 1;
            if (failures <= 10) begin
                $display("FAIL cycle %0d %0s: %h in the reference, %h in the core under test", cycle, name, base_value, new_value);
            end
        end
    endtask

    always @(negedge clock) begin
        cycle = cycle + 1;
        if (reset_n) begin
            compared = compared + 1;
            check("fetch_request", base_fetch_request, new_fetch_request);
            check("fetch_address", base_fetch_address, new_fetch_address);
            check("fetch_flush", base_fetch_flush, new_fetch_flush);
            check("data_request", base_data_request, new_data_request);
            check("data_error", base_data_error, new_data_error);
            check("data_store", base_data_store, new_data_store);
            check("data_size", base_data_size, new_data_size);
            check("data_unsigned", base_data_unsigned, new_data_unsigned);
            check("data_address", base_data_address, new_data_address);
            check("data_store_data", base_data_store_data, new_data_store_data);
            check("data_advance", base_data_advance, new_data_advance);
            check("data_flush", base_data_flush, new_data_flush);
            check("cpu_quiet", base_cpu_quiet, new_cpu_quiet);
            check("cpu_sleep", base_cpu_sleep, new_cpu_sleep);
            check("cpu_wake", base_cpu_wake, new_cpu_wake);
            check("regfile_request", base_regfile_request, new_regfile_request);
            check("regfile_index", base_regfile_index, new_regfile_index);
        end
    end

    // what the run went through, each of which must be seen for the result to count
    integer issued = 0;
    integer queue_full = 0;
    integer issued_with_push = 0;
    integer dropped = 0;
    integer flushed_with_push = 0;
    integer register_writes = 0;
    integer resets = 0;
    always @(posedge clock) begin
        if (reset_n) begin
            if (base.d_issue) issued = issued + 1;
            if (base.queue_count == 3'd4) queue_full = queue_full + 1;
            if (base.d_issue & base.queue_push) issued_with_push = issued_with_push + 1;
            if (base.fetch_retry & base.fetch_retry_drop & ~base.flush_front) dropped = dropped + 1;
            if (base.flush_front & base.f3_deliver) flushed_with_push = flushed_with_push + 1;
            if (base.regfile_write) register_writes = register_writes + 1;
        end
    end

    // resets at random points, away from the clock edges
    initial begin
        repeat (2) @(posedge clock);
        #3 reset_n = 1;
        while (cycle < CYCLES) begin
            repeat (5000 + $urandom % 40000) @(posedge clock);
            #3 reset_n = 0;
            resets = resets + 1;
            repeat (1 + $urandom % 4) @(posedge clock);
            #3 reset_n = 1;
        end
    end

    initial begin
        wait (cycle == CYCLES);
        $display("cycles %0d compared %0d resets %0d", cycle, compared, resets);
        $display("issued %0d queue_full %0d issued_with_push %0d dropped %0d flushed_with_push %0d register_writes %0d",
            issued, queue_full, issued_with_push, dropped, flushed_with_push, register_writes);
        if (issued < 50000 || queue_full < 5000 || issued_with_push < 20000 || dropped < 2000 ||
            flushed_with_push < 5000 || register_writes < 10000 || resets < 5) begin
            $display("RESULT too little activity, %0d failures", failures);
        end else begin
            $display("RESULT %0d failures", failures);
        end
        $finish;
    end

endmodule
