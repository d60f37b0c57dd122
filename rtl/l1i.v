module l1i (
    input clock,
    input reset_n,

    input fetch_request,
    input [21:2] fetch_address,
    output fetch_ready,
    input fetch_flush,
    input fetch_flush_front,
    input fetch_settled,
    output fetch_hit,
    output [31:0] fetch_instruction,
    output fetch_fault,
    output reg fetch_retry,
    output [21:2] fetch_retry_address,
    output reg fetch_retry_drop,
    output l1i_idle,

    output l1i_request_valid,
    output [21:2] l1i_request_address,
    output l1i_request_uncached,
    input l1i_request_ready,
    input l1i_fill_valid,
    input [1:0] l1i_fill_index,
    input [31:0] l1i_fill_data,
    input l1i_fill_error,
    input l1i_fill_last,
    input l1i_fill_uncached,

    input snoop_valid,
    input [21:2] snoop_address,
    input [31:0] snoop_data,
    input snoop_poison,
    output snoop_ready,
    output snoop_accept,

    output reg event_l1i_parity,
    output reg l1i_hard_error,
    input inject_l1i_next,
    input inject_l1i_sticky,
    output reg inject_l1i_taken,

    input bist_enable,
    input bist_access,
    input bist_write,
    input [8:0] bist_address,
    input bist_data,
    input bist_compare,
    input bist_clear,
    output [2:0] bist_fail,

    input sweep_start,
    output reg sweep_busy
);

    localparam STATE_IDLE = 3'd0;
    localparam STATE_INVALIDATE = 3'd1;
    localparam STATE_REQUEST = 3'd2;
    localparam STATE_FILL = 3'd3;
    localparam STATE_TAG = 3'd4;

    localparam RETRY_REFETCH = 2'd0;
    localparam RETRY_MISS = 2'd1;
    localparam RETRY_PARITY = 2'd2;

    localparam SNOOP_IDLE = 2'd0;
    localparam SNOOP_WAIT = 2'd1;
    localparam SNOOP_COMPARE = 2'd2;
    localparam SNOOP_WRITE = 2'd3;

    reg [2:0] state;
    reg fill_uncached;
    reg fill_dropped;
    reg fill_error_seen;
    reg fill_inject;
    reg fill_way;
    reg [3:0] fill_written;
    reg replace_way;
    reg [5:0] sweep_row;

    reg [1:0] retry_kind;
    reg [21:2] retry_address;
    reg [1:0] retry_error_ways;
    reg [1:0] retry_tag_valid;
    reg retry_armed;
    reg [21:2] armed_address;

    reg buffer_valid;
    reg [21:2] buffer_address;
    reg [31:0] buffer_data;
    reg buffer_fault;
    reg buffer_written;

    // recently hit lines and their ways
    localparam KNOWN_ENTRIES = 4;
    reg [KNOWN_ENTRIES-1:0] known_valid;
    reg [18*KNOWN_ENTRIES-1:0] known_line;
    reg [KNOWN_ENTRIES-1:0] known_way;
    reg [1:0] known_next;

    reg f2_valid;
    reg [21:2] f2_address;
    reg f2_tagged;
    reg [1:0] f2_ways;
    reg f2_buffer;
    reg f3_valid;
    reg [21:2] f3_address;
    reg f3_tagged;
    reg [1:0] f3_ways;
    reg f3_buffer;

    reg [1:0] snoop_state;
    reg [21:2] snoop_hold_address;
    reg [31:0] snoop_hold_data;
    reg snoop_hold_way;
    reg snoop_hold_poison;
    reg snoop_hold_fill;
    reg snoop_hold_victim;
    reg snoop_line_valid;
    reg [21:4] snoop_line;
    reg snoop_line_hit;
    reg snoop_line_way;

    reg [1:0] write_wait;

    // snoops taken while the sequence is busy, oldest first
    localparam QUEUE_ENTRIES = 4;
    reg [QUEUE_ENTRIES-1:0] queue_valid;
    reg [20*QUEUE_ENTRIES-1:0] queue_address;
    reg [32*QUEUE_ENTRIES-1:0] queue_data;
    reg queue_poison0;
    wire [21:2] queue_address0 = queue_address[19:0];
    wire [31:0] queue_data0 = queue_data[31:0];
    reg poison_taken;
    reg poison_finished;

    wire [63:0] tag_read_data;
    wire [47:0] way0_read_data;
    wire [47:0] way1_read_data;

    // tag port arbitration
    wire snoop_tag_busy = snoop_state == SNOOP_WAIT | snoop_state == SNOOP_COMPARE;
    wire tag_write_wanted = sweep_busy | state == STATE_INVALIDATE | state == STATE_TAG;
    wire tag_write = sweep_busy | ((state == STATE_INVALIDATE | state == STATE_TAG) & ~snoop_tag_busy);
    wire refill_active = ~fill_uncached & (state == STATE_REQUEST | state == STATE_FILL | state == STATE_TAG);

    // Every snoop goes through the queue, so that a store is accepted while the sequence
    // still compares the one before, and the sequence starts from registers. A poisoned snoop
    // enters an empty queue and is acknowledged in the cycle after it is done, so that the
    // ordering unit stays in S_SUB_WRITE until the L1I copy is marked.
    wire queue_full = queue_valid[QUEUE_ENTRIES-1];
    wire queue_push = snoop_valid & (snoop_poison ? ~queue_valid[0] & ~poison_taken & ~poison_finished : ~queue_full);

    // snoop start, a repeat of the last snooped line skips the tag read
    // The cycle of a word write may start the next snoop unless that one is a quick miss,
    // because a quick miss ends in its first cycle and only one snoop can end in a cycle.
    // A tag read starts there only when the write cannot wait for the fetch, so that the
    // tag port's choice does not hang on the fetch's way.
    wire fill_word = state == STATE_FILL & l1i_fill_valid;
    wire snoop_writing;
    wire write_certain;
    wire snoop_open = snoop_state == SNOOP_IDLE | snoop_writing;
    wire snoop_shortcut = snoop_line_valid & snoop_line == queue_address0[21:4] & ~refill_active;
    wire snoop_ports_free = ~bist_enable & ~tag_write_wanted & queue_valid[0];
    wire snoop_tag_read = snoop_ports_free & ~snoop_shortcut & (snoop_state == SNOOP_IDLE | write_certain);
    wire snoop_can_start = snoop_tag_read | (snoop_ports_free & snoop_shortcut & snoop_open & (snoop_state == SNOOP_IDLE | snoop_line_hit));
    wire queue_pop = snoop_can_start;
    wire snoop_quick_miss = snoop_can_start & snoop_shortcut & ~snoop_line_hit;
    wire snoop_quick_hit = snoop_can_start & snoop_shortcut & snoop_line_hit;

    // snoop compare against the tags and the line being filled
    wire [11:0] snoop_tag = snoop_hold_address[21:10];
    wire [31:0] tag_entry0 = tag_read_data[31:0];
    wire [31:0] tag_entry1 = tag_read_data[63:32];
    wire snoop_hit0 = tag_entry0[1] & tag_entry0[13:2] == snoop_tag;
    wire snoop_hit1 = tag_entry1[1] & tag_entry1[13:2] == snoop_tag;
    wire snoop_fill_hit = refill_active & snoop_hold_address[21:4] == retry_address[21:4];
    // A hit on the refill's victim counts as a miss once the refill has claimed the victim's
    // row: the ordering unit has taken the request, or a snoop has written a word of the
    // refill's line there. The victim's tag stays valid until STATE_TAG, but the fill is then
    // writing the new line into that row. Before the claim the request can still be dropped,
    // so a store to the victim is written like any other.
    wire victim_claimed = refill_active & (state != STATE_REQUEST | fill_written != 4'd0);
    wire snoop_victim_row = victim_claimed & snoop_hold_address[9:4] == retry_address[9:4];
    wire snoop_victim_hit1 = snoop_hit1 & ~(snoop_victim_row & fill_way);
    wire snoop_hit = (snoop_hit0 & ~(snoop_victim_row & ~fill_way)) | snoop_victim_hit1 | snoop_fill_hit;
    wire snoop_hit_way = snoop_fill_hit ? fill_way : snoop_victim_hit1;

    wire snoop_done = snoop_quick_miss | (snoop_state == SNOOP_COMPARE & ~snoop_hit) | snoop_writing;

    // snoop_accept says that a snoop offered now is taken, from a register for either kind
    wire poison_done = (snoop_quick_miss & queue_poison0)
        | (snoop_hold_poison & ((snoop_state == SNOOP_COMPARE & ~snoop_hit) | snoop_writing));
    assign snoop_accept = snoop_poison ? poison_finished : ~queue_full;
    assign snoop_ready = snoop_valid & snoop_accept;

    // fetches of a line with a snoop queued or under way wait for it
    wire [21:4] fetch_line = fetch_address[21:4];
    wire [QUEUE_ENTRIES-1:0] queue_line_match;
    genvar q;
    generate
        for (q = 0; q < QUEUE_ENTRIES; q = q + 1) begin : gen_queue_match
            assign queue_line_match[q] = queue_valid[q] & queue_address[20*q+2 +: 18] == fetch_line;
        end
    endgenerate
    wire snoop_pending_line = |queue_line_match | (snoop_state != SNOOP_IDLE & snoop_hold_address[21:4] == fetch_line);

    // f3 tag compare
    wire [11:0] f3_tag = f3_address[21:10];
    wire hit0 = tag_entry0[1] & tag_entry0[13:2] == f3_tag;
    wire hit1 = tag_entry1[1] & tag_entry1[13:2] == f3_tag;

    // fetch issue
    wire [KNOWN_ENTRIES-1:0] known_f1_match;
    wire [KNOWN_ENTRIES-1:0] known_f3_match;
    genvar k;
    generate
        for (k = 0; k < KNOWN_ENTRIES; k = k + 1) begin : gen_known
            assign known_f1_match[k] = known_valid[k] & known_line[18*k +: 18] == fetch_line;
            assign known_f3_match[k] = known_valid[k] & known_line[18*k +: 18] == f3_address[21:4];
        end
    endgenerate
    wire known_match = |known_f1_match;
    wire known_way_f1 = |(known_f1_match & known_way);
    wire known_f3 = |known_f3_match;
    wire known_way_f3 = |(known_f3_match & known_way);
    wire chain_match = f2_valid ? (~f2_buffer & f2_address[21:4] == fetch_line) : (f3_valid & ~f3_buffer & f3_address[21:4] == fetch_line);
    wire buffer_match = buffer_valid & buffer_address == fetch_address;
    wire needs_tag = ~buffer_match & ~known_match & ~chain_match;

    // a tagged fetch of the same line in F3 gives the way a cycle before the known lines have it
    // its parity result is not waited for, because a retry would kill this fetch anyway
    wire f3_same_line = f3_valid & f3_tagged & f3_address[21:4] == fetch_line;
    wire f3_gives_way = f3_same_line & (hit0 | hit1);
    wire way_known = f3_gives_way | known_match;
    wire way_selected = f3_gives_way ? hit1 : known_way_f1;
    wire read_way0 = ~buffer_match & (~way_known | ~way_selected);
    wire read_way1 = ~buffer_match & (~way_known | way_selected);
    // A fetch takes the way macros ahead of a snoop word write, and the write goes in a cycle
    // in which no fetch reads its way. After three cycles of waiting, with the queue full or
    // with poison, the write goes first and holds a fetch of its way, so that stores keep moving.
    wire fetch_open = state == STATE_IDLE & ~fetch_retry & ~sweep_busy & ~bist_enable & ~snoop_pending_line;
    wire write_forced = queue_full | snoop_hold_poison | write_wait == 2'd3;
    wire fetch_reads_write_way = snoop_hold_way ? read_way1 : read_way0;
    wire write_yield = snoop_state == SNOOP_WRITE & ~write_forced & fetch_request & fetch_open & fetch_reads_write_way;
    assign snoop_writing = snoop_state == SNOOP_WRITE & ~fill_word & ~write_yield;
    assign write_certain = snoop_state == SNOOP_WRITE & ~fill_word & (write_forced | ~(fetch_request & fetch_open));
    wire write_conflict = snoop_writing & fetch_reads_write_way;
    // A victim word that compared before the claim and still waits when the request is taken
    // is not written, so that no store's word lands in a row that the fill writes.
    wire snoop_write_lost = snoop_hold_victim & victim_claimed & snoop_hold_way == fill_way
        & snoop_hold_address[9:4] == retry_address[9:4];
    wire snoop_word_write = snoop_writing & ~snoop_write_lost;
    assign fetch_ready = fetch_open & ~write_conflict & ~(snoop_tag_read & needs_tag);
    wire fetch_issue = fetch_request & fetch_ready;

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            write_wait <= 2'd0;
        end else if (write_yield) begin
            write_wait <= write_wait + 2'd1;
        end else begin
            write_wait <= 2'd0;
        end
    end

    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            f2_valid <= 1'b0;
            f2_address <= 20'd0;
            f2_tagged <= 1'b0;
            f2_ways <= 2'd0;
            f2_buffer <= 1'b0;
            f3_valid <= 1'b0;
            f3_address <= 20'd0;
            f3_tagged <= 1'b0;
            f3_ways <= 2'd0;
            f3_buffer <= 1'b0;
        end else begin
            f2_valid <= fetch_issue & ~fetch_flush;
            f2_address <= fetch_address;
            f2_tagged <= needs_tag;
            f2_ways <= {read_way1, read_way0};
            f2_buffer <= buffer_match;
            f3_valid <= f2_valid & ~fetch_flush;
            f3_address <= f2_address;
            f3_tagged <= f2_tagged;
            f3_ways <= f2_ways;
            f3_buffer <= f2_buffer;
        end
    end

    // tag compare and way select
    wire known_hit = known_f3 & f3_ways[known_way_f3];
    wire f3_hit = f3_tagged ? (hit0 | hit1) : known_hit;
    wire f3_way = f3_tagged ? hit1 : known_way_f3;
    assign fetch_instruction = f3_buffer ? buffer_data : (f3_way ? way1_read_data[31:0] : way0_read_data[31:0]);
    assign fetch_hit = f3_valid & (f3_buffer ? ~buffer_fault : f3_hit);
    assign fetch_fault = f3_valid & f3_buffer & buffer_fault;

    // parity check, acted on one cycle later
    wire tag_error0 = f3_tagged & ^tag_entry0;
    wire tag_error1 = f3_tagged & ^tag_entry1;
    wire [3:0] byte_error0;
    wire [3:0] byte_error1;
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_byte_check
            assign byte_error0[g] = ^{way0_read_data[8*g +: 8], way0_read_data[32+g]};
            assign byte_error1[g] = ^{way1_read_data[8*g +: 8], way1_read_data[32+g]};
        end
    endgenerate
    wire use0 = f3_hit & ~f3_way;
    wire use1 = f3_hit & f3_way;
    // the unused bits are written 0, so a one there is counted as an error too
    wire way0_spare_error = |way0_read_data[47:36];
    wire way1_spare_error = |way1_read_data[47:36];
    wire [1:0] f3_error_ways = {tag_error1 | (use1 & (|byte_error1 | way1_spare_error)), tag_error0 | (use0 & (|byte_error0 | way0_spare_error))};
    wire f3_parity_error = |f3_error_ways;
    // only the retry flag waits for the late flush; the retry details and the known line
    // are cache facts that hold on a wrong path too
    wire f3_bad = f3_valid & ~f3_buffer & (~f3_hit | f3_parity_error);
    wire f3_retry = f3_bad & ~fetch_flush;
    wire f3_clean = f3_valid & (f3_buffer | (f3_hit & ~f3_parity_error));
    wire retry_capture = f3_bad & ~fetch_retry & state == STATE_IDLE;

    // retry decision
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            fetch_retry <= 1'b0;
            fetch_retry_drop <= 1'b0;
            retry_kind <= RETRY_REFETCH;
            retry_address <= 20'd0;
            retry_error_ways <= 2'd0;
            retry_tag_valid <= 2'd0;
        end else begin
            fetch_retry <= f3_retry;
            fetch_retry_drop <= f3_hit;
            if (retry_capture) begin
                retry_address <= f3_address;
                retry_error_ways <= f3_error_ways;
                retry_tag_valid <= {tag_entry1[1], tag_entry0[1]};
                if (f3_parity_error) begin
                    retry_kind <= RETRY_PARITY;
                end else if (f3_tagged) begin
                    retry_kind <= RETRY_MISS;
                end else begin
                    retry_kind <= RETRY_REFETCH;
                end
            end
        end
    end

    // entry write by constant slices, because a variable part-select write is simulated wrongly once yosys has read it
    reg [18*KNOWN_ENTRIES-1:0] known_line_next;
    integer entry;
    always @(*) begin
        known_line_next = known_line;
        for (entry = 0; entry < KNOWN_ENTRIES; entry = entry + 1) begin
            if ({30'd0, known_next} == entry) begin
                known_line_next[18*entry +: 18] = f3_address[21:4];
            end
        end
    end

    // the slot is written on every tagged fetch, which keeps the late hit result off the 72 line enables, and stays valid only when the fetch was clean
    wire known_insert = f3_clean & ~known_f3;

    // Known lines are all forgotten on any tag change and on any word written into a refill's
    // row, so none can go stale. A store to an installed line changes a word but not its way.
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            known_valid <= {KNOWN_ENTRIES{1'b0}};
            known_line <= {18*KNOWN_ENTRIES{1'b0}};
            known_way <= {KNOWN_ENTRIES{1'b0}};
            known_next <= 2'd0;
        end else if (tag_write | fill_word | (snoop_writing & snoop_hold_fill) | bist_enable) begin
            known_valid <= {KNOWN_ENTRIES{1'b0}};
        end else if (f3_valid & f3_tagged) begin
            known_valid[known_next] <= known_insert;
            known_line <= known_line_next;
            known_way[known_next] <= hit1;
            if (known_insert) begin
                known_next <= known_next + 2'd1;
            end
        end
    end

    // miss, error and refill sequence
    wire hard_error = retry_armed & armed_address == retry_address;
    wire fill_failed = (fill_error_seen & l1i_fill_index != 2'd0) | l1i_fill_error;
    wire victim_way = ~retry_tag_valid[0] ? 1'b0 : (~retry_tag_valid[1] ? 1'b1 : replace_way);
    wire uncached_switch = state == STATE_FILL & l1i_fill_uncached;
    // The drop waits only while a snoop may write a word of the refill's own line into the
    // victim's row: one that compares as a hit on that line, or holds such a word.
    wire request_cancel = fetch_flush & ~fetch_retry & ~fill_uncached & fill_written == 4'd0
        & ~(snoop_state == SNOOP_COMPARE & snoop_fill_hit) & ~(snoop_state == SNOOP_WRITE & snoop_hold_fill);
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            state <= STATE_IDLE;
            fill_uncached <= 1'b0;
            fill_dropped <= 1'b0;
            fill_error_seen <= 1'b0;
            fill_inject <= 1'b0;
            fill_way <= 1'b0;
            fill_written <= 4'd0;
            replace_way <= 1'b0;
            retry_armed <= 1'b0;
            armed_address <= 20'd0;
            event_l1i_parity <= 1'b0;
            l1i_hard_error <= 1'b0;
            inject_l1i_taken <= 1'b0;
        end else begin
            event_l1i_parity <= 1'b0;
            l1i_hard_error <= 1'b0;
            inject_l1i_taken <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    // A branch or trap flush in the retry cycle kills the fetch that missed, so
                    // its line is not asked for. fetch_flush is high in every retry cycle.
                    if (fetch_retry & retry_kind == RETRY_MISS) begin
                        if (~fetch_flush_front) begin
                            state <= STATE_REQUEST;
                            fill_uncached <= 1'b0;
                            fill_way <= victim_way;
                            fill_written <= 4'd0;
                            replace_way <= ~replace_way;
                        end
                    end else if (fetch_retry & retry_kind == RETRY_PARITY) begin
                        state <= STATE_INVALIDATE;
                        event_l1i_parity <= 1'b1;
                        l1i_hard_error <= hard_error;
                        fill_uncached <= hard_error;
                        retry_armed <= 1'b1;
                        armed_address <= retry_address;
                    end else if (f3_clean & retry_armed & armed_address == f3_address) begin
                        retry_armed <= 1'b0;
                    end
                end
                STATE_INVALIDATE: begin
                    if (~snoop_tag_busy) begin
                        state <= fill_uncached ? STATE_REQUEST : STATE_IDLE;
                    end
                end
                STATE_REQUEST: begin
                    // A flush kills the fetch that missed, so a refill that the ordering unit has
                    // not taken yet is dropped, unless a snoop has written or may still write
                    // into the victim's row on the refill's behalf.
                    if (l1i_request_ready) begin
                        state <= STATE_FILL;
                        fill_error_seen <= 1'b0;
                        fill_inject <= ~fill_uncached & (inject_l1i_next | inject_l1i_sticky);
                    end else if (request_cancel) begin
                        state <= STATE_IDLE;
                    end
                end
                STATE_FILL: begin
                    // A second L2 parity error turns the refill into an uncached read. Its victim
                    // is still invalidated in STATE_TAG, because snoops of the refill have
                    // written its rows and snoops of its own line have skipped it. An error in
                    // the word goes to the word buffer only, so STATE_TAG does not reload it.
                    if (uncached_switch) begin
                        fill_uncached <= 1'b1;
                        fill_dropped <= 1'b1;
                        fill_inject <= 1'b0;
                    end
                    if (fill_word) begin
                        fill_error_seen <= fill_failed & ~fill_dropped;
                        if (l1i_fill_last) begin
                            state <= (fill_uncached & ~fill_dropped) ? STATE_IDLE : STATE_TAG;
                        end
                    end
                end
                default: begin
                    if (~snoop_tag_busy) begin
                        state <= STATE_IDLE;
                        fill_dropped <= 1'b0;
                        inject_l1i_taken <= fill_inject & ~fill_error_seen & inject_l1i_next;
                    end
                end
            endcase
            if (snoop_writing & snoop_fill_hit) begin
                fill_written[snoop_hold_address[3:2]] <= 1'b1;
            end
            if (sweep_busy) begin
                retry_armed <= 1'b0;
            end
        end
    end

    assign fetch_retry_address = retry_address;
    // a refill for a fetch miss waits until the fetch can no longer be turned away by a branch
    assign l1i_request_valid = state == STATE_REQUEST & (fill_uncached | fetch_settled);
    assign l1i_request_address = retry_address;
    assign l1i_request_uncached = fill_uncached;
    assign l1i_idle = state == STATE_IDLE & ~fetch_retry & snoop_state == SNOOP_IDLE & ~queue_valid[0] & ~sweep_busy;

    // single word buffer for uncached reads and uncorrectable fills
    // both compares run ahead of the quick-miss select, which comes late from the store's commit
    wire snoop_quick_match = queue_address0 == buffer_address;
    wire snoop_held_match = snoop_hold_address == buffer_address;
    wire snoop_hold_match_buffer = snoop_quick_miss ? snoop_quick_match : snoop_held_match;
    wire snoop_buffer_match = snoop_done & snoop_hold_match_buffer;
    wire [31:0] snoop_word = snoop_quick_miss ? queue_data0 : snoop_hold_data;
    wire snoop_word_poison = snoop_quick_miss ? queue_poison0 : snoop_hold_poison;
    wire uncached_active = fill_uncached & (state == STATE_REQUEST | state == STATE_FILL);
    wire buffer_reload = state == STATE_TAG & fill_error_seen & ~snoop_tag_busy;
    // the snoop compared the word being replaced, so it must not overwrite the new one
    wire buffer_snooped = snoop_buffer_match & (buffer_valid | uncached_active) & ~buffer_reload;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            buffer_valid <= 1'b0;
            buffer_address <= 20'd0;
            buffer_data <= 32'd0;
            buffer_fault <= 1'b0;
            buffer_written <= 1'b0;
        end else if (sweep_busy | bist_enable) begin
            buffer_valid <= 1'b0;
            buffer_written <= 1'b0;
        end else begin
            if ((state == STATE_INVALIDATE & fill_uncached) | uncached_switch) begin
                buffer_valid <= 1'b0;
                buffer_written <= 1'b0;
                buffer_address <= retry_address;
            end else if (buffer_reload) begin
                buffer_valid <= 1'b1;
                buffer_written <= 1'b0;
                buffer_address <= retry_address;
                buffer_fault <= 1'b1;
            end else if (fill_word & fill_uncached) begin
                buffer_valid <= 1'b1;
                if (~buffer_written) begin
                    buffer_data <= l1i_fill_data;
                    buffer_fault <= l1i_fill_error;
                end
            end else if (fetch_fault & ~fetch_flush & ~buffer_snooped) begin
                // A faulted word serves one fetch only, so that the fetch after the trap
                // misses and refills. buffer_fault stays set for a fetch of it still in F2.
                // A store that replaces the word in the same cycle keeps the entry.
                buffer_valid <= 1'b0;
            end
            if (buffer_snooped) begin
                buffer_data <= snoop_word;
                buffer_fault <= snoop_word_poison;
                buffer_written <= uncached_active;
            end
        end
    end

    // snoop sequence
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            snoop_state <= SNOOP_IDLE;
            snoop_hold_address <= 20'd0;
            snoop_hold_data <= 32'd0;
            snoop_hold_way <= 1'b0;
            snoop_hold_poison <= 1'b0;
            snoop_hold_fill <= 1'b0;
            snoop_hold_victim <= 1'b0;
            snoop_line_valid <= 1'b0;
            snoop_line <= 18'd0;
            snoop_line_hit <= 1'b0;
            snoop_line_way <= 1'b0;
        end else begin
            if (snoop_open) begin
                snoop_hold_address <= queue_address0;
                snoop_hold_data <= queue_data0;
                snoop_hold_way <= snoop_line_way;
                snoop_hold_poison <= queue_poison0;
                snoop_hold_fill <= 1'b0;
                snoop_hold_victim <= 1'b0;
                if (snoop_tag_read) begin
                    snoop_state <= SNOOP_WAIT;
                end else if (snoop_quick_hit) begin
                    snoop_state <= SNOOP_WRITE;
                end else begin
                    snoop_state <= SNOOP_IDLE;
                end
            end else if (snoop_state == SNOOP_WAIT) begin
                snoop_state <= SNOOP_COMPARE;
            end else if (snoop_state == SNOOP_COMPARE) begin
                snoop_hold_way <= snoop_hit_way;
                snoop_hold_fill <= snoop_fill_hit;
                snoop_hold_victim <= refill_active & ~victim_claimed & ~snoop_fill_hit
                    & snoop_hold_address[9:4] == retry_address[9:4];
                snoop_state <= snoop_hit ? SNOOP_WRITE : SNOOP_IDLE;
            end
            if (tag_write | bist_enable) begin
                snoop_line_valid <= 1'b0;
            end else if (snoop_state == SNOOP_COMPARE & ~snoop_fill_hit) begin
                snoop_line_valid <= 1'b1;
                snoop_line <= snoop_hold_address[21:4];
                snoop_line_hit <= snoop_hit0 | snoop_hit1;
                snoop_line_way <= snoop_hit1;
            end
        end
    end

    // snoop queue, shifted down on a pop, a push into the first free entry
    wire [QUEUE_ENTRIES-1:0] queue_kept = queue_pop ? {1'b0, queue_valid[QUEUE_ENTRIES-1:1]} : queue_valid;
    wire [QUEUE_ENTRIES-1:0] queue_slot = ~queue_kept & {queue_kept[QUEUE_ENTRIES-2:0], 1'b1};
    integer slot;
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            poison_taken <= 1'b0;
            poison_finished <= 1'b0;
            queue_valid <= {QUEUE_ENTRIES{1'b0}};
            queue_poison0 <= 1'b0;
            queue_address <= {20*QUEUE_ENTRIES{1'b0}};
            queue_data <= {32*QUEUE_ENTRIES{1'b0}};
        end else begin
            poison_finished <= poison_done;
            if (poison_done) begin
                poison_taken <= 1'b0;
            end else if (queue_push & snoop_poison) begin
                poison_taken <= 1'b1;
            end
            if (queue_pop) begin
                queue_poison0 <= 1'b0;
            end
            if (queue_push & queue_slot[0]) begin
                queue_poison0 <= snoop_poison;
            end
            for (slot = 0; slot < QUEUE_ENTRIES - 1; slot = slot + 1) begin
                if (queue_push & queue_slot[slot]) begin
                    queue_address[20*slot +: 20] <= snoop_address;
                    queue_data[32*slot +: 32] <= snoop_data;
                end else if (queue_pop) begin
                    queue_address[20*slot +: 20] <= queue_address[20*slot+20 +: 20];
                    queue_data[32*slot +: 32] <= queue_data[32*slot+32 +: 32];
                end
            end
            if (queue_push & queue_slot[QUEUE_ENTRIES-1]) begin
                queue_address[20*QUEUE_ENTRIES-20 +: 20] <= snoop_address;
                queue_data[32*QUEUE_ENTRIES-32 +: 32] <= snoop_data;
            end
            queue_valid <= queue_kept | (queue_push ? queue_slot : {QUEUE_ENTRIES{1'b0}});
        end
    end

    // valid-bit sweep
    always @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            sweep_busy <= 1'b1;
            sweep_row <= 6'd0;
        end else if (sweep_start) begin
            sweep_busy <= 1'b1;
            sweep_row <= 6'd0;
        end else if (sweep_busy) begin
            sweep_row <= sweep_row + 6'd1;
            if (sweep_row == 6'd63) begin
                sweep_busy <= 1'b0;
            end
        end
    end

    // macro ports
    wire [3:0] fill_parity;
    wire [3:0] snoop_parity;
    generate
        for (g = 0; g < 4; g = g + 1) begin : gen_byte_parity
            assign fill_parity[g] = ^l1i_fill_data[8*g +: 8];
            assign snoop_parity[g] = ^snoop_hold_data[8*g +: 8];
        end
    endgenerate
    wire fill_writes_word = fill_word & ~fill_uncached & ~fill_written[l1i_fill_index];
    wire way0_write = (fill_writes_word & ~fill_way) | (snoop_word_write & ~snoop_hold_way);
    wire way1_write = (fill_writes_word & fill_way) | (snoop_word_write & snoop_hold_way);
    wire [7:0] fill_row = {retry_address[9:4], l1i_fill_index};
    wire [7:0] snoop_row = snoop_hold_address[9:2];
    wire [47:0] fill_write_data = {12'd0, fill_parity ^ {3'b000, fill_inject}, l1i_fill_data};
    // A poisoned snoop inverts every byte parity bit of the word written, so that a fetch of it
    // takes the parity path and ends in the fault of an uncorrectable fill. The held flag is used,
    // because the ordering unit may already present the next store when an acknowledged snoop writes.
    wire [47:0] snoop_write_data = {12'd0, snoop_parity ^ {4{snoop_hold_poison}}, snoop_hold_data};
    wire [47:0] way_write_data = fill_writes_word ? fill_write_data : snoop_write_data;
    wire fetch_read0 = fetch_issue & read_way0;
    wire fetch_read1 = fetch_issue & read_way1;

    wire installed = ~fill_error_seen & ~fill_dropped;
    wire [11:0] fill_tag = retry_address[21:10];
    wire [13:0] new_entry = {fill_tag, installed, ^{fill_tag, installed}};
    reg [63:0] tag_write_mask;
    always @(*) begin
        if (sweep_busy) begin
            tag_write_mask = {64{1'b1}};
        end else if (state == STATE_INVALIDATE) begin
            tag_write_mask = {{32{retry_error_ways[1]}}, {32{retry_error_ways[0]}}};
        end else begin
            tag_write_mask = {{32{fill_way}}, {32{~fill_way}}};
        end
    end
    wire [63:0] tag_write_data = (state == STATE_TAG & ~sweep_busy) ? {18'd0, new_entry, 18'd0, new_entry} : 64'd0;
    reg [5:0] tag_row;
    always @(*) begin
        if (sweep_busy) begin
            tag_row = sweep_row;
        end else if (tag_write) begin
            tag_row = retry_address[9:4];
        end else if (snoop_tag_read) begin
            tag_row = queue_address0[9:4];
        end else begin
            tag_row = fetch_address[9:4];
        end
    end

    // Every read is used exactly two cycles later, in F3 or SNOOP_COMPARE, and neither stage
    // can be held, so the read registers of the wrappers need no hold.
    sram_256x48 u_way0 (
        .clock(clock),
        .enable(fetch_read0 | way0_write),
        .write(way0_write),
        .address(way0_write ? (fill_writes_word ? fill_row : snoop_row) : fetch_address[9:2]),
        .write_data(way_write_data),
        .write_mask({48{1'b1}}),
        .read_data(way0_read_data),
        .bist_enable(bist_enable),
        .bist_access(bist_access),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[0])
    );

    sram_256x48 u_way1 (
        .clock(clock),
        .enable(fetch_read1 | way1_write),
        .write(way1_write),
        .address(way1_write ? (fill_writes_word ? fill_row : snoop_row) : fetch_address[9:2]),
        .write_data(way_write_data),
        .write_mask({48{1'b1}}),
        .read_data(way1_read_data),
        .bist_enable(bist_enable),
        .bist_access(bist_access),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[1])
    );

    sram_64x64 u_tag (
        .clock(clock),
        .enable(tag_write | snoop_tag_read | (fetch_issue & needs_tag)),
        .write(tag_write),
        .address(tag_row),
        .write_data(tag_write_data),
        .write_mask(tag_write_mask),
        .read_data(tag_read_data),
        .bist_enable(bist_enable),
        .bist_access(bist_access),
        .bist_write(bist_write),
        .bist_address(bist_address),
        .bist_data(bist_data),
        .bist_compare(bist_compare),
        .bist_clear(bist_clear),
        .bist_fail(bist_fail[2])
    );

endmodule
