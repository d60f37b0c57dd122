module order_unit (
    input clock,
    input reset_n,

    input l1i_request_valid,
    input [21:2] l1i_request_address,
    input l1i_request_uncached,
    output l1i_request_ready,
    output reg l1i_fill_valid,
    output reg [1:0] l1i_fill_index,
    output reg [31:0] l1i_fill_data,
    output reg l1i_fill_error,
    output reg l1i_fill_last,
    output reg l1i_fill_uncached,

    input l1d_request_valid,
    input [21:2] l1d_request_address,
    input l1d_request_uncached,
    output l1d_request_ready,
    output reg l1d_fill_valid,
    output reg [1:0] l1d_fill_index,
    output reg [31:0] l1d_fill_data,
    output reg l1d_fill_error,
    output reg l1d_fill_last,
    output reg l1d_fill_uncached,

    input store_valid,
    input [21:2] store_address,
    input [31:0] store_data,
    input [3:0] store_mask,
    input store_full,
    output store_ready,

    output snoop_valid,
    output [21:2] snoop_address,
    output [31:0] snoop_data,
    output snoop_poison,
    input snoop_ready,
    input snoop_accept,

    output reg event_l2_parity,
    output reg event_hard_error_l2,
    output reg event_ecc_corrected,
    output reg event_ecc_uncorrectable,
    output reg memory_busy,
    output quiet,

    output queue_valid,
    input queue_ready,
    output [1:0] queue_kind,
    output [19:0] queue_address,
    output [31:0] queue_data,
    input queue_open,
    input queue_empty,

    input return_valid,
    output return_pop,
    input [31:0] return_data,
    input [2:0] return_index,
    input return_corrected,
    input return_uncorrectable,

    output l2_request_valid,
    input l2_request_ready,
    output [2:0] l2_request_op,
    output [19:0] l2_request_address,
    output [1:0] l2_request_way,
    output [63:0] l2_request_data,
    output [7:0] l2_request_mask,
    output l2_request_tag_valid,
    output l2_request_fill,
    input l2_response_valid,
    input [2:0] l2_response_op,
    input l2_response_hit,
    input [1:0] l2_response_way,
    input [3:0] l2_response_tag_error,
    input [1:0] l2_response_victim,
    input [63:0] l2_response_data,
    input [1:0] l2_response_parity_error,
    input [6:0] l2_response_index,
    input l2_idle,
    input l2_sweep_busy
);

    localparam OP_LOOKUP = 3'd0;
    localparam OP_READ = 3'd1;
    localparam OP_WRITE = 3'd2;
    localparam OP_TAG = 3'd3;
    localparam OP_STORE = 3'd4;

    localparam KIND_WRITE = 2'd0;
    localparam KIND_POISON = 2'd1;
    localparam KIND_LINE = 2'd2;
    localparam KIND_WORD = 2'd3;

    // The codes group the states that the store path decodes, so that each
    // group is one compare of a few top bits: 16 to 18 queue a read, 5'b1010x
    // commits a sub-word store, and 5'b110xx holds whole-word stores back.
    // Codes 19, 22, 23 and 28 to 31 are unused and decode to no group.
    localparam S_IDLE = 5'd0;
    localparam S_LOOKUP = 5'd1;
    localparam S_LOOKUP_WAIT = 5'd2;
    localparam S_READ = 5'd3;
    localparam S_READ_WAIT = 5'd4;
    localparam S_FILL_WAIT = 5'd5;
    localparam S_FILL_FAIL = 5'd6;
    localparam S_FORWARD = 5'd7;
    localparam S_FORWARD_ONE = 5'd8;
    localparam S_UNCACHED_WAIT = 5'd9;
    localparam S_SUB_LOOKUP = 5'd10;
    localparam S_SUB_LOOKUP_WAIT = 5'd11;
    localparam S_SUB_DECIDE = 5'd12;
    localparam S_SUB_READ = 5'd13;
    localparam S_SUB_READ_WAIT = 5'd14;
    localparam S_SUB_WAIT = 5'd15;
    localparam S_FILL_QUEUE = 5'd16;
    localparam S_UNCACHED_QUEUE = 5'd17;
    localparam S_SUB_QUEUE = 5'd18;
    localparam S_SUB_COMMIT = 5'd20;
    localparam S_SUB_WRITE = 5'd21;
    localparam S_HOLD = 5'd24;
    localparam S_INVAL = 5'd25;
    localparam S_FILL_INVAL = 5'd26;
    localparam S_INSTALL = 5'd27;

    // where an invalidation goes on to
    localparam AFTER_REPLAY = 2'd0;
    localparam AFTER_IDLE = 2'd1;
    localparam AFTER_SUB_DECIDE = 2'd2;
    localparam AFTER_SUB_QUEUE = 2'd3;

    reg [4:0] state;
    reg [4:0] hold_next;

    // refill request
    reg [21:2] request_address;
    reg request_data_side;
    reg retried;
    reg [1:0] way;
    reg [1:0] victim;
    reg read_issued;
    reg read_returned;
    reg read_parity;
    reg [1:0] forward_count;
    reg [31:0] buffer [0:3];
    reg [3:0] buffer_error;

    // invalidation
    reg [21:5] inval_line;
    reg [3:0] inval_ways;
    reg [1:0] inval_after;

    // l2 fill from memory
    reg fill_active;
    reg [21:5] fill_line;
    reg [1:0] fill_way;
    reg [31:0] fill_merged;
    reg fill_error;

    // sub-word store
    reg sub_hit;
    reg [1:0] sub_way;
    reg [31:0] merged_word;
    reg sub_poison;

    // tag errors seen by stores
    reg repair_valid;
    reg [6:0] repair_index;
    reg [3:0] repair_ways;

    reg snoop_pending;
    reg snoop_done;

    wire [21:2] request_select_address;
    wire request_select_uncached;
    wire request_accept;
    wire l1d_select;
    wire l1i_select;

    wire store_whole;
    wire store_fill_hit;
    wire store_hold;
    wire fast;
    wire commit_sub;
    wire commit_rmw;
    wire commit;
    wire [31:0] commit_word;
    wire need_queue;
    wire need_l2;
    wire snoop_ok;
    wire queue_ok;
    wire l2_ok;
    wire [7:0] word_lane;

    reg main_l2_valid;
    reg [2:0] main_l2_op;
    reg [19:0] main_l2_address;
    reg [1:0] main_l2_way;
    reg main_l2_tag_valid;
    reg main_l2_fill;
    wire [7:0] fill_word_mask;
    wire [3:0] merged_of_word;
    reg main_queue_valid;
    reg [1:0] main_queue_kind;
    reg [19:0] main_queue_address;

    wire [1:0] inval_way;
    wire [3:0] inval_remaining;
    wire pop;
    wire fill_word_pop;
    wire l1_half_word;
    wire [3:0] store_merge;
    wire second_error;
    wire busy;

    integer n;

    // arbitration between the two l1 refill requests, loads first
    assign l1d_select = l1d_request_valid;
    assign l1i_select = ~l1d_request_valid & l1i_request_valid;
    assign request_select_address = l1d_select ? l1d_request_address : l1i_request_address;
    assign request_select_uncached = l1d_select ? l1d_request_uncached : l1i_request_uncached;

    // A refill starts only when no store waits at the port: a store that is
    // already presented must reach the L2 before the refill reads it.
    assign request_accept = (state == S_IDLE) & ~repair_valid & ~store_valid & (l1d_select | l1i_select);
    assign l1d_request_ready = request_accept & l1d_select;
    assign l1i_request_ready = request_accept & l1i_select;

    // store classes
    assign store_whole = store_full | (store_mask == 4'hf);
    assign store_fill_hit = fill_active & (store_address[21:5] == fill_line);
    assign store_hold = state[4:2] == 3'b110;

    // A whole word goes straight through, in parallel with whatever the main
    // sequence does. A sub-word store commits from the main sequence once its
    // other bytes are known, from the l2 or from a read of memory.
    assign fast = store_valid & store_whole & ~store_hold;
    assign commit_sub = (state[4:1] == 4'b1010) & ~state[0];
    assign commit_rmw = (state[4:1] == 4'b1010) & state[0];
    assign commit = fast | (state[4:1] == 4'b1010);
    assign commit_word = store_whole ? store_data : merged_word;
    assign need_queue = commit;
    assign need_l2 = fast | commit_sub;
    assign word_lane = store_address[2] ? 8'hf0 : 8'h0f;

    // l1i snoop, held until taken
    assign snoop_valid = ~snoop_done & (snoop_pending | commit);
    assign snoop_address = store_address;
    assign snoop_data = commit_word;
    assign snoop_poison = commit_rmw & sub_poison;
    // The L1I takes a snoop whenever snoop_accept is high and one is offered.
    // With commit high, snoop_valid equals ~snoop_done, so the store may go
    // once the snoop is done or the L1I accepts; snoop_accept does not wait
    // for commit, which keeps the state decode off the L1I's handshake.
    assign snoop_ok = snoop_done | snoop_accept;

    assign queue_ok = ~need_queue | (~((state[4:2] == 3'b100) & (state[1:0] != 2'b11)) & queue_ready);
    assign l2_ok = ~need_l2 | (~main_l2_valid & l2_request_ready);
    assign store_ready = commit & snoop_ok & queue_ok & l2_ok;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            snoop_pending <= 1'b0;
            snoop_done <= 1'b0;
        end else begin
            snoop_pending <= snoop_valid & ~snoop_ready;
            if (store_ready) begin
                snoop_done <= 1'b0;
            end else if (snoop_valid && snoop_ready) begin
                snoop_done <= 1'b1;
            end
        end
    end

    // main sequence requests to the l2
    assign merged_of_word = fill_merged[{return_index, 2'd0} +: 4];
    assign fill_word_mask = return_index[0] ? {~merged_of_word, 4'd0} : {4'd0, ~merged_of_word};
    assign inval_way = inval_ways[0] ? 2'd0 : inval_ways[1] ? 2'd1 : inval_ways[2] ? 2'd2 : 2'd3;
    assign inval_remaining = inval_ways & ~(4'd1 << inval_way);

    always @(*) begin
        main_l2_valid = 1'b0;
        main_l2_op = OP_LOOKUP;
        main_l2_address = request_address;
        main_l2_way = way;
        main_l2_tag_valid = 1'b0;
        main_l2_fill = 1'b0;
        case (state)
            S_LOOKUP: begin
                main_l2_valid = 1'b1;
            end
            S_READ: begin
                main_l2_valid = 1'b1;
                main_l2_op = OP_READ;
                main_l2_address = {request_address[21:5], request_address[4], read_issued, 1'b0};
            end
            S_INVAL: begin
                main_l2_valid = 1'b1;
                main_l2_op = OP_TAG;
                main_l2_address = {inval_line, 3'd0};
                main_l2_way = inval_way;
            end
            S_FILL_INVAL: begin
                main_l2_valid = 1'b1;
                main_l2_op = OP_TAG;
                main_l2_address = {request_address[21:5], 3'd0};
                main_l2_way = victim;
            end
            S_FILL_WAIT: begin
                main_l2_valid = return_valid;
                main_l2_op = OP_WRITE;
                main_l2_address = {fill_line, return_index};
                main_l2_way = fill_way;
                main_l2_fill = 1'b1;
            end
            S_INSTALL: begin
                main_l2_valid = 1'b1;
                main_l2_op = OP_TAG;
                main_l2_address = {fill_line, 3'd0};
                main_l2_way = fill_way;
                main_l2_tag_valid = 1'b1;
                main_l2_fill = 1'b1;
            end
            S_SUB_LOOKUP: begin
                main_l2_valid = 1'b1;
                main_l2_address = store_address;
            end
            S_SUB_READ: begin
                main_l2_valid = 1'b1;
                main_l2_op = OP_READ;
                main_l2_address = store_address;
                main_l2_way = sub_way;
            end
            default: begin
                main_l2_valid = 1'b0;
            end
        endcase
    end

    // the l2 port: the main sequence first, then the store
    assign l2_request_valid = main_l2_valid | (store_ready & need_l2);
    assign l2_request_op = main_l2_valid ? main_l2_op : ((fast & ~store_fill_hit) ? OP_STORE : OP_WRITE);
    assign l2_request_address = main_l2_valid ? main_l2_address : store_address;
    assign l2_request_way = main_l2_valid ? main_l2_way : (fast ? fill_way : sub_way);
    assign l2_request_data = main_l2_valid ? {return_data, return_data} : {commit_word, commit_word};
    assign l2_request_mask = main_l2_valid ? fill_word_mask : ((fast & ~store_fill_hit) ? 8'h0f : word_lane);
    assign l2_request_tag_valid = main_l2_tag_valid;
    assign l2_request_fill = main_l2_fill;

    // main sequence requests to the queue
    always @(*) begin
        main_queue_valid = 1'b0;
        main_queue_kind = KIND_LINE;
        main_queue_address = {request_address[21:5], 3'd0};
        case (state)
            S_FILL_QUEUE: begin
                main_queue_valid = 1'b1;
            end
            S_UNCACHED_QUEUE: begin
                main_queue_valid = 1'b1;
                main_queue_kind = KIND_WORD;
                main_queue_address = request_address;
            end
            S_SUB_QUEUE: begin
                main_queue_valid = 1'b1;
                main_queue_kind = KIND_WORD;
                main_queue_address = store_address;
            end
            default: begin
                main_queue_valid = 1'b0;
            end
        endcase
    end

    // An uncorrectable read of a read-modify-write gives a poisoned write.
    assign queue_valid = main_queue_valid | (store_ready & need_queue);
    assign queue_kind = main_queue_valid ? main_queue_kind : ((commit_rmw & sub_poison) ? KIND_POISON : KIND_WRITE);
    assign queue_address = main_queue_valid ? main_queue_address : store_address;
    assign queue_data = commit_word;

    // return words, each of the one read in flight; a fill word goes on to the
    // l2 in the cycle it is taken
    assign fill_word_pop = (state == S_FILL_WAIT) & l2_request_ready;
    assign pop = return_valid & ((state != S_FILL_WAIT) | fill_word_pop);
    assign return_pop = pop;
    assign l1_half_word = return_index[2] == request_address[4];

    // store bytes merged into the fill in flight
    assign store_merge = (store_ready & fast & store_fill_hit) ? 4'hf : 4'h0;

    // main sequence
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= S_IDLE;
            hold_next <= S_IDLE;
            request_address <= 20'd0;
            request_data_side <= 1'b0;
            retried <= 1'b0;
            way <= 2'd0;
            victim <= 2'd0;
            read_issued <= 1'b0;
            read_returned <= 1'b0;
            read_parity <= 1'b0;
            forward_count <= 2'd0;
            buffer_error <= 4'd0;
            inval_line <= 17'd0;
            inval_ways <= 4'd0;
            inval_after <= AFTER_IDLE;
            fill_active <= 1'b0;
            fill_line <= 17'd0;
            fill_way <= 2'd0;
            fill_merged <= 32'd0;
            fill_error <= 1'b0;
            sub_hit <= 1'b0;
            sub_way <= 2'd0;
            merged_word <= 32'd0;
            sub_poison <= 1'b0;
            for (n = 0; n < 4; n = n + 1) begin
                buffer[n] <= 32'd0;
            end
        end else begin
            fill_merged <= fill_merged | ({28'd0, store_merge} << {store_address[4:2], 2'd0});
            case (state)
                S_IDLE: begin
                    if (repair_valid) begin
                        inval_line <= {10'd0, repair_index};
                        inval_ways <= repair_ways;
                        inval_after <= AFTER_IDLE;
                        hold_next <= S_INVAL;
                        state <= S_HOLD;
                    end else if (store_valid && !store_whole) begin
                        state <= S_SUB_LOOKUP;
                    end else if (request_accept) begin
                        request_address <= request_select_address;
                        request_data_side <= l1d_select;
                        retried <= 1'b0;
                        state <= request_select_uncached ? S_UNCACHED_QUEUE : S_LOOKUP;
                    end
                end

                // l1 refill through the l2
                S_LOOKUP: begin
                    if (l2_request_ready) begin
                        state <= S_LOOKUP_WAIT;
                    end
                end
                S_LOOKUP_WAIT: begin
                    if (l2_response_valid && l2_response_op == OP_LOOKUP) begin
                        if (l2_response_tag_error != 4'd0) begin
                            inval_line <= request_address[21:5];
                            inval_ways <= l2_response_tag_error;
                            inval_after <= AFTER_REPLAY;
                            hold_next <= S_INVAL;
                            state <= S_HOLD;
                        end else if (l2_response_hit) begin
                            way <= l2_response_way;
                            read_issued <= 1'b0;
                            state <= S_READ;
                        end else begin
                            victim <= l2_response_victim;
                            hold_next <= S_FILL_INVAL;
                            state <= S_HOLD;
                        end
                    end
                end
                S_READ: begin
                    if (l2_request_ready) begin
                        read_issued <= 1'b1;
                        if (read_issued) begin
                            read_returned <= 1'b0;
                            read_parity <= 1'b0;
                            state <= S_READ_WAIT;
                        end
                    end
                end
                S_READ_WAIT: begin
                    if (l2_response_valid && l2_response_op == OP_READ) begin
                        buffer[{read_returned, 1'b0}] <= l2_response_data[31:0];
                        buffer[{read_returned, 1'b1}] <= l2_response_data[63:32];
                        read_returned <= 1'b1;
                        if (read_returned) begin
                            buffer_error <= 4'd0;
                            forward_count <= 2'd0;
                            if (read_parity || l2_response_parity_error != 2'd0) begin
                                inval_line <= request_address[21:5];
                                inval_ways <= 4'd1 << way;
                                inval_after <= AFTER_REPLAY;
                                hold_next <= S_INVAL;
                                state <= S_HOLD;
                            end else begin
                                state <= S_FORWARD;
                            end
                        end else begin
                            read_parity <= l2_response_parity_error != 2'd0;
                        end
                    end
                end

                // tag changes wait until no store is in the l2 pipeline
                S_HOLD: begin
                    if (l2_idle) begin
                        state <= hold_next;
                    end
                end
                S_INVAL: begin
                    if (l2_request_ready) begin
                        inval_ways <= inval_remaining;
                        if (inval_remaining == 4'd0) begin
                            case (inval_after)
                                AFTER_REPLAY: begin
                                    retried <= 1'b1;
                                    state <= retried ? S_UNCACHED_QUEUE : S_LOOKUP;
                                end
                                AFTER_SUB_DECIDE: begin
                                    state <= S_SUB_DECIDE;
                                end
                                AFTER_SUB_QUEUE: begin
                                    state <= S_SUB_QUEUE;
                                end
                                default: begin
                                    state <= S_IDLE;
                                end
                            endcase
                        end
                    end
                end

                // l2 fill from memory into the chosen way
                S_FILL_INVAL: begin
                    if (l2_request_ready) begin
                        fill_active <= 1'b1;
                        fill_line <= request_address[21:5];
                        fill_way <= victim;
                        fill_merged <= 32'd0;
                        fill_error <= 1'b0;
                        state <= S_FILL_QUEUE;
                    end
                end
                S_FILL_QUEUE: begin
                    if (queue_ready) begin
                        state <= S_FILL_WAIT;
                    end
                end
                S_FILL_WAIT: begin
                    if (pop) begin
                        if (l1_half_word) begin
                            buffer[return_index[1:0]] <= return_data;
                        end
                        if (return_index == 3'd0) begin
                            fill_error <= return_uncorrectable;
                        end else begin
                            fill_error <= fill_error | return_uncorrectable;
                        end
                        if (return_index == 3'd7) begin
                            if (fill_error || return_uncorrectable) begin
                                state <= S_FILL_FAIL;
                            end else begin
                                hold_next <= S_INSTALL;
                                state <= S_HOLD;
                            end
                        end
                    end
                end
                S_FILL_FAIL: begin
                    fill_active <= 1'b0;
                    buffer_error <= 4'hf;
                    forward_count <= 2'd0;
                    state <= S_FORWARD;
                end
                S_INSTALL: begin
                    if (l2_request_ready) begin
                        fill_active <= 1'b0;
                        way <= fill_way;
                        read_issued <= 1'b0;
                        state <= S_READ;
                    end
                end

                // return to the l1
                S_FORWARD: begin
                    forward_count <= forward_count + 2'd1;
                    if (forward_count == 2'd3) begin
                        state <= S_IDLE;
                    end
                end
                S_FORWARD_ONE: begin
                    state <= S_IDLE;
                end

                // uncached word, also after a second parity error
                S_UNCACHED_QUEUE: begin
                    if (queue_ready) begin
                        state <= S_UNCACHED_WAIT;
                    end
                end
                S_UNCACHED_WAIT: begin
                    if (pop) begin
                        buffer[0] <= return_data;
                        buffer_error <= {3'd0, return_uncorrectable};
                        state <= S_FORWARD_ONE;
                    end
                end

                // sub-word store that missed the l1d
                S_SUB_LOOKUP: begin
                    if (l2_request_ready) begin
                        state <= S_SUB_LOOKUP_WAIT;
                    end
                end
                S_SUB_LOOKUP_WAIT: begin
                    if (l2_response_valid && l2_response_op == OP_LOOKUP) begin
                        sub_hit <= l2_response_hit;
                        sub_way <= l2_response_way;
                        if (l2_response_tag_error != 4'd0) begin
                            inval_line <= store_address[21:5];
                            inval_ways <= l2_response_tag_error;
                            inval_after <= AFTER_SUB_DECIDE;
                            hold_next <= S_INVAL;
                            state <= S_HOLD;
                        end else begin
                            state <= S_SUB_DECIDE;
                        end
                    end
                end
                S_SUB_DECIDE: begin
                    state <= sub_hit ? S_SUB_READ : S_SUB_QUEUE;
                end
                S_SUB_READ: begin
                    if (l2_request_ready) begin
                        state <= S_SUB_READ_WAIT;
                    end
                end
                S_SUB_READ_WAIT: begin
                    if (l2_response_valid && l2_response_op == OP_READ) begin
                        for (n = 0; n < 4; n = n + 1) begin
                            merged_word[8 * n +: 8] <= store_mask[n] ? store_data[8 * n +: 8] : l2_response_data[32 * store_address[2] + 8 * n +: 8];
                        end
                        // a parity error drops the l2 copy and the store goes on without it
                        if (l2_response_parity_error[store_address[2]]) begin
                            inval_line <= store_address[21:5];
                            inval_ways <= 4'd1 << sub_way;
                            inval_after <= AFTER_SUB_QUEUE;
                            hold_next <= S_INVAL;
                            state <= S_HOLD;
                        end else begin
                            state <= S_SUB_COMMIT;
                        end
                    end
                end
                S_SUB_COMMIT: begin
                    if (store_ready) begin
                        state <= S_IDLE;
                    end
                end
                S_SUB_QUEUE: begin
                    if (queue_ready) begin
                        state <= S_SUB_WAIT;
                    end
                end
                S_SUB_WAIT: begin
                    if (pop) begin
                        for (n = 0; n < 4; n = n + 1) begin
                            merged_word[8 * n +: 8] <= store_mask[n] ? store_data[8 * n +: 8] : return_data[8 * n +: 8];
                        end
                        sub_poison <= return_uncorrectable;
                        state <= S_SUB_WRITE;
                    end
                end
                S_SUB_WRITE: begin
                    if (store_ready) begin
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Tag errors found by stores are invalidated when the main sequence is
    // free. Ways that it invalidates first in that set leave the record, so
    // that one error is counted once.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            repair_valid <= 1'b0;
            repair_index <= 7'd0;
            repair_ways <= 4'd0;
        end else if (state == S_IDLE && repair_valid) begin
            repair_valid <= 1'b0;
        end else if (state == S_INVAL && repair_valid && inval_line[11:5] == repair_index) begin
            repair_ways <= repair_ways & ~inval_ways;
            repair_valid <= (repair_ways & ~inval_ways) != 4'd0;
        end else if (!repair_valid && l2_response_valid && l2_response_op == OP_STORE && l2_response_tag_error != 4'd0) begin
            repair_valid <= 1'b1;
            repair_index <= l2_response_index;
            repair_ways <= l2_response_tag_error;
        end
    end

    // the replay of this refill has failed too
    assign second_error = (state == S_INVAL) & l2_request_ready & (inval_remaining == 4'd0) & (inval_after == AFTER_REPLAY) & retried;

    // events, one pulse each
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            event_l2_parity <= 1'b0;
            event_hard_error_l2 <= 1'b0;
            event_ecc_corrected <= 1'b0;
            event_ecc_uncorrectable <= 1'b0;
        end else begin
            event_l2_parity <= (state == S_INVAL) & l2_request_ready & (inval_remaining == 4'd0);
            event_hard_error_l2 <= second_error;
            event_ecc_corrected <= pop & return_corrected;
            // no word is in flight while a poisoned write is taken
            event_ecc_uncorrectable <= (pop & return_uncorrectable) | (store_ready & commit_rmw & sub_poison);
        end
    end

    // fill words to the l1 that asked
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            l1i_fill_valid <= 1'b0;
            l1d_fill_valid <= 1'b0;
            l1i_fill_index <= 2'd0;
            l1d_fill_index <= 2'd0;
            l1i_fill_data <= 32'd0;
            l1d_fill_data <= 32'd0;
            l1i_fill_error <= 1'b0;
            l1d_fill_error <= 1'b0;
            l1i_fill_last <= 1'b0;
            l1d_fill_last <= 1'b0;
            l1i_fill_uncached <= 1'b0;
            l1d_fill_uncached <= 1'b0;
        end else begin
            // The L1 that asked turns its refill into an uncached read, long before the word
            // comes back, so that its own uncached guards cover the stores snooped meanwhile.
            l1i_fill_uncached <= second_error & ~request_data_side;
            l1d_fill_uncached <= second_error & request_data_side;
            l1i_fill_valid <= ((state == S_FORWARD) | (state == S_FORWARD_ONE)) & ~request_data_side;
            l1d_fill_valid <= ((state == S_FORWARD) | (state == S_FORWARD_ONE)) & request_data_side;
            if (state == S_FORWARD) begin
                l1i_fill_index <= forward_count;
                l1d_fill_index <= forward_count;
                l1i_fill_data <= buffer[forward_count];
                l1d_fill_data <= buffer[forward_count];
                l1i_fill_error <= buffer_error[forward_count];
                l1d_fill_error <= buffer_error[forward_count];
                l1i_fill_last <= forward_count == 2'd3;
                l1d_fill_last <= forward_count == 2'd3;
            end else begin
                l1i_fill_index <= request_address[3:2];
                l1d_fill_index <= request_address[3:2];
                l1i_fill_data <= buffer[0];
                l1d_fill_data <= buffer[0];
                l1i_fill_error <= buffer_error[0];
                l1d_fill_error <= buffer_error[0];
                l1i_fill_last <= 1'b1;
                l1d_fill_last <= 1'b1;
            end
        end
    end

    // busy for the clock gate, quiet for the bist hold
    assign busy = (state != S_IDLE) | fill_active | repair_valid | ~queue_empty | ~queue_open | ~l2_idle | l2_sweep_busy | return_valid | snoop_pending | snoop_done;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            memory_busy <= 1'b1;
        end else begin
            memory_busy <= busy;
        end
    end

    assign quiet = ~memory_busy;

endmodule
