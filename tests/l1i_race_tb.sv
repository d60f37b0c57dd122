`timescale 1ns/1ps
module l1i_race_tb;
    localparam FILL_DELAY = 6;

    reg clock = 0;
    always #5 clock = ~clock;
    reg reset_n = 0;

    reg fetch_request = 0;
    reg [21:2] fetch_address = 0;
    wire fetch_ready, fetch_hit, fetch_fault, fetch_retry, fetch_retry_drop, l1i_idle;
    wire [31:0] fetch_instruction;
    wire [21:2] fetch_retry_address;
    wire l1i_request_valid, l1i_request_uncached;
    wire [21:2] l1i_request_address;
    reg l1i_request_ready = 0;
    reg l1i_fill_valid = 0;
    reg [1:0] l1i_fill_index = 0;
    reg [31:0] l1i_fill_data = 0;
    reg l1i_fill_error = 0;
    reg l1i_fill_last = 0;
    reg snoop_valid = 0;
    reg [21:2] snoop_address = 0;
    reg [31:0] snoop_data = 0;
    reg snoop_poison = 0;
    wire snoop_ready;
    wire event_l1i_parity, l1i_hard_error, inject_l1i_taken, sweep_busy;
    wire [2:0] bist_fail;

    // core flushes beyond the retry's own
    reg flush = 0;
    reg flush_front = 0;
    reg fetch_settled = 1;

    l1i dut (
        .clock(clock), .reset_n(reset_n),
        .fetch_request(fetch_request), .fetch_address(fetch_address), .fetch_ready(fetch_ready),
        .fetch_flush(fetch_retry | flush), .fetch_flush_front(flush_front), .fetch_settled(fetch_settled), .fetch_hit(fetch_hit), .fetch_instruction(fetch_instruction),
        .fetch_fault(fetch_fault), .fetch_retry(fetch_retry), .fetch_retry_address(fetch_retry_address),
        .fetch_retry_drop(fetch_retry_drop), .l1i_idle(l1i_idle),
        .l1i_request_valid(l1i_request_valid), .l1i_request_address(l1i_request_address),
        .l1i_request_uncached(l1i_request_uncached), .l1i_request_ready(l1i_request_ready),
        .l1i_fill_valid(l1i_fill_valid), .l1i_fill_index(l1i_fill_index), .l1i_fill_data(l1i_fill_data),
        .l1i_fill_error(l1i_fill_error), .l1i_fill_last(l1i_fill_last),
        .snoop_valid(snoop_valid), .snoop_address(snoop_address), .snoop_data(snoop_data),
        .snoop_poison(snoop_poison), .snoop_ready(snoop_ready),
        .event_l1i_parity(event_l1i_parity), .l1i_hard_error(l1i_hard_error),
        .inject_l1i_next(1'b0), .inject_l1i_sticky(1'b0), .inject_l1i_taken(inject_l1i_taken),
        .bist_enable(1'b0), .bist_access(1'b0), .bist_write(1'b0), .bist_address(9'd0), .bist_data(1'b0),
        .bist_compare(1'b0), .bist_clear(1'b0), .bist_fail(bist_fail),
        .sweep_start(1'b0), .sweep_busy(sweep_busy)
    );

    // memory image and uncorrectable lines
    reg [31:0] memory [0:1048575];
    reg memory_poisoned [0:1048575];
    reg bad_line [0:262143];

    // A restart puts back only the words changed since the last one, all of them at first,
    // because clearing the whole image took most of the bench's run time.
    integer changed_low = 0;
    integer changed_high = 1048575;

    task automatic note_change(input integer low, input integer high);
        begin
            if (low < changed_low) changed_low = low;
            if (high > changed_high) changed_high = high;
        end
    endtask

    task automatic store_word(input [19:0] address, input [31:0] data, input poison);
        begin
            memory[address] = data;
            memory_poisoned[address] = poison;
            note_change(address, address);
        end
    endtask

    task automatic mark_bad_line(input [17:0] line);
        begin
            bad_line[line] = 1;
            note_change({line, 2'b00}, {line, 2'b11});
        end
    endtask

    function [19:0] word_of(input [11:0] tag, input [5:0] row, input [1:0] word);
        word_of = {tag, row, word};
    endfunction

    // window monitors
    integer e11_windows = 0;
    integer e12_windows = 0;
    integer refills = 0;
    integer parity_errors = 0;
    always @(negedge clock) if (event_l1i_parity) parity_errors = parity_errors + 1;
    always @(posedge clock) begin
        if (dut.state == 3'd4 && dut.fill_error_seen && dut.snoop_state == 2'd3) e11_windows = e11_windows + 1;
        if (dut.snoop_state == 2'd2 && dut.refill_active && dut.snoop_hold_address[9:4] == dut.retry_address[9:4]
            && (dut.fill_way ? dut.snoop_hit1 : dut.snoop_hit0)) e12_windows = e12_windows + 1;
    end

    // snoop plan, started a set number of cycles after a request is accepted
    event accepted;
    event requested;
    integer request_delay = 0;
    reg plan_on_request = 0;
    reg plan_poison = 0;
    integer plan_count = 0;
    integer plan_cycle = 0;
    reg [19:0] plan_address [0:1];
    reg [31:0] plan_data [0:1];

    integer handshake_state = 0;
    task automatic do_snoop(input [19:0] address, input [31:0] data, input poison);
        begin
            snoop_valid = 1;
            snoop_address = address;
            snoop_data = data;
            snoop_poison = poison;
            #4;
            while (!snoop_ready) begin
                @(negedge clock);
                #4;
            end
            store_word(address, data, poison);
            handshake_state = dut.state;
            @(posedge clock);
            #1 snoop_valid = 0;
            snoop_poison = 0;
        end
    endtask

    task automatic run_plan;
        integer step;
        begin
            repeat (plan_cycle) @(negedge clock);
            for (step = 0; step < plan_count; step = step + 1) begin
                do_snoop(plan_address[step], plan_data[step], plan_poison);
                if (step + 1 < plan_count) @(negedge clock);
            end
            plan_count = 0;
        end
    endtask

    always begin
        @(accepted);
        if (plan_count > 0 && !plan_on_request) run_plan;
    end

    always begin
        @(requested);
        if (plan_count > 0 && plan_on_request) run_plan;
    end

    // Refill responder, the words 0 to 3 in consecutive cycles as S_FORWARD sends them. A
    // request that is withdrawn while the responder waits is not taken.
    reg [19:0] request_word;
    reg request_uncached;
    reg refill_taken = 0;
    integer fill_delay = FILL_DELAY;
    integer request_waited;
    integer word_index;
    integer k;
    always begin
        @(negedge clock);
        if (l1i_request_valid) begin
            request_word = l1i_request_address;
            request_uncached = l1i_request_uncached;
            -> requested;
            request_waited = 0;
            while (request_waited < request_delay && l1i_request_valid) begin
                @(negedge clock);
                request_waited = request_waited + 1;
            end
        end
        if (l1i_request_valid) begin
            l1i_request_ready = 1;
            @(negedge clock);
            l1i_request_ready = 0;
            refills = refills + 1;
            refill_taken = !request_uncached;
            -> accepted;
            repeat (fill_delay - 1) @(negedge clock);
            if (request_uncached) begin
                l1i_fill_valid = 1;
                l1i_fill_index = request_word[1:0];
                l1i_fill_data = memory[request_word];
                l1i_fill_error = memory_poisoned[request_word] | bad_line[request_word[19:2]];
                l1i_fill_last = 1;
                @(negedge clock);
            end else begin
                for (word_index = 0; word_index < 4; word_index = word_index + 1) begin
                    l1i_fill_valid = 1;
                    l1i_fill_index = word_index;
                    l1i_fill_data = memory[{request_word[19:2], word_index[1:0]}];
                    l1i_fill_error = bad_line[request_word[19:2]] | memory_poisoned[{request_word[19:2], word_index[1:0]}];
                    l1i_fill_last = word_index == 3;
                    @(negedge clock);
                end
            end
            l1i_fill_valid = 0;
            l1i_fill_last = 0;
            l1i_fill_error = 0;
        end
    end

    // victim row guard, from acceptance to the end of STATE_TAG
    // Stores to the refill's own line are written there on its behalf, so only other lines count.
    integer failures = 0;
    always @(negedge clock) if (dut.state == 3'd0) refill_taken = 0;
    always @(posedge clock) begin
        if (refill_taken && !dut.fill_writes_word
            && (dut.fill_way ? dut.u_way1.enable && dut.u_way1.write && dut.u_way1.address[7:2] == request_word[7:2]
                             : dut.u_way0.enable && dut.u_way0.write && dut.u_way0.address[7:2] == request_word[7:2])
            && dut.snoop_hold_address[21:4] != request_word[19:2]) begin
            $display("  FAIL  store to 0x%05x written into way %0d of row 0x%02x after the request for 0x%05x was taken",
                     dut.snoop_hold_address, dut.fill_way, request_word[7:2], request_word);
            failures = failures + 1;
        end
    end

    // row stores that compare as hits in the cycle the request is taken
    integer acceptance_windows = 0;
    always @(posedge clock) begin
        if (dut.state == 3'd2 && l1i_request_ready && dut.snoop_state == 2'd2 && !dut.snoop_fill_hit
            && dut.snoop_hold_address[9:4] == dut.retry_address[9:4] && (dut.snoop_hit0 || dut.snoop_hit1))
            acceptance_windows = acceptance_windows + 1;
    end

    // one fetch, result in F3
    task automatic fetch_once(input [19:0] address, output hit, output fault, output [31:0] data);
        begin
            @(negedge clock);
            fetch_request = 1;
            fetch_address = address;
            #4;
            while (!fetch_ready) begin
                @(negedge clock);
                #4;
            end
            @(posedge clock);
            #1 fetch_request = 0;
            @(posedge clock);
            #4;
            hit = fetch_hit;
            fault = fetch_fault;
            data = fetch_instruction;
        end
    endtask

    // fetch until a hit or a fault, as the core does after each retry
    task automatic fetch_word(input [19:0] address, output hit, output fault, output [31:0] data, output integer tries);
        reg h, f;
        reg [31:0] d;
        begin
            tries = 0;
            h = 0;
            f = 0;
            while (!h && !f && tries < 6) begin
                fetch_once(address, h, f, d);
                tries = tries + 1;
                // a hit with a parity error is retried a cycle later, and the core fetches again
                if (h) begin
                    @(posedge clock);
                    #1 h = !fetch_retry;
                end
                if (!h && !f) begin
                    @(negedge clock);
                    while (!(dut.state == 0 && !fetch_retry && dut.snoop_state == 0 && !dut.queue_valid[0])) @(negedge clock);
                end
            end
            hit = h;
            fault = f;
            data = d;
        end
    endtask

    task automatic wait_plan;
        begin
            while (plan_count != 0 || snoop_valid || dut.state != 0 || dut.snoop_state != 0 || dut.queue_valid[0] || fetch_retry) @(negedge clock);
        end
    endtask

    task automatic expect_word(input [8*48-1:0] label, input [19:0] address, input expect_fault);
        reg h, f;
        reg [31:0] d;
        integer tries;
        integer errors_before;
        begin
            errors_before = parity_errors;
            fetch_word(address, h, f, d, tries);
            if (expect_fault) begin
                if (f) $display("  ok    %0s: 0x%05x faults", label, address);
                else begin
                    $display("  FAIL  %0s: 0x%05x gives 0x%08x (hit %0d), expected a fault", label, address, d, h);
                    failures = failures + 1;
                end
            end else begin
                if (h && d == memory[address] && !memory_poisoned[address] && parity_errors == errors_before)
                    $display("  ok    %0s: 0x%05x gives 0x%08x after %0d fetches", label, address, d, tries);
                else begin
                    $display("  FAIL  %0s: 0x%05x gives 0x%08x (hit %0d fault %0d, %0d L1I parity errors), memory holds 0x%08x",
                             label, address, d, h, f, parity_errors - errors_before, memory[address]);
                    failures = failures + 1;
                end
            end
        end
    endtask

    // a store to an installed line updates its word, so the fetch hits with no refill
    task automatic expect_stored_word(input [8*48-1:0] label, input [19:0] address);
        integer refills_seen;
        begin
            refills_seen = refills;
            expect_word(label, address, 0);
            if (refills != refills_seen) begin
                $display("  FAIL  %0s: 0x%05x needed %0d refills, the store did not update the cached line", label, address, refills - refills_seen);
                failures = failures + 1;
            end
        end
    endtask

    task automatic restart;
        integer address;
        begin
            reset_n = 0;
            for (address = changed_low; address <= changed_high; address = address + 1) begin
                memory[address] = 32'h1000_0000 ^ address;
                memory_poisoned[address] = 0;
                bad_line[address / 4] = 0;
            end
            changed_low = 1048576;
            changed_high = -1;
            repeat (3) @(negedge clock);
            reset_n = 1;
            @(negedge clock);
            while (sweep_busy) @(negedge clock);
        end
    endtask

    task automatic poke_tag(input way, input [5:0] row, input [11:0] tag, input valid);
        reg [13:0] entry;
        begin
            entry = {tag, valid, ^{tag, valid}};
            if (way) dut.u_tag.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row][45:32] = entry;
            else dut.u_tag.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row][13:0] = entry;
        end
    endtask

    function automatic way_holds(input way, input [5:0] row, input [11:0] tag);
        reg [47:0] entry;
        begin
            entry = dut.u_tag.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            way_holds = way ? entry[33] && entry[45:34] == tag : entry[1] && entry[13:2] == tag;
        end
    endfunction

    // A fault without an L1I parity error means that the line was refilled from memory and
    // never held the poisoned word.
    task automatic expect_poisoned_word(input [8*48-1:0] label, input [19:0] address);
        integer errors_seen;
        begin
            errors_seen = parity_errors;
            expect_word(label, address, 1);
            if (parity_errors == errors_seen) begin
                $display("  FAIL  %0s: 0x%05x faults with no L1I parity error, the store did not reach the cached line", label, address);
                failures = failures + 1;
            end
        end
    endtask

    // a fetch that misses, left at the first cycle of its refill request
    task automatic miss_into_request(input [19:0] address);
        reg h, f;
        reg [31:0] d;
        integer waited;
        begin
            fetch_once(address, h, f, d);
            waited = 0;
            @(negedge clock);
            while (dut.state != 3'd2 && waited < 8) begin
                @(negedge clock);
                waited = waited + 1;
            end
            if (dut.state != 3'd2) begin
                $display("  FAIL  0x%05x: no refill request after the fetch (hit %0d fault %0d)", address, h, f);
                failures = failures + 1;
            end
        end
    endtask

    // One flush cycle, placed against the store being presented. The point is the handshake (0),
    // the snoop's WAIT, COMPARE or WRITE state (1 to 3) or the end of the snoop (4). Note that a
    // poisoned store has its handshake only once its snoop is over.
    function automatic [8*20-1:0] flush_point(input integer meet);
        case (meet)
            0: flush_point = "the handshake";
            1: flush_point = "WAIT";
            2: flush_point = "COMPARE";
            3: flush_point = "WRITE";
            default: flush_point = "the end of the snoop";
        endcase
    endfunction

    task automatic flush_at(input [19:0] address, input integer meet, input front);
        integer waited;
        reg met;
        begin
            waited = 0;
            met = 0;
            #4;
            while (!met && waited < 12) begin
                case (meet)
                    0: met = snoop_valid && snoop_ready;
                    4: met = !snoop_valid && dut.snoop_state == 2'd0 && !dut.queue_valid[0];
                    default: met = dut.snoop_state == meet && dut.snoop_hold_address == address;
                endcase
                if (!met) begin
                    @(negedge clock);
                    #4;
                    waited = waited + 1;
                end
            end
            if (!met) begin
                $display("  FAIL  the store never reached the flush point %0d, flushed %0d cycles later", meet, waited);
                failures = failures + 1;
            end
            flush = 1;
            flush_front = front;
            @(posedge clock);
            #1 flush = 0;
            flush_front = 0;
        end
    endtask

    // miss, held request, store and flush
    // The ordering unit holds a request for 40 cycles, longer than any store and flush placed here.
    task automatic flush_during_request(input [19:0] line_address, input [19:0] address, input [31:0] data, input poison,
                                        input integer start, input integer meet, input front, input unsettled, output dropped);
        integer refills_seen;
        begin
            if (unsettled) fetch_settled = 0;
            else request_delay = 40;
            refills_seen = refills;
            miss_into_request(line_address);
            repeat (start) @(negedge clock);
            fork
                do_snoop(address, data, poison);
                flush_at(address, meet, front);
            join
            @(negedge clock);
            dropped = dut.state == 3'd0 && refills == refills_seen;
            fetch_settled = 1;
            wait_plan;
            request_delay = 0;
        end
    endtask

    // a store, then a fetch of its word in the first cycles after the handshake
    task automatic store_then_fetch(input [8*48-1:0] label, input [19:0] address, input [31:0] data, input integer delay);
        reg h, f;
        reg [31:0] d;
        begin
            @(negedge clock);
            snoop_valid = 1;
            snoop_address = address;
            snoop_data = data;
            snoop_poison = 0;
            #4;
            while (!snoop_ready) begin
                @(negedge clock);
                #4;
            end
            store_word(address, data, 0);
            @(posedge clock);
            #1 snoop_valid = 0;
            repeat (delay) @(posedge clock);
            fetch_once(address, h, f, d);
            if (h && d == data && !f) $display("  ok    %0s: 0x%05x gives 0x%08x, fetch %0d cycles after the handshake", label, address, d, delay);
            else begin
                $display("  FAIL  %0s: 0x%05x gives 0x%08x (hit %0d fault %0d), fetch %0d cycles after the handshake, stored 0x%08x",
                         label, address, d, h, f, delay, data);
                failures = failures + 1;
                wait_plan;
            end
        end
    endtask

    // Fetches of one line, word after word, until the burst is over. A fetch that does not
    // hit is repeated, as the core does after a retry. Every hit must give the word that
    // memory holds, since no store touches the line.
    reg burst_running = 0;
    integer burst_fetches = 0;
    integer burst_hits = 0;
    integer burst_overlaps = 0;
    always @(posedge clock) if (burst_running && dut.fetch_issue && dut.snoop_state != 0) burst_overlaps = burst_overlaps + 1;

    task automatic fetch_during_burst(input [19:0] line);
        reg h, f;
        reg [31:0] d;
        reg [19:0] address;
        integer index;
        begin
            index = 0;
            while (burst_running) begin
                address = {line[19:2], index[1:0]};
                fetch_once(address, h, f, d);
                burst_fetches = burst_fetches + 1;
                if (h) begin
                    @(posedge clock);
                    #1 if (fetch_retry) h = 0;
                end
                if (h && !f) begin
                    burst_hits = burst_hits + 1;
                    index = index + 1;
                    if (d != memory[address]) begin
                        $display("  FAIL  fetch during the burst: 0x%05x gives 0x%08x, memory holds 0x%08x", address, d, memory[address]);
                        failures = failures + 1;
                    end
                end else if (f) begin
                    $display("  FAIL  fetch during the burst: 0x%05x faults", address);
                    failures = failures + 1;
                    index = index + 1;
                end else begin
                    @(negedge clock);
                    while (fetch_retry || dut.state != 0) @(negedge clock);
                end
            end
        end
    endtask

    // word stores back to back, in the given order of lines
    task automatic store_burst(input [11:0] tag, input [5:0] first_row, input interleaved, input [31:0] seed);
        integer step;
        reg [5:0] row;
        reg [1:0] word;
        begin
            for (step = 0; step < 16; step = step + 1) begin
                row = interleaved ? first_row + step % 4 : first_row + step / 4;
                word = interleaved ? step / 4 : step % 4;
                do_snoop(word_of(tag, row, word), seed + step, 0);
            end
            while (snoop_valid || dut.snoop_state != 0 || dut.queue_valid[0]) @(negedge clock);
            burst_running = 0;
        end
    endtask

    function automatic [11:0] way_tag(input way, input [5:0] row);
        reg [47:0] entry;
        begin
            entry = dut.u_tag.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[row];
            way_tag = way ? entry[45:34] : entry[13:2];
        end
    endfunction

    // streaming fetch counts
    reg [19:0] stream_line [0:5];
    integer stream_cycles = 0;
    integer stream_fetches = 0;
    integer stream_hits = 0;
    integer stream_write_issues = 0;
    integer stream_both_ways = 0;
    integer stream_retries = 0;

    // The next word is requested in the cycle after each issue, and with several lines the
    // next line follows word 3. A hit is counted and checked only when the next cycle brings
    // no retry, because a parity error is retried one cycle after its hit.
    task automatic stream_during_burst(input integer line_count);
        reg [19:0] address;
        integer line;
        integer index;
        reg issued;
        reg f2_issued, f3_issued;
        reg [19:0] f2_address, f3_address;
        reg held;
        reg [19:0] held_address;
        reg [31:0] held_data, held_expected;
        begin
            address = stream_line[0];
            line = 0;
            f2_issued = 0;
            f3_issued = 0;
            held = 0;
            while (burst_running || f2_issued || f3_issued || held) begin
                @(negedge clock);
                fetch_request = burst_running;
                fetch_address = address;
                #4;
                issued = fetch_request && fetch_ready;
                if (fetch_request) stream_cycles = stream_cycles + 1;

                if (fetch_retry) begin
                    // the retry flushes F2 and F3, and fetching restarts at the failed word
                    stream_retries = stream_retries + 1;
                    held = 0;
                    f2_issued = 0;
                    address = fetch_retry_address;
                    for (index = 0; index < line_count; index = index + 1)
                        if (stream_line[index][19:2] == address[19:2]) line = index;
                end else begin
                    if (held) begin
                        stream_hits = stream_hits + 1;
                        if (held_data !== held_expected) begin
                            $display("  FAIL  streaming fetch: 0x%05x gives 0x%08x, memory holds 0x%08x", held_address, held_data, held_expected);
                            failures = failures + 1;
                        end
                    end
                    if (fetch_hit && !f3_issued) begin
                        $display("  FAIL  streaming fetch: a hit in F3 with no fetch issued two cycles before");
                        failures = failures + 1;
                    end
                    held = f3_issued && fetch_hit;
                    held_address = f3_address;
                    held_data = fetch_instruction;
                    held_expected = memory[f3_address];

                    if (issued) begin
                        stream_fetches = stream_fetches + 1;
                        if (dut.snoop_state == 2'd3) stream_write_issues = stream_write_issues + 1;
                        if (dut.read_way0 && dut.read_way1) stream_both_ways = stream_both_ways + 1;
                        if (address[1:0] == 2'd3 && line_count > 1) line = (line + 1) % line_count;
                        address = {stream_line[line][19:2], address[1:0] + 2'd1};
                    end
                end

                f3_issued = f2_issued;
                f3_address = f2_address;
                f2_issued = issued;
                f2_address = fetch_address;
            end
            fetch_request = 0;
            while (fetch_retry || dut.state != 0) @(negedge clock);
        end
    endtask

    integer cycle;
    integer windows_before;
    integer refills_before;
    integer errors_before;
    reg [19:0] fetched_line;
    integer stream_count;
    reg h, f;
    reg [31:0] d;
    integer tries;
    integer variant;
    reg [11:0] victim_tag;
    reg [11:0] other_tag;
    reg [19:0] store_address;
    reg way;
    reg poison;
    reg unsettled;
    reg dropped;
    integer meet;
    integer delay;
    localparam [5:0] ROW = 6'h05;
    localparam LAST_WORD = FILL_DELAY + 2;
    localparam [5:0] OTHER_ROW = 6'h06;

    // lines 0x001 and 0x002 in ways 0 and 1 of ROW, the next refill of ROW aimed at the given way
    task automatic lay_out_row(input victim_way);
        begin
            restart;
            expect_word("way 0 installed", word_of(12'h001, ROW, 0), 0);
            expect_word("way 1 installed", word_of(12'h002, ROW, 0), 0);
            if (victim_way) expect_word("toggle the replacement way", word_of(12'h004, OTHER_ROW, 0), 0);
        end
    endtask

    initial begin
        // A snoop of the old buffer word completes in STATE_TAG of a failed refill. The old
        // word's fault is never taken, as for a fetch on a wrong path, so its entry stays valid.
        $display("e11_buffer");
        windows_before = e11_windows;
        for (cycle = LAST_WORD - 2; cycle <= LAST_WORD + 2; cycle = cycle + 1) begin
            restart;
            mark_bad_line({12'h003, ROW});
            fetch_once(word_of(12'h003, ROW, 0), h, f, d);
            while (dut.state == 0) @(negedge clock);
            while (dut.state != 0) @(negedge clock);
            if (dut.buffer_valid && dut.buffer_fault && dut.buffer_address == word_of(12'h003, ROW, 0))
                $display("  ok    first failed fill, buffer loaded with 0x%05x", dut.buffer_address);
            else begin
                $display("  FAIL  first failed fill: buffer valid %0d fault %0d address 0x%05x", dut.buffer_valid, dut.buffer_fault, dut.buffer_address);
                failures = failures + 1;
            end
            plan_count = 1;
            plan_cycle = cycle;
            plan_address[0] = word_of(12'h003, ROW, 0);
            plan_data[0] = 32'hBAD0_0011;
            fetch_word(word_of(12'h003, ROW, 1), h, f, d, tries);
            wait_plan;
            expect_word("failed word after the snoop in STATE_TAG", word_of(12'h003, ROW, 1), 1);
        end
        // the store must complete in the reload cycle at least once, or the run shows nothing
        $display("  e11 windows hit: %0d", e11_windows - windows_before);
        if (e11_windows == windows_before) begin
            $display("  FAIL  e11_buffer: no store completed in STATE_TAG");
            failures = failures + 1;
        end

        // a store to the failed word itself, landing at each cycle of the refill
        $display("e11_own_word");
        for (cycle = 0; cycle <= FILL_DELAY + 9; cycle = cycle + 1) begin
            restart;
            mark_bad_line({12'h003, ROW});
            expect_word("first failed fill", word_of(12'h003, ROW, 0), 1);
            plan_count = 1;
            plan_cycle = cycle;
            plan_address[0] = word_of(12'h003, ROW, 1);
            plan_data[0] = 32'h5700_0000 + cycle;
            windows_before = e11_windows;
            fetch_word(word_of(12'h003, ROW, 1), h, f, d, tries);
            wait_plan;
            fetch_word(word_of(12'h003, ROW, 1), h, f, d, tries);
            $display("  store started %2d cycles after acceptance (words at %0d to %0d), state %0d at handshake: fetch %s, e11 window %0d",
                     cycle, LAST_WORD - 3, LAST_WORD, handshake_state, f ? "faults" : (h ? "hits" : "misses"), e11_windows - windows_before);
            if (h) $display("    word 0x%08x, memory 0x%08x", d, memory[word_of(12'h003, ROW, 1)]);
        end

        // two snoops back to back across STATE_TAG
        $display("back_to_back");
        restart;
        mark_bad_line({12'h003, ROW});
        expect_word("first failed fill", word_of(12'h003, ROW, 0), 1);
        plan_count = 2;
        plan_cycle = LAST_WORD;
        plan_address[0] = word_of(12'h003, ROW, 0);
        plan_data[0] = 32'hBAD0_0021;
        plan_address[1] = word_of(12'h003, ROW, 1);
        plan_data[1] = 32'h600D_0022;
        fetch_word(word_of(12'h003, ROW, 1), h, f, d, tries);
        wait_plan;
        fetch_word(word_of(12'h003, ROW, 1), h, f, d, tries);
        if (h && d == 32'h600D_0022) $display("  ok    second store reaches the reloaded buffer: 0x%08x", d);
        else begin
            $display("  FAIL  second store: hit %0d fault %0d data 0x%08x", h, f, d);
            failures = failures + 1;
        end

        // a store to the victim line during the refill, at each cycle
        $display("e12_victim");
        for (cycle = 0; cycle <= FILL_DELAY + 6; cycle = cycle + 1) begin
            restart;
            expect_word("victim installed", word_of(12'h001, ROW, 0), 0);
            expect_word("other way installed", word_of(12'h002, ROW, 0), 0);
            plan_count = 1;
            plan_cycle = cycle;
            plan_address[0] = word_of(12'h001, ROW, 2);
            plan_data[0] = 32'hBAD0_1200 + cycle;
            windows_before = e12_windows;
            $display("  store to the victim started %0d cycles after acceptance", cycle);
            fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
            wait_plan;
            if (dut.fill_way != 0) $display("  note: fill way %0d", dut.fill_way);
            expect_word("new line after the refill", word_of(12'h003, ROW, 0), 0);
            for (k = 1; k < 4; k = k + 1) expect_word("new line after the refill", word_of(12'h003, ROW, k), 0);
            $display("  e12 windows hit: %0d", e12_windows - windows_before);
            expect_word("victim refetched after its eviction", word_of(12'h001, ROW, 2), 0);
            expect_word("other way", word_of(12'h002, ROW, 0), 0);
        end

        // a victim snooped again straight after the refill, through the shortcut
        $display("victim_twice");
        restart;
        expect_word("victim installed", word_of(12'h001, ROW, 0), 0);
        expect_word("other way installed", word_of(12'h002, ROW, 0), 0);
        plan_count = 2;
        plan_cycle = LAST_WORD - 1;
        plan_address[0] = word_of(12'h001, ROW, 2);
        plan_data[0] = 32'hBAD0_1301;
        plan_address[1] = word_of(12'h001, ROW, 3);
        plan_data[1] = 32'hBAD0_1302;
        fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
        wait_plan;
        for (k = 0; k < 4; k = k + 1) expect_word("new line", word_of(12'h003, ROW, k), 0);
        @(negedge clock);
        do_snoop(word_of(12'h001, ROW, 2), 32'hBAD0_1303, 0);
        for (k = 0; k < 4; k = k + 1) expect_word("new line after a later victim store", word_of(12'h003, ROW, k), 0);

        // stores to the fill way at another row, and to the other way at the refill's row
        $display("other_rows");
        for (cycle = 0; cycle <= FILL_DELAY + 6; cycle = cycle + 3) begin
            restart;
            expect_word("victim", word_of(12'h001, ROW, 0), 0);
            expect_word("other way", word_of(12'h002, ROW, 0), 0);
            expect_word("fill way, other row", word_of(12'h004, OTHER_ROW, 0), 0);
            expect_word("other way, other row", word_of(12'h005, OTHER_ROW, 0), 0);
            plan_count = 2;
            plan_cycle = cycle;
            plan_address[0] = word_of(12'h004, OTHER_ROW, 1);
            plan_data[0] = 32'h600D_1401;
            plan_address[1] = word_of(12'h002, ROW, 1);
            plan_data[1] = 32'h600D_1402;
            $display("  stores started %0d cycles after acceptance", cycle);
            fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
            wait_plan;
            expect_stored_word("fill way, other row, stored", word_of(12'h004, OTHER_ROW, 1));
            expect_stored_word("other way, refill row, stored", word_of(12'h002, ROW, 1));
            for (k = 0; k < 4; k = k + 1) expect_word("new line", word_of(12'h003, ROW, k), 0);
        end

        // a duplicate tag in the two ways of the refill's row, as only a double upset could leave
        $display("duplicate_tag");
        restart;
        expect_word("way 0", word_of(12'h001, ROW, 0), 0);
        expect_word("way 1", word_of(12'h002, ROW, 0), 0);
        expect_word("toggle the replacement way", word_of(12'h004, OTHER_ROW, 0), 0);
        poke_tag(0, ROW, 12'h002, 1);
        plan_count = 1;
        plan_cycle = LAST_WORD - 2;
        plan_address[0] = word_of(12'h002, ROW, 1);
        plan_data[0] = 32'hBAD0_1501;
        fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
        wait_plan;
        $display("  fill way %0d", dut.fill_way);
        for (k = 0; k < 4; k = k + 1) expect_word("new line", word_of(12'h003, ROW, k), 0);

        // a store to the victim while the request waits in STATE_REQUEST, plain and poisoned
        $display("victim_in_request");
        for (cycle = 0; cycle < 2; cycle = cycle + 1) begin
            restart;
            expect_word("victim installed", word_of(12'h001, ROW, 0), 0);
            expect_word("other way installed", word_of(12'h002, ROW, 0), 0);
            request_delay = 8;
            plan_on_request = 1;
            plan_poison = cycle;
            plan_count = 1;
            plan_cycle = 2;
            plan_address[0] = word_of(12'h001, ROW, 2);
            plan_data[0] = 32'hBAD0_1600 + cycle;
            fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
            wait_plan;
            $display("  %0s store, state %0d at handshake", cycle ? "poisoned" : "plain", handshake_state);
            request_delay = 0;
            plan_on_request = 0;
            plan_poison = 0;
            for (k = 0; k < 4; k = k + 1) expect_word("new line", word_of(12'h003, ROW, k), 0);
            expect_word("victim refetched", word_of(12'h001, ROW, 2), cycle);
            expect_word("other way", word_of(12'h002, ROW, 0), 0);
        end

        // Poisoned stores to the victim and then to the other way, started at each cycle of the
        // refill, with the victim in way 0, in way 1, and in way 1 with its tag also in way 0.
        // Only the copied tag gives a poisoned hit two ways to choose from.
        $display("poisoned_victim");
        for (variant = 0; variant < 3; variant = variant + 1) begin
            for (cycle = 0; cycle <= FILL_DELAY + 6; cycle = cycle + 1) begin
                restart;
                expect_word("way 0 installed", word_of(12'h001, ROW, 0), 0);
                expect_word("way 1 installed", word_of(12'h002, ROW, 0), 0);
                if (variant > 0) expect_word("toggle the replacement way", word_of(12'h004, OTHER_ROW, 0), 0);
                if (variant == 2) poke_tag(0, ROW, 12'h002, 1);
                victim_tag = variant > 0 ? 12'h002 : 12'h001;
                other_tag = variant == 1 ? 12'h001 : 12'h002;
                plan_poison = 1;
                plan_count = 2;
                plan_cycle = cycle;
                plan_address[0] = word_of(victim_tag, ROW, 2);
                plan_data[0] = 32'hBAD0_1900 + cycle;
                plan_address[1] = word_of(other_tag, ROW, 1);
                plan_data[1] = 32'hBAD0_1980 + cycle;
                $display("  victim in way %0d%0s, stores started %0d cycles after acceptance",
                         variant > 0, variant == 2 ? " and its tag in way 0" : "", cycle);
                fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
                wait_plan;
                plan_poison = 0;
                if (dut.fill_way != (variant > 0)) begin
                    $display("  FAIL  fill way %0d, not the victim's", dut.fill_way);
                    failures = failures + 1;
                end
                for (k = 0; k < 4; k = k + 1) expect_word("new line", word_of(12'h003, ROW, k), 0);
                expect_word("victim, stored poisoned", word_of(victim_tag, ROW, 2), 1);
                expect_word("other way, stored poisoned", word_of(other_tag, ROW, 1), 1);
            end
        end

        // a store to the line just refilled, once the refill is over
        $display("refilled_line");
        restart;
        expect_word("victim", word_of(12'h001, ROW, 0), 0);
        expect_word("other way", word_of(12'h002, ROW, 0), 0);
        expect_word("new line", word_of(12'h003, ROW, 0), 0);
        @(negedge clock);
        do_snoop(word_of(12'h003, ROW, 1), 32'h600D_1701, 0);
        expect_stored_word("new line, stored after the refill", word_of(12'h003, ROW, 1));

        // stores to cached lines through the tag read, each followed at once by a tagged fetch of the word
        $display("fetch_after_store");
        restart;
        expect_word("way 0", word_of(12'h001, ROW, 0), 0);
        expect_word("way 1", word_of(12'h002, ROW, 0), 0);
        for (cycle = 0; cycle < 3; cycle = cycle + 1) begin
            store_then_fetch("way 0 word", word_of(12'h001, ROW, 1), 32'h600D_1800 + cycle, cycle);
            store_then_fetch("way 1 word", word_of(12'h002, ROW, 2), 32'h600D_1810 + cycle, cycle);
        end

        // Bursts of stores to four lines held in way 0, line after line and row after row, while
        // the line held in way 1 at the first of those rows is fetched in the same cycles. A
        // third burst fetches a way 0 line at another row, whose reads must wait for each write.
        $display("other_way_burst");
        for (variant = 0; variant < 3; variant = variant + 1) begin
            restart;
            for (k = 0; k < 5; k = k + 1) expect_word("way 0 line", word_of(12'h001, ROW + k, 0), 0);
            expect_word("way 1 line", word_of(12'h002, ROW, 0), 0);
            for (k = 0; k < 5; k = k + 1)
                if (way_tag(0, ROW + k) != 12'h001 || (k == 0 && way_tag(1, ROW) != 12'h002)) begin
                    $display("  FAIL  row 0x%02x holds tags 0x%03x and 0x%03x, not the lines laid out for the burst", ROW + k, way_tag(0, ROW + k), way_tag(1, ROW + k));
                    failures = failures + 1;
                end
            fetched_line = variant == 2 ? word_of(12'h001, ROW + 4, 0) : word_of(12'h002, ROW, 0);
            refills_before = refills;
            errors_before = parity_errors;
            burst_fetches = 0;
            burst_hits = 0;
            burst_overlaps = 0;
            burst_running = 1;
            fork
                store_burst(12'h001, ROW, variant == 1, 32'h600D_2000 + 32'h100 * variant);
                fetch_during_burst(fetched_line);
            join
            $display("  %0s, line 0x%05x fetched: %0d fetches during the burst, %0d issued while a snoop was under way, %0d hits, %0d refills, %0d L1I parity errors",
                     variant == 1 ? "row after row" : "line after line", fetched_line, burst_fetches, burst_overlaps, burst_hits,
                     refills - refills_before, parity_errors - errors_before);
            if (burst_hits == 0 || refills != refills_before || parity_errors != errors_before) begin
                $display("  FAIL  the burst needs at least one hit of the fetched line, with no refill and no parity error");
                failures = failures + 1;
            end
            for (k = 0; k < 16; k = k + 1) expect_stored_word("stored word", word_of(12'h001, ROW + k / 4, k % 4));
            for (k = 0; k < 4; k = k + 1) expect_stored_word("fetched line", {fetched_line[19:2], k[1:0]});
        end

        // The bursts of other_way_burst while a fetch is requested in every cycle, as the core
        // does while its queue has room. The fetches go to the way 1 line at ROW, to a way 0
        // line at ROW + 4, or to six lines of both ways in turn. Six lines are more than the
        // known lines hold, so the first fetches of each line read both ways.
        $display("streaming_burst");
        for (variant = 0; variant < 6; variant = variant + 1) begin
            restart;
            for (k = 0; k < 7; k = k + 1) expect_word("way 0 line", word_of(12'h001, ROW + k, 0), 0);
            for (k = 0; k < 3; k = k + 1) expect_word("way 1 line", word_of(12'h002, ROW + k, 0), 0);
            for (k = 0; k < 7; k = k + 1)
                if (way_tag(0, ROW + k) != 12'h001 || (k < 3 && way_tag(1, ROW + k) != 12'h002)) begin
                    $display("  FAIL  row 0x%02x holds tags 0x%03x and 0x%03x, not the lines laid out for the burst", ROW + k, way_tag(0, ROW + k), way_tag(1, ROW + k));
                    failures = failures + 1;
                end

            for (k = 0; k < 6; k = k + 1)
                stream_line[k] = k % 2 ? word_of(12'h001, ROW + 4 + k / 2, 0) : word_of(12'h002, ROW + k / 2, 0);
            if (variant / 2 == 1) stream_line[0] = stream_line[1];
            stream_count = variant / 2 == 2 ? 6 : 1;

            refills_before = refills;
            errors_before = parity_errors;
            stream_cycles = 0;
            stream_fetches = 0;
            stream_hits = 0;
            stream_write_issues = 0;
            stream_both_ways = 0;
            stream_retries = 0;
            burst_running = 1;
            fork
                store_burst(12'h001, ROW, variant % 2, 32'h600D_2400 + 32'h100 * variant);
                stream_during_burst(stream_count);
            join
            $display("  %0s, %0s: %0d fetches in %0d cycles, %0d issued in the write state, %0d reading both ways, %0d hits, %0d retries, %0d refills, %0d L1I parity errors",
                     variant / 2 == 0 ? "way 1 line" : (variant / 2 == 1 ? "way 0 line" : "six lines"),
                     variant % 2 ? "row after row" : "line after line", stream_fetches, stream_cycles, stream_write_issues,
                     stream_both_ways, stream_hits, stream_retries, refills - refills_before, parity_errors - errors_before);
            if (stream_hits == 0 || refills != refills_before || parity_errors != errors_before) begin
                $display("  FAIL  the burst needs hits of the fetched lines, with no refill and no parity error");
                failures = failures + 1;
            end
            if (variant / 2 == 0 && stream_write_issues == 0) begin
                $display("  FAIL  no fetch of the way 1 line issued in the write state of a way 0 store");
                failures = failures + 1;
            end
            if (variant / 2 == 2 && stream_both_ways == 0) begin
                $display("  FAIL  no fetch read both ways during the burst");
                failures = failures + 1;
            end

            for (k = 0; k < 16; k = k + 1) expect_stored_word("stored word", word_of(12'h001, ROW + k / 4, k % 4));
            for (k = 0; k < 4 * stream_count; k = k + 1) expect_stored_word("fetched line", {stream_line[k / 4][19:2], k[1:0]});
        end

        // victim stores in a request dropped by a flush
        $display("victim_drop");
        for (variant = 0; variant < 8; variant = variant + 1) begin
            way = variant[0];
            poison = variant[1];
            unsettled = variant[2];
            victim_tag = way ? 12'h002 : 12'h001;
            other_tag = way ? 12'h001 : 12'h002;
            for (cycle = 0; cycle < 6; cycle = cycle + 1) begin
                for (meet = 0; meet < 5; meet = meet + 1) begin
                    lay_out_row(way);
                    store_address = word_of(victim_tag, ROW, 2);
                    $display("  victim in way %0d, %0s store at cycle %0d of a request held by %0s, %0s flush at %0s",
                             way, poison ? "poisoned" : "plain", cycle, unsettled ? "an unsettled fetch" : "the ordering unit",
                             (cycle + meet) % 2 ? "redirect" : "trap", flush_point(meet));
                    flush_during_request(word_of(12'h003, ROW, 0), store_address, 32'hBAD0_3000 + 32'h100 * variant + 32'h10 * cycle + meet,
                                         poison, cycle, meet, (cycle + meet) % 2, unsettled, dropped);
                    if (!dropped) begin
                        $display("  FAIL  the request was not dropped");
                        failures = failures + 1;
                    end
                    if (!way_holds(way, ROW, victim_tag)) begin
                        $display("  FAIL  way %0d of row 0x%02x no longer holds the victim 0x%03x", way, ROW, victim_tag);
                        failures = failures + 1;
                    end
                    expect_stored_word("victim, other word", word_of(victim_tag, ROW, 0));
                    if (poison) expect_poisoned_word("victim, stored poisoned", store_address);
                    else expect_stored_word("victim, stored", store_address);
                    expect_stored_word("other way", word_of(other_tag, ROW, 0));
                    for (k = 0; k < 4; k = k + 1) expect_word("new line, fetched again", word_of(12'h003, ROW, k), 0);
                end
            end
        end

        // flushes against a store to the refill's own line
        // From the store's compare on, the request must stay. A poisoned store's handshake
        // follows its write, so a flush there is refused too.
        $display("own_line_flush");
        for (variant = 0; variant < 8; variant = variant + 1) begin
            way = variant[0];
            poison = variant[1];
            unsettled = variant[2];
            victim_tag = way ? 12'h002 : 12'h001;
            other_tag = way ? 12'h001 : 12'h002;
            for (cycle = 0; cycle < 3; cycle = cycle + 1) begin
                for (meet = 0; meet < 5; meet = meet + 1) begin
                    lay_out_row(way);
                    store_address = word_of(12'h003, ROW, cycle + 1);
                    $display("  victim in way %0d, %0s store to word %0d at cycle %0d of a request held by %0s, %0s flush at %0s",
                             way, poison ? "poisoned" : "plain", cycle + 1, cycle, unsettled ? "an unsettled fetch" : "the ordering unit",
                             (cycle + meet) % 2 ? "redirect" : "trap", flush_point(meet));
                    flush_during_request(word_of(12'h003, ROW, 0), store_address, 32'h600D_3000 + 32'h100 * variant + 32'h10 * cycle + meet,
                                         poison, cycle, meet, (cycle + meet) % 2, unsettled, dropped);
                    if (dropped != (meet == 1 || (meet == 0 && !poison))) begin
                        $display("  FAIL  the request was %0s", dropped ? "dropped" : "not dropped");
                        failures = failures + 1;
                    end
                    if (dropped) begin
                        expect_stored_word("victim", word_of(victim_tag, ROW, 0));
                        expect_stored_word("other way", word_of(other_tag, ROW, 0));
                        if (poison) expect_word("new line, stored poisoned", store_address, 1);
                        else for (k = 0; k < 4; k = k + 1) expect_word("new line, fetched again", word_of(12'h003, ROW, k), 0);
                    end else begin
                        if (dut.fill_way != way) begin
                            $display("  FAIL  fill way %0d, not the victim's", dut.fill_way);
                            failures = failures + 1;
                        end
                        if (poison) expect_word("new line, stored poisoned", store_address, 1);
                        else for (k = 0; k < 4; k = k + 1) expect_stored_word("new line", word_of(12'h003, ROW, k));
                        expect_stored_word("other way", word_of(other_tag, ROW, 0));
                        expect_word("victim refetched", word_of(victim_tag, ROW, 0), 0);
                    end
                end
            end
        end

        // row stores against the acceptance delay
        // A victim store that compares in the acceptance cycle must not be written. When the fill
        // starts in the next cycle, that write would come after the new line's words and stay.
        // A store to the other way's line in the same cycle must still be written.
        $display("row_store_at_acceptance");
        for (variant = 0; variant < 16; variant = variant + 1) begin
            way = variant[0];
            poison = variant[1];
            victim_tag = way ? 12'h002 : 12'h001;
            other_tag = way ? 12'h001 : 12'h002;
            windows_before = acceptance_windows;
            for (delay = 0; delay < 7; delay = delay + 1) begin
                for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
                    lay_out_row(way);
                    store_address = word_of(variant[3] ? other_tag : victim_tag, ROW, cycle);
                    request_delay = delay;
                    fill_delay = variant[2] ? 1 : FILL_DELAY;
                    plan_on_request = 1;
                    plan_poison = poison;
                    plan_count = 1;
                    plan_cycle = cycle;
                    plan_address[0] = store_address;
                    plan_data[0] = 32'hBAD0_3800 + 32'h100 * variant + 32'h10 * delay + cycle;
                    fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
                    wait_plan;
                    $display("  victim in way %0d, %0s store to the %0s %0d cycles after the request, taken after %0d, fill after %0d: state %0d at handshake",
                             way, poison ? "poisoned" : "plain", variant[3] ? "other way" : "victim", cycle, delay, fill_delay, handshake_state);
                    request_delay = 0;
                    fill_delay = FILL_DELAY;
                    plan_on_request = 0;
                    plan_poison = 0;
                    if (dut.fill_way != way) begin
                        $display("  FAIL  fill way %0d, not the victim's", dut.fill_way);
                        failures = failures + 1;
                    end
                    for (k = 0; k < 4; k = k + 1) expect_stored_word("new line", word_of(12'h003, ROW, k));
                    if (variant[3]) begin
                        if (poison) expect_poisoned_word("other way, stored poisoned", store_address);
                        else expect_stored_word("other way, stored", store_address);
                        expect_word("victim refetched", word_of(victim_tag, ROW, cycle), 0);
                    end else begin
                        expect_stored_word("other way", word_of(other_tag, ROW, 0));
                        expect_word("victim refetched", store_address, poison);
                    end
                end
            end
            $display("  acceptance windows hit: %0d", acceptance_windows - windows_before);
            if (acceptance_windows == windows_before) begin
                $display("  FAIL  no store compared in the cycle its request was taken");
                failures = failures + 1;
            end
        end

        // stores to the refill's own line after acceptance, with the usual and the fastest fill
        $display("own_line_in_fill");
        for (variant = 0; variant < 4; variant = variant + 1) begin
            way = variant[0];
            victim_tag = way ? 12'h002 : 12'h001;
            other_tag = way ? 12'h001 : 12'h002;
            fill_delay = variant[1] ? 1 : FILL_DELAY;
            for (cycle = 0; cycle <= fill_delay + 6; cycle = cycle + 1) begin
                lay_out_row(way);
                store_address = word_of(12'h003, ROW, cycle % 4);
                plan_count = 1;
                plan_cycle = cycle;
                plan_address[0] = store_address;
                plan_data[0] = 32'h600D_3A00 + 32'h100 * variant + cycle;
                $display("  victim in way %0d, store to word %0d started %0d cycles after acceptance, fill after %0d",
                         way, cycle % 4, cycle, fill_delay);
                fetch_word(word_of(12'h003, ROW, 0), h, f, d, tries);
                wait_plan;
                for (k = 0; k < 4; k = k + 1) expect_stored_word("new line", word_of(12'h003, ROW, k));
                expect_stored_word("other way", word_of(other_tag, ROW, 0));
                expect_word("victim refetched", word_of(victim_tag, ROW, 0), 0);
            end
        end
        fill_delay = FILL_DELAY;

        // victim stores after a store to the refill's own line
        // The own word claims the victim's row before acceptance, so the victim store to the same
        // word must miss, and a flush no longer drops the request.
        $display("victim_after_own_store");
        for (variant = 0; variant < 6; variant = variant + 1) begin
            way = variant % 2;
            meet = variant / 2 == 1 ? 2 : 4;
            victim_tag = way ? 12'h002 : 12'h001;
            other_tag = way ? 12'h001 : 12'h002;
            for (cycle = 0; cycle < 4; cycle = cycle + 1) begin
                lay_out_row(way);
                store_address = word_of(victim_tag, ROW, cycle);
                $display("  victim in way %0d, stores to word %0d at cycle %0d of the request, %0s", way, cycle, cycle,
                         variant / 2 == 0 ? "no flush" : variant / 2 == 1 ? "flush at the victim's COMPARE" : "flush after the victim store");
                request_delay = 40;
                refills_before = refills;
                miss_into_request(word_of(12'h003, ROW, 0));
                repeat (cycle) @(negedge clock);
                do_snoop(word_of(12'h003, ROW, cycle), 32'h600D_3C00 + 32'h10 * variant + cycle, 0);
                @(negedge clock);
                fork
                    do_snoop(store_address, 32'hBAD0_3C00 + 32'h10 * variant + cycle, 0);
                    if (variant / 2 != 0) flush_at(store_address, meet, cycle % 2);
                join
                wait_plan;
                request_delay = 0;
                if (refills != refills_before + 1) begin
                    $display("  FAIL  %0d refills, the request was dropped", refills - refills_before);
                    failures = failures + 1;
                end
                for (k = 0; k < 4; k = k + 1) expect_stored_word("new line", word_of(12'h003, ROW, k));
                expect_stored_word("other way", word_of(other_tag, ROW, 0));
                expect_word("victim refetched", store_address, 0);
            end
        end

        $display("RESULT %0d failures", failures);
        $finish;
    end

    initial begin
        #20000000;
        $display("RESULT time-out");
        $finish;
    end
endmodule
