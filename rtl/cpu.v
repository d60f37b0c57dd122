module cpu (
    input clock,
    input reset_n,

    output fetch_request,
    output [21:2] fetch_address,
    input fetch_ready,
    output fetch_flush,
    output fetch_flush_front,
    output fetch_settled,
    input fetch_hit,
    input [31:0] fetch_instruction,
    input fetch_fault,
    input fetch_retry,
    input [21:2] fetch_retry_address,
    input fetch_retry_drop,
    input l1i_idle,

    output data_request,
    output data_error,
    output data_store,
    output [1:0] data_size,
    output data_unsigned,
    output [21:0] data_address,
    output [31:0] data_store_data,
    output data_advance,
    output data_flush,
    input data_stall,
    input [31:0] data_load_data,
    input data_hold,
    input data_replay,
    input data_fault,
    input l1d_idle,
    input store_empty,

    input irq_sync,
    input hold_fetch,
    input sweep_busy_l1d,
    input sweep_busy_l2,
    output cpu_quiet,
    output reg cpu_sleep,
    output cpu_wake,

    input [31:1] register_clocks,
    output regfile_request,
    output [4:0] regfile_index
);

    localparam CAUSE_FETCH_MISALIGNED = 4'd0;
    localparam CAUSE_FETCH_FAULT = 4'd1;
    localparam CAUSE_ILLEGAL = 4'd2;
    localparam CAUSE_BREAKPOINT = 4'd3;
    localparam CAUSE_LOAD_MISALIGNED = 4'd4;
    localparam CAUSE_LOAD_FAULT = 4'd5;
    localparam CAUSE_STORE_MISALIGNED = 4'd6;
    localparam CAUSE_STORE_FAULT = 4'd7;
    localparam CAUSE_ECALL = 4'd11;
    localparam CAUSE_EXTERNAL = 4'd11;

    // fetch stages
    reg [31:2] f1_pc;
    reg f1_active;
    reg f2_valid;
    reg f2_fault;
    reg f3_valid;
    reg f3_fault;

    // instruction queue, the head is the decode stage
    reg [31:0] queue_instruction [0:3];
    reg [3:0] queue_fault;
    reg [1:0] queue_head;
    reg [1:0] queue_tail;
    reg [2:0] queue_count;
    reg [31:0] head_instruction;
    reg head_fault;
    reg [31:2] d_pc;

    // execute stage
    reg x_valid;
    reg [31:2] x_pc;
    reg [4:0] x_rs1;
    reg [4:0] x_rs2;
    reg [4:0] x_rd;
    reg [31:0] x_rs1_value;
    reg [31:0] x_rs2_value;
    reg [31:0] x_immediate;
    reg x_uses_rs1;
    reg x_uses_rs2;
    reg x_writes_rd;
    reg x_operand_a_pc;
    reg x_operand_a_zero;
    reg x_operand_b_immediate;
    reg [3:0] x_alu_function;
    reg [2:0] x_funct3;
    reg x_branch;
    reg x_jal;
    reg x_jalr;
    reg x_load;
    reg x_store;
    reg x_csr;
    reg x_csr_writes;
    reg [11:0] x_csr_address;
    reg x_mret;
    reg x_wfi;
    reg x_fence_i;
    reg x_trap;
    reg [3:0] x_cause;
    reg [31:0] x_trap_value;
    reg x_interrupt;
    reg [4:0] x_result_select;
    reg [3:0] x_select_rs1;
    reg [3:0] x_select_rs2;

    // memory stages and write back
    reg m1_valid;
    reg [31:2] m1_pc;
    reg [4:0] m1_rd;
    reg m1_writes_rd;
    reg m1_load;
    reg m1_memory;
    reg [31:0] m1_result;
    reg m1_trap;
    reg [3:0] m1_cause;
    reg m1_interrupt;
    reg m1_mret;
    reg m1_wfi;
    reg m1_fence_i;
    reg m1_csr_write;

    reg m2_valid;
    reg [31:2] m2_pc;
    reg [4:0] m2_rd;
    reg m2_writes_rd;
    reg m2_load;
    reg m2_memory;
    reg [31:0] m2_result;
    reg m2_trap;
    reg [3:0] m2_cause;
    reg m2_interrupt;
    reg m2_mret;
    reg m2_wfi;
    reg m2_fence_i;
    reg m2_csr_write;

    reg w_valid;
    reg [31:2] w_pc;
    reg [4:0] w_rd;
    reg w_writes_rd;
    reg w_memory;
    reg [31:0] w_result;
    reg [21:0] w_address;
    reg w_trap;
    reg [3:0] w_cause;
    reg w_interrupt;
    reg w_mret;
    reg w_wfi;
    reg w_fence_i;
    reg w_csr_write;

    reg [11:0] csr_write_address;
    reg [31:0] csr_write_data;
    reg wfi_wait;

    // decode outputs
    wire [31:0] d_immediate;
    wire d_uses_rs1;
    wire d_uses_rs2;
    wire d_writes_rd;
    wire d_operand_a_pc;
    wire d_operand_a_zero;
    wire d_operand_b_immediate;
    wire [3:0] d_alu_function;
    wire d_branch;
    wire d_jal;
    wire d_jalr;
    wire d_load;
    wire d_store;
    wire d_csr;
    wire d_csr_writes;
    wire d_ecall;
    wire d_ebreak;
    wire d_mret;
    wire d_wfi;
    wire d_fence_i;
    wire d_illegal;

    wire [31:0] csr_read_data;
    wire [31:2] trap_vector;
    wire [31:2] return_address;
    wire interrupt_enable;
    wire external_enable;

    // write back and flush control
    wire interrupt_pending = irq_sync & external_enable & interrupt_enable;
    wire wake = irq_sync & external_enable;
    wire w_hold = data_hold | (w_valid & w_fence_i & ~store_empty);
    wire back_go = ~w_hold;
    wire w_take_interrupt = w_interrupt & interrupt_pending;
    wire w_drop_interrupt = w_interrupt & ~interrupt_pending;
    wire w_exception = w_trap | data_fault;
    wire w_trap_taken = w_valid & back_go & (w_exception | w_take_interrupt);
    wire w_replay = data_replay | w_drop_interrupt;
    wire w_flush = w_valid & back_go & (w_exception | w_take_interrupt | w_replay | w_mret | w_wfi | w_fence_i);
    wire w_commit = w_valid & back_go & ~w_exception & ~w_take_interrupt & ~w_replay;
    wire [31:2] w_next_pc;
    wire w_carry_unused;
    cpu_adder #(.WIDTH(30)) u_write_back_next (
        .operand_a(w_pc),
        .operand_b(30'd0),
        .carry_in(1'b1),
        .sum(w_next_pc),
        .carry_out(w_carry_unused)
    );
    reg [31:2] w_target;
    always @(*) begin
        if (w_exception | w_take_interrupt) begin
            w_target = trap_vector;
        end else if (w_replay) begin
            w_target = w_pc;
        end else if (w_mret) begin
            w_target = return_address;
        end else begin
            w_target = w_next_pc;
        end
    end
    wire [3:0] w_trap_code = w_take_interrupt ? CAUSE_EXTERNAL : (data_fault ? CAUSE_LOAD_FAULT : w_cause);
    wire [31:0] w_trap_value = w_take_interrupt ? 32'd0 : (data_fault ? {10'd0, w_address} : w_result);
    wire regfile_write = w_commit & w_writes_rd;

    // execute stage hazards, from bypass selects registered a cycle ahead
    wire x_memory = x_load | x_store;
    wire load_use = (x_uses_rs1 & ((x_select_rs1[0] & m1_load) | (x_select_rs1[1] & m2_load))) |
        (x_uses_rs2 & ((x_select_rs2[0] & m1_load) | (x_select_rs2[1] & m2_load)));
    wire x_stall = load_use | (x_memory & (data_stall | hold_fetch));
    wire x_go = x_valid & ~x_stall & back_go;

    // operand bypass, an AND-OR of one-hot selects of m1, m2, write back and the register read
    wire [31:0] operand_rs1 = ({32{x_select_rs1[0]}} & m1_result) | ({32{x_select_rs1[1]}} & m2_result) |
        ({32{x_select_rs1[2]}} & w_result) | ({32{x_select_rs1[3]}} & x_rs1_value);
    wire [31:0] operand_rs2 = ({32{x_select_rs2[0]}} & m1_result) | ({32{x_select_rs2[1]}} & m2_result) |
        ({32{x_select_rs2[2]}} & w_result) | ({32{x_select_rs2[3]}} & x_rs2_value);

    // alu
    wire [31:0] x_pc_value = {x_pc, 2'b00};
    wire [31:0] alu_a = x_operand_a_zero ? 32'd0 : (x_operand_a_pc ? x_pc_value : operand_rs1);
    wire [31:0] alu_b = x_operand_b_immediate ? x_immediate : operand_rs2;
    wire [31:0] alu_result;
    wire alu_less_signed_unused;
    wire alu_less_unsigned_unused;
    cpu_alu u_alu (
        .operand_a(alu_a),
        .operand_b(alu_b),
        .function_select(x_alu_function),
        .result(alu_result),
        .less_signed(alu_less_signed_unused),
        .less_unsigned(alu_less_unsigned_unused)
    );

    // branch resolve with its own comparator, so no operand mux stands in front of it
    wire [31:0] compare_sum_unused;
    wire compare_carry;
    cpu_adder #(.WIDTH(32)) u_compare (
        .operand_a(operand_rs1),
        .operand_b(~operand_rs2),
        .carry_in(1'b1),
        .sum(compare_sum_unused),
        .carry_out(compare_carry)
    );
    wire operands_equal = operand_rs1 == operand_rs2;
    wire less_unsigned = ~compare_carry;
    wire less_signed = less_unsigned ^ operand_rs1[31] ^ operand_rs2[31];
    reg branch_condition;
    always @(*) begin
        case (x_funct3)
            3'b000: branch_condition = operands_equal;
            3'b001: branch_condition = ~operands_equal;
            3'b100: branch_condition = less_signed;
            3'b101: branch_condition = ~less_signed;
            3'b110: branch_condition = less_unsigned;
            default: branch_condition = ~less_unsigned;
        endcase
    end
    wire [31:0] address_sum;
    wire [31:0] branch_target;
    wire [31:2] x_next_pc;
    wire address_carry_unused;
    wire target_carry_unused;
    wire next_carry_unused;
    cpu_adder #(.WIDTH(32)) u_address_adder (
        .operand_a(operand_rs1),
        .operand_b(x_immediate),
        .carry_in(1'b0),
        .sum(address_sum),
        .carry_out(address_carry_unused)
    );
    cpu_adder #(.WIDTH(32)) u_target_adder (
        .operand_a(x_pc_value),
        .operand_b(x_immediate),
        .carry_in(1'b0),
        .sum(branch_target),
        .carry_out(target_carry_unused)
    );
    cpu_adder #(.WIDTH(30)) u_link_adder (
        .operand_a(x_pc),
        .operand_b(30'd0),
        .carry_in(1'b1),
        .sum(x_next_pc),
        .carry_out(next_carry_unused)
    );
    wire [31:0] jump_target = x_jalr ? {address_sum[31:1], 1'b0} : branch_target;
    wire x_taken = x_jal | x_jalr | (x_branch & branch_condition);
    wire target_misaligned = x_taken & jump_target[1];
    wire x_redirect = x_go & x_taken & ~target_misaligned & ~w_flush;

    // memory address checks
    wire address_misaligned = (x_funct3[1:0] == 2'b01 & address_sum[0]) | (x_funct3[1:0] == 2'b10 & address_sum[1:0] != 2'b00);
    wire address_out_of_range = address_sum[31:22] != 10'd0;
    wire memory_exception = x_memory & (address_misaligned | address_out_of_range);
    reg [3:0] memory_cause;
    always @(*) begin
        if (x_load) begin
            memory_cause = address_misaligned ? CAUSE_LOAD_MISALIGNED : CAUSE_LOAD_FAULT;
        end else begin
            memory_cause = address_misaligned ? CAUSE_STORE_MISALIGNED : CAUSE_STORE_FAULT;
        end
    end

    assign data_request = x_go & x_memory;
    assign data_error = address_misaligned | address_out_of_range;
    assign data_store = x_store;
    assign data_size = x_funct3[1:0];
    assign data_unsigned = x_funct3[2];
    assign data_address = address_sum[21:0];
    assign data_store_data = operand_rs2;
    assign data_advance = back_go;
    assign data_flush = w_flush;

    // csr update value
    wire [31:0] csr_source = x_funct3[2] ? x_immediate : operand_rs1;
    reg [31:0] csr_new_value;
    always @(*) begin
        case (x_funct3[1:0])
            2'b01: csr_new_value = csr_source;
            2'b10: csr_new_value = csr_read_data | csr_source;
            default: csr_new_value = csr_read_data & ~csr_source;
        endcase
    end

    // execute result
    // the misaligned target is selected by the target bit alone, without waiting for the
    // branch decision, because a branch not taken writes no result
    wire x_control = x_branch | x_jal | x_jalr;
    wire target_odd = x_control & jump_target[1];
    wire x_exception = x_trap | target_misaligned | memory_exception;
    reg [3:0] x_exception_cause;
    reg [31:0] x_result;
    always @(*) begin
        x_exception_cause = x_cause;
        if (x_trap) begin
            x_exception_cause = x_cause;
        end else if (target_odd) begin
            x_exception_cause = CAUSE_FETCH_MISALIGNED;
        end else if (memory_exception) begin
            x_exception_cause = memory_cause;
        end
    end
    // one-hot result selects decoded at D: trap value, address, link, csr, alu
    always @(*) begin
        if (target_odd) begin
            x_result = jump_target;
        end else begin
            x_result = ({32{x_result_select[0]}} & x_trap_value) |
                ({32{x_result_select[1]}} & address_sum) |
                ({32{x_result_select[2]}} & {x_next_pc, 2'b00}) |
                ({32{x_result_select[3]}} & csr_read_data) |
                ({32{x_result_select[4]}} & alu_result);
        end
    end

    // fetch issue
    // a fetch retry restarts at the failed fetch and keeps the older queue entries
    wire flush_front = w_flush | x_redirect;
    wire redirect = flush_front | fetch_retry;
    wire [2:0] fetches_outstanding = {2'b00, f2_valid} + {2'b00, f3_valid} + queue_count;
    wire fetch_credit = fetches_outstanding != 3'd4;
    wire f1_out_of_range = f1_pc[31:22] != 10'd0;
    wire [31:2] f1_next_pc;
    wire f1_carry_unused;
    cpu_adder #(.WIDTH(30)) u_fetch_next (
        .operand_a(f1_pc),
        .operand_b(30'd0),
        .carry_in(1'b1),
        .sum(f1_next_pc),
        .carry_out(f1_carry_unused)
    );
    wire f1_go = f1_active & ~wfi_wait & ~hold_fetch & ~sweep_busy_l1d & ~sweep_busy_l2 & fetch_credit;
    wire f1_issue = f1_go & (f1_out_of_range | fetch_ready);
    reg [31:2] f1_pc_early;
    always @(*) begin
        if (w_flush) begin
            f1_pc_early = w_target;
        end else if (fetch_retry) begin
            f1_pc_early = {10'd0, fetch_retry_address};
        end else if (f1_issue) begin
            f1_pc_early = f1_next_pc;
        end else begin
            f1_pc_early = f1_pc;
        end
    end
    assign fetch_request = f1_go & ~f1_out_of_range;
    assign fetch_address = f1_pc[21:2];
    assign fetch_flush = redirect;
    assign fetch_flush_front = flush_front;
    // no older instruction is left that a branch or jump could turn away from the fetch
    assign fetch_settled = queue_count == 3'd0 & ~(x_valid & x_control);

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            f1_pc <= 30'd0;
            f1_active <= 1'b1;
            f2_valid <= 1'b0;
            f2_fault <= 1'b0;
            f3_valid <= 1'b0;
            f3_fault <= 1'b0;
        end else begin
            // the late branch redirect is the last mux in front of the register
            f1_pc <= x_redirect ? jump_target[31:2] : f1_pc_early;
            if (redirect) begin
                f1_active <= 1'b1;
            end else if (f1_issue & f1_out_of_range) begin
                f1_active <= 1'b0;
            end
            f2_valid <= f1_issue & ~redirect;
            f2_fault <= f1_out_of_range;
            f3_valid <= f2_valid & ~redirect;
            f3_fault <= f2_fault;
        end
    end

    // queue
    wire f3_deliver = f3_valid & (f3_fault | fetch_hit | fetch_fault);
    wire queue_push = f3_deliver & ~redirect;
    wire d_valid = queue_count != 3'd0 & ~fetch_retry;
    wire [31:0] d_instruction = head_instruction;
    wire d_fetch_fault = head_fault;
    wire [31:0] f3_instruction = f3_fault ? 32'd0 : fetch_instruction;
    wire f3_entry_fault = f3_fault | fetch_fault;
    wire x_free = ~x_valid | x_go;
    wire d_serialize = d_csr & (x_valid | m1_valid | m2_valid | w_valid);
    wire d_issue = d_valid & x_free & ~d_serialize;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
            queue_fault <= 4'd0;
            queue_instruction[0] <= 32'd0;
            queue_instruction[1] <= 32'd0;
            queue_instruction[2] <= 32'd0;
            queue_instruction[3] <= 32'd0;
        end else begin
            // Entry data is written on every fetch in F3, without the late hit and redirect
            // terms, and only the pointers wait for them. The tail entry is free whenever F3
            // holds a fetch, because fetches issue only while the queue has room for them.
            if (f3_valid) begin
                queue_instruction[queue_tail] <= f3_instruction;
                queue_fault[queue_tail] <= f3_entry_fault;
            end
            if (flush_front) begin
                queue_head <= 2'd0;
                queue_tail <= 2'd0;
                queue_count <= 3'd0;
            end else if (fetch_retry) begin
                // a parity retry removes its own entry, which is the youngest, and decode waits this cycle
                if (fetch_retry_drop) begin
                    queue_tail <= queue_tail - 2'd1;
                    queue_count <= queue_count - 3'd1;
                end
            end else begin
                if (queue_push) begin
                    queue_tail <= queue_tail + 2'd1;
                end
                if (d_issue) begin
                    queue_head <= queue_head + 2'd1;
                end
                queue_count <= queue_count + {2'b00, queue_push} - {2'b00, d_issue};
            end
        end
    end

    // Decode reads the head entry from its own registers, loaded with what the entry that heads
    // the queue in the next cycle will hold, so the head pointer's select is off the decode path.
    // A flush leaves them stale for a cycle, which decode never sees because the queue is empty.
    wire [1:0] queue_second = queue_head + 2'd1;
    wire fetch_to_head = f3_valid & queue_tail == queue_head;
    wire fetch_to_second = f3_valid & queue_tail == queue_second;
    wire [31:0] stay_instruction = fetch_to_head ? f3_instruction : head_instruction;
    wire stay_fault = fetch_to_head ? f3_entry_fault : head_fault;
    wire [31:0] second_instruction = fetch_to_second ? f3_instruction : queue_instruction[queue_second];
    wire second_fault = fetch_to_second ? f3_entry_fault : queue_fault[queue_second];
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            head_instruction <= 32'd0;
            head_fault <= 1'b0;
        end else begin
            head_instruction <= d_issue ? second_instruction : stay_instruction;
            head_fault <= d_issue ? second_fault : stay_fault;
        end
    end

    wire [31:2] d_next_pc;
    wire d_carry_unused;
    cpu_adder #(.WIDTH(30)) u_decode_next (
        .operand_a(d_pc),
        .operand_b(30'd0),
        .carry_in(1'b1),
        .sum(d_next_pc),
        .carry_out(d_carry_unused)
    );

    // the decode pc takes a redirect target from f1 one cycle later, which is safe because
    // the queue stays empty for at least two cycles after any redirect
    reg redirected;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            redirected <= 1'b0;
            d_pc <= 30'd0;
        end else begin
            redirected <= flush_front;
            if (redirected) begin
                d_pc <= f1_pc;
            end else if (d_issue) begin
                d_pc <= d_next_pc;
            end
        end
    end

    // decode
    cpu_decode u_decode (
        .instruction(d_instruction),
        .immediate(d_immediate),
        .uses_rs1(d_uses_rs1),
        .uses_rs2(d_uses_rs2),
        .writes_rd(d_writes_rd),
        .operand_a_pc(d_operand_a_pc),
        .operand_a_zero(d_operand_a_zero),
        .operand_b_immediate(d_operand_b_immediate),
        .alu_function(d_alu_function),
        .is_branch(d_branch),
        .is_jal(d_jal),
        .is_jalr(d_jalr),
        .is_load(d_load),
        .is_store(d_store),
        .is_csr(d_csr),
        .csr_writes(d_csr_writes),
        .is_ecall(d_ecall),
        .is_ebreak(d_ebreak),
        .is_mret(d_mret),
        .is_wfi(d_wfi),
        .is_fence_i(d_fence_i),
        .illegal(d_illegal)
    );

    // register read with write-through from write back
    wire [4:0] d_rs1 = d_instruction[19:15];
    wire [4:0] d_rs2 = d_instruction[24:20];
    wire [4:0] d_rd = d_instruction[11:7];
    wire [31:0] regfile_a;
    wire [31:0] regfile_b;
    // the register clock gates open for the register that the writeback stage names
    assign regfile_request = w_valid & w_writes_rd;
    assign regfile_index = w_rd;

    cpu_regfile u_regfile (
        .register_clocks(register_clocks),
        .reset_n(reset_n),
        .read_index_a(d_rs1),
        .read_index_b(d_rs2),
        .read_data_a(regfile_a),
        .read_data_b(regfile_b),
        .write_enable(regfile_write),
        .write_index(w_rd),
        .write_data(w_result)
    );
    wire [31:0] d_rs1_value = (w_valid & w_writes_rd & w_rd == d_rs1) ? w_result : regfile_a;
    wire [31:0] d_rs2_value = (w_valid & w_writes_rd & w_rd == d_rs2) ? w_result : regfile_b;

    // decode traps, an interrupt replaces the instruction
    wire d_interrupt = interrupt_pending;
    wire d_trap = ~d_interrupt & (d_fetch_fault | d_illegal | d_ecall | d_ebreak);
    reg [3:0] d_cause;
    reg [31:0] d_trap_value;
    always @(*) begin
        if (d_fetch_fault) begin
            d_cause = CAUSE_FETCH_FAULT;
            d_trap_value = {d_pc, 2'b00};
        end else if (d_illegal) begin
            d_cause = CAUSE_ILLEGAL;
            d_trap_value = d_instruction;
        end else if (d_ebreak) begin
            d_cause = CAUSE_BREAKPOINT;
            d_trap_value = {d_pc, 2'b00};
        end else begin
            d_cause = CAUSE_ECALL;
            d_trap_value = 32'd0;
        end
    end
    wire d_execute = ~d_interrupt & ~d_trap;
    wire d_select_address = d_execute & (d_load | d_store);
    wire d_select_link = d_execute & (d_jal | d_jalr);
    wire d_select_csr = d_execute & d_csr;
    wire d_select_alu = ~d_trap & ~d_select_address & ~d_select_link & ~d_select_csr;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            x_valid <= 1'b0;
            x_pc <= 30'd0;
            x_rs1 <= 5'd0;
            x_rs2 <= 5'd0;
            x_rd <= 5'd0;
            x_rs1_value <= 32'd0;
            x_rs2_value <= 32'd0;
            x_immediate <= 32'd0;
            x_uses_rs1 <= 1'b0;
            x_uses_rs2 <= 1'b0;
            x_writes_rd <= 1'b0;
            x_operand_a_pc <= 1'b0;
            x_operand_a_zero <= 1'b0;
            x_operand_b_immediate <= 1'b0;
            x_alu_function <= 4'd0;
            x_funct3 <= 3'd0;
            x_branch <= 1'b0;
            x_jal <= 1'b0;
            x_jalr <= 1'b0;
            x_load <= 1'b0;
            x_store <= 1'b0;
            x_csr <= 1'b0;
            x_csr_writes <= 1'b0;
            x_csr_address <= 12'd0;
            x_mret <= 1'b0;
            x_wfi <= 1'b0;
            x_fence_i <= 1'b0;
            x_trap <= 1'b0;
            x_cause <= 4'd0;
            x_trap_value <= 32'd0;
            x_interrupt <= 1'b0;
            x_result_select <= 5'd0;
        end else begin
            if (w_flush | x_redirect) begin
                x_valid <= 1'b0;
            end else if (d_issue) begin
                x_valid <= 1'b1;
            end else if (x_go) begin
                x_valid <= 1'b0;
            end

            if (d_issue) begin
                x_pc <= d_pc;
                x_rs1 <= d_rs1;
                x_rs2 <= d_rs2;
                x_rd <= d_rd;
                x_rs1_value <= d_rs1_value;
                x_rs2_value <= d_rs2_value;
                x_immediate <= d_immediate;
                x_uses_rs1 <= d_execute & d_uses_rs1;
                x_uses_rs2 <= d_execute & d_uses_rs2;
                x_writes_rd <= d_execute & d_writes_rd;
                x_operand_a_pc <= d_operand_a_pc;
                x_operand_a_zero <= d_operand_a_zero;
                x_operand_b_immediate <= d_operand_b_immediate;
                x_alu_function <= d_alu_function;
                x_funct3 <= d_instruction[14:12];
                x_branch <= d_execute & d_branch;
                x_jal <= d_execute & d_jal;
                x_jalr <= d_execute & d_jalr;
                x_load <= d_execute & d_load;
                x_store <= d_execute & d_store;
                x_csr <= d_execute & d_csr;
                x_csr_writes <= d_execute & d_csr_writes;
                x_csr_address <= d_instruction[31:20];
                x_mret <= d_execute & d_mret;
                x_wfi <= d_execute & d_wfi;
                x_fence_i <= d_execute & d_fence_i;
                x_trap <= d_trap;
                x_cause <= d_cause;
                x_trap_value <= d_trap_value;
                x_interrupt <= d_interrupt;
                x_result_select <= {d_select_alu, d_select_csr, d_select_link, d_select_address, d_trap};
            end else if (x_valid & ~x_go) begin
                // keep operands current while the producer drains
                x_rs1_value <= operand_rs1;
                x_rs2_value <= operand_rs2;
            end
        end
    end

    // bypass selects for the instruction that holds X in the next cycle
    // a producer that traps is still selected, because its trap flushes every younger instruction
    wire next_m1_writes = back_go ? (x_go & x_writes_rd) : (m1_valid & m1_writes_rd);
    wire [4:0] next_m1_rd = back_go ? x_rd : m1_rd;
    wire next_m2_writes = back_go ? (m1_valid & m1_writes_rd) : (m2_valid & m2_writes_rd);
    wire [4:0] next_m2_rd = back_go ? m1_rd : m2_rd;
    wire next_w_writes = back_go ? (m2_valid & m2_writes_rd) : (w_valid & w_writes_rd);
    wire [4:0] next_w_rd = back_go ? m2_rd : w_rd;
    wire [4:0] next_rs1 = d_issue ? d_rs1 : x_rs1;
    wire [4:0] next_rs2 = d_issue ? d_rs2 : x_rs2;
    wire next_m1_rs1 = next_m1_writes & next_m1_rd == next_rs1;
    wire next_m2_rs1 = next_m2_writes & next_m2_rd == next_rs1;
    wire next_w_rs1 = next_w_writes & next_w_rd == next_rs1;
    wire next_m1_rs2 = next_m1_writes & next_m1_rd == next_rs2;
    wire next_m2_rs2 = next_m2_writes & next_m2_rd == next_rs2;
    wire next_w_rs2 = next_w_writes & next_w_rd == next_rs2;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            x_select_rs1 <= 4'b1000;
            x_select_rs2 <= 4'b1000;
        end else begin
            x_select_rs1 <= {~next_w_rs1 & ~next_m2_rs1 & ~next_m1_rs1, next_w_rs1 & ~next_m2_rs1 & ~next_m1_rs1, next_m2_rs1 & ~next_m1_rs1, next_m1_rs1};
            x_select_rs2 <= {~next_w_rs2 & ~next_m2_rs2 & ~next_m1_rs2, next_w_rs2 & ~next_m2_rs2 & ~next_m1_rs2, next_m2_rs2 & ~next_m1_rs2, next_m1_rs2};
        end
    end

    // memory stages
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            m1_valid <= 1'b0;
            m1_pc <= 30'd0;
            m1_rd <= 5'd0;
            m1_writes_rd <= 1'b0;
            m1_load <= 1'b0;
            m1_memory <= 1'b0;
            m1_result <= 32'd0;
            m1_trap <= 1'b0;
            m1_cause <= 4'd0;
            m1_interrupt <= 1'b0;
            m1_mret <= 1'b0;
            m1_wfi <= 1'b0;
            m1_fence_i <= 1'b0;
            m1_csr_write <= 1'b0;
            m2_valid <= 1'b0;
            m2_pc <= 30'd0;
            m2_rd <= 5'd0;
            m2_writes_rd <= 1'b0;
            m2_load <= 1'b0;
            m2_memory <= 1'b0;
            m2_result <= 32'd0;
            m2_trap <= 1'b0;
            m2_cause <= 4'd0;
            m2_interrupt <= 1'b0;
            m2_mret <= 1'b0;
            m2_wfi <= 1'b0;
            m2_fence_i <= 1'b0;
            m2_csr_write <= 1'b0;
            w_valid <= 1'b0;
            w_pc <= 30'd0;
            w_rd <= 5'd0;
            w_writes_rd <= 1'b0;
            w_memory <= 1'b0;
            w_result <= 32'd0;
            w_address <= 22'd0;
            w_trap <= 1'b0;
            w_cause <= 4'd0;
            w_interrupt <= 1'b0;
            w_mret <= 1'b0;
            w_wfi <= 1'b0;
            w_fence_i <= 1'b0;
            w_csr_write <= 1'b0;
        end else if (back_go) begin
            m1_valid <= x_go & ~w_flush;
            m1_pc <= x_pc;
            m1_rd <= x_rd;
            m1_writes_rd <= x_writes_rd & ~x_exception;
            m1_load <= x_load & ~x_exception;
            m1_memory <= x_memory & ~x_exception;
            m1_result <= x_result;
            m1_trap <= x_exception;
            m1_cause <= x_exception_cause;
            m1_interrupt <= x_interrupt;
            m1_mret <= x_mret;
            m1_wfi <= x_wfi;
            m1_fence_i <= x_fence_i;
            m1_csr_write <= x_csr_writes;

            m2_valid <= m1_valid & ~w_flush;
            m2_pc <= m1_pc;
            m2_rd <= m1_rd;
            m2_writes_rd <= m1_writes_rd;
            m2_load <= m1_load;
            m2_memory <= m1_memory;
            m2_result <= m1_result;
            m2_trap <= m1_trap;
            m2_cause <= m1_cause;
            m2_interrupt <= m1_interrupt;
            m2_mret <= m1_mret;
            m2_wfi <= m1_wfi;
            m2_fence_i <= m1_fence_i;
            m2_csr_write <= m1_csr_write;

            w_valid <= m2_valid & ~w_flush;
            w_pc <= m2_pc;
            w_rd <= m2_rd;
            w_writes_rd <= m2_writes_rd;
            w_memory <= m2_memory;
            w_result <= m2_load ? data_load_data : m2_result;
            w_address <= m2_result[21:0];
            w_trap <= m2_trap;
            w_cause <= m2_cause;
            w_interrupt <= m2_interrupt;
            w_mret <= m2_mret;
            w_wfi <= m2_wfi;
            w_fence_i <= m2_fence_i;
            w_csr_write <= m2_csr_write;
        end
    end

    // pending csr write, one csr instruction in flight at a time
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            csr_write_address <= 12'd0;
            csr_write_data <= 32'd0;
        end else if (x_go & x_csr) begin
            csr_write_address <= x_csr_address;
            csr_write_data <= csr_new_value;
        end
    end

    cpu_csr u_csr (
        .clock(clock),
        .reset_n(reset_n),
        .read_address(x_csr_address),
        .read_data(csr_read_data),
        .write_enable(w_commit & w_csr_write),
        .write_address(csr_write_address),
        .write_data(csr_write_data),
        .trap_enter(w_trap_taken),
        .trap_pc(w_pc),
        .trap_interrupt(w_take_interrupt),
        .trap_code(w_trap_code),
        .trap_value(w_trap_value),
        .trap_return(w_commit & w_mret),
        .retire(w_commit),
        .external_interrupt(irq_sync),
        .trap_vector(trap_vector),
        .return_address(return_address),
        .interrupt_enable(interrupt_enable),
        .external_enable(external_enable)
    );

    // wait for interrupt and sleep
    wire pipeline_empty = ~x_valid & ~m1_valid & ~m2_valid & ~w_valid & ~f2_valid & ~f3_valid;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            wfi_wait <= 1'b0;
            cpu_sleep <= 1'b0;
        end else begin
            if (w_commit & w_wfi) begin
                wfi_wait <= ~wake;
            end else if (wake) begin
                wfi_wait <= 1'b0;
            end
            cpu_sleep <= wfi_wait & ~wake & pipeline_empty & l1i_idle & l1d_idle & store_empty;
        end
    end
    assign cpu_wake = wake;

    assign cpu_quiet = ~f2_valid & ~f3_valid & ~(m1_valid & m1_memory) & ~(m2_valid & m2_memory) & ~(w_valid & w_memory) & l1i_idle & l1d_idle & store_empty;

endmodule
