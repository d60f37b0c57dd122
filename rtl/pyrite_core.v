module pyrite_core #(
    parameter STORE_BUFFER_ENTRIES = 8
) (
    input         clk_core,
    input         clk_bus,
    input         clk_spi,
    input         core_rst_n,
    input         bus_rst_n,
    input         spi_rst_n,
    input         test_mode,
    input         scan_en,
    input         irq,
    input         spi_cs_n,
    input         spi_mosi,
    output        spi_miso,
    input  [38:0] mem_dq_in,
    output [38:0] mem_dq_out,
    output [38:0] mem_dq_oe,
    output [19:0] mem_addr,
    output        mem_cs_n,
    output        mem_we_n,
    input  [3:0]  scan_in,
    output [3:0]  scan_out
);

    localparam POINTER_WIDTH = (STORE_BUFFER_ENTRIES > 8) ? 5 : 4;
    localparam INDEX_WIDTH = (STORE_BUFFER_ENTRIES > 8) ? 4 : 3;

    // scan chains are stitched by the flow
    assign scan_out = 4'b0000;

    // test clock muxes at the bus and spi roots
    wire clk_bus_root;
    wire clk_spi_root;

    clock_mux u_bus_clock_mux (
        .clock0 (clk_bus),
        .clock1 (clk_core),
        .select (test_mode),
        .clock  (clk_bus_root)
    );

    clock_mux u_spi_clock_mux (
        .clock0 (clk_spi),
        .clock1 (clk_core),
        .select (test_mode),
        .clock  (clk_spi_root)
    );

    // resets
    wire por_n;
    wire core_reset_n;
    wire bus_reset_n;
    wire spi_reset_n;
    wire core_por_n;
    wire bus_por_n;
    wire spi_por_n;

    // power-up is the only time all three reset pins are low together
    assign por_n = core_rst_n | bus_rst_n | spi_rst_n;

    reset_synchronizer u_core_reset (
        .clock            (clk_core),
        .reset_n_pin      (core_rst_n),
        .power_on_reset_n (por_n),
        .test_mode        (test_mode),
        .reset_n          (core_reset_n)
    );

    reset_synchronizer u_bus_reset (
        .clock            (clk_bus_root),
        .reset_n_pin      (bus_rst_n),
        .power_on_reset_n (por_n),
        .test_mode        (test_mode),
        .reset_n          (bus_reset_n)
    );

    reset_synchronizer u_spi_reset (
        .clock            (clk_spi_root),
        .reset_n_pin      (spi_rst_n),
        .power_on_reset_n (por_n),
        .test_mode        (test_mode),
        .reset_n          (spi_reset_n)
    );

    reset_synchronizer u_core_por (
        .clock            (clk_core),
        .reset_n_pin      (por_n),
        .power_on_reset_n (por_n),
        .test_mode        (test_mode),
        .reset_n          (core_por_n)
    );

    reset_synchronizer u_bus_por (
        .clock            (clk_bus_root),
        .reset_n_pin      (por_n),
        .power_on_reset_n (por_n),
        .test_mode        (test_mode),
        .reset_n          (bus_por_n)
    );

    reset_synchronizer u_spi_por (
        .clock            (clk_spi_root),
        .reset_n_pin      (por_n),
        .power_on_reset_n (por_n),
        .test_mode        (test_mode),
        .reset_n          (spi_por_n)
    );

    // interrupt
    wire irq_sync;

    synchronizer #(.WIDTH(1)) u_irq_sync (
        .clock   (clk_core),
        .reset_n (core_reset_n),
        .d       (irq),
        .q       (irq_sync)
    );

    // root clock gates
    wire enable_cpu;
    wire enable_l1i;
    wire enable_l1d;
    wire enable_l2;
    wire enable_order;
    wire enable_config;
    wire enable_mbist;
    wire clock_cpu;
    wire clock_l1i;
    wire clock_l1d;
    wire clock_l2;
    wire clock_order;
    wire clock_config;
    wire clock_mbist;

    clock_gate u_gate_cpu (.clock(clk_core), .enable(enable_cpu), .test_enable(test_mode), .gated_clock(clock_cpu));
    clock_gate u_gate_l1i (.clock(clk_core), .enable(enable_l1i), .test_enable(test_mode), .gated_clock(clock_l1i));
    clock_gate u_gate_l1d (.clock(clk_core), .enable(enable_l1d), .test_enable(test_mode), .gated_clock(clock_l1d));
    clock_gate u_gate_l2 (.clock(clk_core), .enable(enable_l2), .test_enable(test_mode), .gated_clock(clock_l2));
    clock_gate u_gate_order (.clock(clk_core), .enable(enable_order), .test_enable(test_mode), .gated_clock(clock_order));
    clock_gate u_gate_config (.clock(clk_core), .enable(enable_config), .test_enable(test_mode), .gated_clock(clock_config));
    clock_gate u_gate_mbist (.clock(clk_core), .enable(enable_mbist), .test_enable(test_mode), .gated_clock(clock_mbist));

    wire cpu_sleep;
    wire cpu_wake;
    wire memory_busy;
    wire spi_request_pending;
    wire bist_busy;

    wire memory_request;

    clock_control u_clock_control (
        .clock               (clk_core),
        .reset_n             (core_reset_n),
        .cpu_sleep           (cpu_sleep),
        .cpu_wake            (cpu_wake),
        .memory_busy         (memory_busy),
        .memory_request      (memory_request),
        .spi_request_pending (spi_request_pending),
        .bist_busy           (bist_busy),
        .enable_cpu          (enable_cpu),
        .enable_l1i          (enable_l1i),
        .enable_l1d          (enable_l1d),
        .enable_l2           (enable_l2),
        .enable_order        (enable_order),
        .enable_config       (enable_config),
        .enable_mbist        (enable_mbist)
    );

    // bist bus
    wire        bist_enable;
    wire        bist_access;
    wire        bist_write;
    wire [8:0]  bist_address;
    wire        bist_data;
    wire        bist_compare;
    wire        bist_clear;
    wire [12:0] macro_fail;
    wire        hold_fetch;
    wire        sweep_start;
    wire        sweep_busy_l1i;
    wire        sweep_busy_l1d;
    wire        sweep_busy_l2;

    // fetch path
    wire        fetch_request;
    wire [21:2] fetch_address;
    wire        fetch_ready;
    wire        fetch_flush;
    wire        fetch_flush_front;
    wire        fetch_settled;
    wire        fetch_hit;
    wire [31:0] fetch_instruction;
    wire        fetch_fault;
    wire        fetch_retry;
    wire [21:2] fetch_retry_address;
    wire        fetch_retry_drop;
    wire        l1i_idle;

    // load and store path
    wire        data_request;
    wire        data_error;
    wire        data_store;
    wire [1:0]  data_size;
    wire        data_unsigned;
    wire [21:0] data_address;
    wire [31:0] data_store_data;
    wire        data_advance;
    wire        data_flush;
    wire        data_stall;
    wire [31:0] data_load_data;
    wire        data_hold;
    wire        data_replay;
    wire        data_fault;
    wire        l1d_idle;
    wire        store_empty;
    wire        cpu_quiet;

    // register file clock gates
    // Each CPU register has a root gate of its own, open only while the CPU gate is open and the
    // writeback stage holds an instruction that writes that register. Its enable is not
    // registered ahead like the unit gates' enables, so it has a budget of its own.
    wire regfile_request;
    wire [4:0] regfile_index;
    wire [31:1] register_clocks;
    genvar register;
    generate
        for (register = 1; register < 32; register = register + 1) begin : gen_register_gate
            clock_gate u_gate (
                .clock(clk_core),
                .enable(enable_cpu & regfile_request & (regfile_index == register)),
                .test_enable(test_mode),
                .gated_clock(register_clocks[register])
            );
        end
    endgenerate

    cpu u_cpu (
        .clock             (clock_cpu),
        .reset_n           (core_reset_n),
        .fetch_request     (fetch_request),
        .fetch_address     (fetch_address),
        .fetch_ready       (fetch_ready),
        .fetch_flush       (fetch_flush),
        .fetch_flush_front (fetch_flush_front),
        .fetch_settled     (fetch_settled),
        .fetch_hit         (fetch_hit),
        .fetch_instruction (fetch_instruction),
        .fetch_fault       (fetch_fault),
        .fetch_retry       (fetch_retry),
        .fetch_retry_address (fetch_retry_address),
        .fetch_retry_drop  (fetch_retry_drop),
        .l1i_idle          (l1i_idle),
        .data_request      (data_request),
        .data_error        (data_error),
        .data_store        (data_store),
        .data_size         (data_size),
        .data_unsigned     (data_unsigned),
        .data_address      (data_address),
        .data_store_data   (data_store_data),
        .data_advance      (data_advance),
        .data_flush        (data_flush),
        .data_stall        (data_stall),
        .data_load_data    (data_load_data),
        .data_hold         (data_hold),
        .data_replay       (data_replay),
        .data_fault        (data_fault),
        .l1d_idle          (l1d_idle),
        .store_empty       (store_empty),
        .irq_sync          (irq_sync),
        .hold_fetch        (hold_fetch),
        .sweep_busy_l1d    (sweep_busy_l1d),
        .sweep_busy_l2     (sweep_busy_l2),
        .cpu_quiet         (cpu_quiet),
        .cpu_sleep         (cpu_sleep),
        .cpu_wake          (cpu_wake),
        .register_clocks   (register_clocks),
        .regfile_request   (regfile_request),
        .regfile_index     (regfile_index)
    );

    // l1 refill, store and snoop ports
    wire        l1i_request_valid;
    wire [21:2] l1i_request_address;
    wire        l1i_request_uncached;
    wire        l1i_request_ready;
    wire        l1i_fill_valid;
    wire [1:0]  l1i_fill_index;
    wire [31:0] l1i_fill_data;
    wire        l1i_fill_error;
    wire        l1i_fill_last;
    wire        l1i_fill_uncached;
    wire        l1d_request_valid;
    wire [21:2] l1d_request_address;
    wire        l1d_request_uncached;
    wire        l1d_request_ready;
    wire        l1d_fill_valid;
    wire [1:0]  l1d_fill_index;
    wire [31:0] l1d_fill_data;
    wire        l1d_fill_error;
    wire        l1d_fill_last;
    wire        l1d_fill_uncached;
    wire        store_valid;
    wire [21:2] store_address;
    wire [31:0] store_data;
    wire [3:0]  store_mask;
    wire        store_full;
    wire        store_ready;
    wire        snoop_valid;
    wire [21:2] snoop_address;
    wire [31:0] snoop_data;
    wire        snoop_poison;
    wire        snoop_ready;
    wire        snoop_accept;
    wire        l1i_request_ready_gated;
    wire        l1d_request_ready_gated;
    wire        store_ready_gated;

    // a request held by an l1 opens the memory-side gates, and is taken only on an edge that the gate passes
    assign memory_request = store_valid | l1i_request_valid | l1d_request_valid;
    assign l1i_request_ready_gated = l1i_request_ready & enable_order;
    assign l1d_request_ready_gated = l1d_request_ready & enable_order;
    assign store_ready_gated = store_ready & enable_order;

    // error events and injection
    wire event_l1i_parity;
    wire event_l1d_parity;
    wire event_l2_parity;
    wire event_hard_error_l1;
    wire event_hard_error_l2;
    wire event_ecc_corrected;
    wire event_ecc_uncorrectable;
    wire l1i_hard_error;
    wire inject_l1i_next;
    wire inject_l1i_sticky;
    wire inject_l1i_taken;
    wire inject_l1d_next;
    wire inject_l1d_sticky;
    wire inject_l1d_taken;
    wire inject_l2_next;
    wire inject_l2_sticky;
    wire inject_l2_taken;

    l1i u_l1i (
        .clock                (clock_l1i),
        .reset_n              (core_reset_n),
        .fetch_request        (fetch_request),
        .fetch_address        (fetch_address),
        .fetch_ready          (fetch_ready),
        .fetch_flush          (fetch_flush),
        .fetch_flush_front    (fetch_flush_front),
        .fetch_settled        (fetch_settled),
        .fetch_hit            (fetch_hit),
        .fetch_instruction    (fetch_instruction),
        .fetch_fault          (fetch_fault),
        .fetch_retry          (fetch_retry),
        .fetch_retry_address  (fetch_retry_address),
        .fetch_retry_drop     (fetch_retry_drop),
        .l1i_idle             (l1i_idle),
        .l1i_request_valid    (l1i_request_valid),
        .l1i_request_address  (l1i_request_address),
        .l1i_request_uncached (l1i_request_uncached),
        .l1i_request_ready    (l1i_request_ready_gated),
        .l1i_fill_valid       (l1i_fill_valid),
        .l1i_fill_index       (l1i_fill_index),
        .l1i_fill_data        (l1i_fill_data),
        .l1i_fill_error       (l1i_fill_error),
        .l1i_fill_last        (l1i_fill_last),
        .l1i_fill_uncached    (l1i_fill_uncached),
        .snoop_valid          (snoop_valid),
        .snoop_address        (snoop_address),
        .snoop_data           (snoop_data),
        .snoop_poison         (snoop_poison),
        .snoop_ready          (snoop_ready),
        .snoop_accept         (snoop_accept),
        .event_l1i_parity     (event_l1i_parity),
        .l1i_hard_error       (l1i_hard_error),
        .inject_l1i_next      (inject_l1i_next),
        .inject_l1i_sticky    (inject_l1i_sticky),
        .inject_l1i_taken     (inject_l1i_taken),
        .bist_enable          (bist_enable),
        .bist_access          (bist_access),
        .bist_write           (bist_write),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_compare         (bist_compare),
        .bist_clear           (bist_clear),
        .bist_fail            (macro_fail[2:0]),
        .sweep_start          (sweep_start),
        .sweep_busy           (sweep_busy_l1i)
    );

    l1d u_l1d (
        .clock                (clock_l1d),
        .reset_n              (core_reset_n),
        .data_request         (data_request),
        .data_error           (data_error),
        .data_store           (data_store),
        .data_size            (data_size),
        .data_unsigned        (data_unsigned),
        .data_address         (data_address),
        .data_store_data      (data_store_data),
        .data_advance         (data_advance),
        .data_flush           (data_flush),
        .data_stall           (data_stall),
        .data_load_data       (data_load_data),
        .data_hold            (data_hold),
        .data_replay          (data_replay),
        .data_fault           (data_fault),
        .l1d_idle             (l1d_idle),
        .l1d_request_valid    (l1d_request_valid),
        .l1d_request_address  (l1d_request_address),
        .l1d_request_uncached (l1d_request_uncached),
        .l1d_request_ready    (l1d_request_ready_gated),
        .l1d_fill_valid       (l1d_fill_valid),
        .l1d_fill_index       (l1d_fill_index),
        .l1d_fill_data        (l1d_fill_data),
        .l1d_fill_error       (l1d_fill_error),
        .l1d_fill_last        (l1d_fill_last),
        .l1d_fill_uncached    (l1d_fill_uncached),
        .store_valid          (store_valid),
        .store_address        (store_address),
        .store_data           (store_data),
        .store_mask           (store_mask),
        .store_full           (store_full),
        .store_ready          (store_ready_gated),
        .store_empty          (store_empty),
        .event_l1d_parity     (event_l1d_parity),
        .l1i_hard_error       (l1i_hard_error),
        .event_hard_error_l1  (event_hard_error_l1),
        .inject_l1d_next      (inject_l1d_next),
        .inject_l1d_sticky    (inject_l1d_sticky),
        .inject_l1d_taken     (inject_l1d_taken),
        .bist_enable          (bist_enable),
        .bist_access          (bist_access),
        .bist_write           (bist_write),
        .bist_address         (bist_address),
        .bist_data            (bist_data),
        .bist_compare         (bist_compare),
        .bist_clear           (bist_clear),
        .bist_fail            (macro_fail[5:3]),
        .sweep_start          (sweep_start),
        .sweep_busy           (sweep_busy_l1d)
    );

    // memory side
    wire        memory_quiet;
    wire        store_buffer_empty;
    wire        queue_valid;
    wire        queue_ready;
    wire [1:0]  queue_kind;
    wire [19:0] queue_address;
    wire [31:0] queue_data;
    wire        queue_open;
    wire        return_valid;
    wire        return_pop;
    wire [31:0] return_data;
    wire [2:0]  return_index;
    wire        return_corrected;
    wire        return_uncorrectable;
    wire        l2_request_valid;
    wire        l2_request_ready;
    wire [2:0]  l2_request_op;
    wire [19:0] l2_request_address;
    wire [1:0]  l2_request_way;
    wire [63:0] l2_request_data;
    wire [7:0]  l2_request_mask;
    wire        l2_request_tag_valid;
    wire        l2_request_fill;
    wire        l2_response_valid;
    wire [2:0]  l2_response_op;
    wire        l2_response_hit;
    wire [1:0]  l2_response_way;
    wire [3:0]  l2_response_tag_error;
    wire [1:0]  l2_response_victim;
    wire [63:0] l2_response_data;
    wire [1:0]  l2_response_parity_error;
    wire [6:0]  l2_response_index;
    wire        l2_idle;

    order_unit u_order (
        .clock                    (clock_order),
        .reset_n                  (core_reset_n),
        .l1i_request_valid        (l1i_request_valid),
        .l1i_request_address      (l1i_request_address),
        .l1i_request_uncached     (l1i_request_uncached),
        .l1i_request_ready        (l1i_request_ready),
        .l1i_fill_valid           (l1i_fill_valid),
        .l1i_fill_index           (l1i_fill_index),
        .l1i_fill_data            (l1i_fill_data),
        .l1i_fill_error           (l1i_fill_error),
        .l1i_fill_last            (l1i_fill_last),
        .l1i_fill_uncached        (l1i_fill_uncached),
        .l1d_request_valid        (l1d_request_valid),
        .l1d_request_address      (l1d_request_address),
        .l1d_request_uncached     (l1d_request_uncached),
        .l1d_request_ready        (l1d_request_ready),
        .l1d_fill_valid           (l1d_fill_valid),
        .l1d_fill_index           (l1d_fill_index),
        .l1d_fill_data            (l1d_fill_data),
        .l1d_fill_error           (l1d_fill_error),
        .l1d_fill_last            (l1d_fill_last),
        .l1d_fill_uncached        (l1d_fill_uncached),
        .store_valid              (store_valid),
        .store_address            (store_address),
        .store_data               (store_data),
        .store_mask               (store_mask),
        .store_full               (store_full),
        .store_ready              (store_ready),
        .snoop_valid              (snoop_valid),
        .snoop_address            (snoop_address),
        .snoop_data               (snoop_data),
        .snoop_poison             (snoop_poison),
        .snoop_ready              (snoop_ready),
        .snoop_accept             (snoop_accept),
        .event_l2_parity          (event_l2_parity),
        .event_hard_error_l2      (event_hard_error_l2),
        .event_ecc_corrected      (event_ecc_corrected),
        .event_ecc_uncorrectable  (event_ecc_uncorrectable),
        .memory_busy              (memory_busy),
        .quiet                    (memory_quiet),
        .queue_valid              (queue_valid),
        .queue_ready              (queue_ready),
        .queue_kind               (queue_kind),
        .queue_address            (queue_address),
        .queue_data               (queue_data),
        .queue_open               (queue_open),
        .queue_empty              (store_buffer_empty),
        .return_valid             (return_valid),
        .return_pop               (return_pop),
        .return_data              (return_data),
        .return_index             (return_index),
        .return_corrected         (return_corrected),
        .return_uncorrectable     (return_uncorrectable),
        .l2_request_valid         (l2_request_valid),
        .l2_request_ready         (l2_request_ready),
        .l2_request_op            (l2_request_op),
        .l2_request_address       (l2_request_address),
        .l2_request_way           (l2_request_way),
        .l2_request_data          (l2_request_data),
        .l2_request_mask          (l2_request_mask),
        .l2_request_tag_valid     (l2_request_tag_valid),
        .l2_request_fill          (l2_request_fill),
        .l2_response_valid        (l2_response_valid),
        .l2_response_op           (l2_response_op),
        .l2_response_hit          (l2_response_hit),
        .l2_response_way          (l2_response_way),
        .l2_response_tag_error    (l2_response_tag_error),
        .l2_response_victim       (l2_response_victim),
        .l2_response_data         (l2_response_data),
        .l2_response_parity_error (l2_response_parity_error),
        .l2_response_index        (l2_response_index),
        .l2_idle                  (l2_idle),
        .l2_sweep_busy            (sweep_busy_l2)
    );

    l2 u_l2 (
        .clock                 (clock_l2),
        .reset_n               (core_reset_n),
        .request_valid         (l2_request_valid),
        .request_ready         (l2_request_ready),
        .request_op            (l2_request_op),
        .request_address       (l2_request_address),
        .request_way           (l2_request_way),
        .request_data          (l2_request_data),
        .request_mask          (l2_request_mask),
        .request_tag_valid     (l2_request_tag_valid),
        .request_fill          (l2_request_fill),
        .response_valid        (l2_response_valid),
        .response_op           (l2_response_op),
        .response_hit          (l2_response_hit),
        .response_way          (l2_response_way),
        .response_tag_error    (l2_response_tag_error),
        .response_victim       (l2_response_victim),
        .response_data         (l2_response_data),
        .response_parity_error (l2_response_parity_error),
        .response_index        (l2_response_index),
        .idle                  (l2_idle),
        .inject_next           (inject_l2_next),
        .inject_sticky         (inject_l2_sticky),
        .inject_taken          (inject_l2_taken),
        .sweep_start           (sweep_start),
        .sweep_busy            (sweep_busy_l2),
        .bist_enable           (bist_enable),
        .bist_access           (bist_access),
        .bist_write            (bist_write),
        .bist_address          (bist_address),
        .bist_data             (bist_data),
        .bist_compare          (bist_compare),
        .bist_clear            (bist_clear),
        .bist_fail             (macro_fail[12:6])
    );

    // request queue and read return crossing
    wire [POINTER_WIDTH-1:0] queue_write_pointer;
    wire [POINTER_WIDTH-1:0] queue_retire_pointer;
    wire [INDEX_WIDTH-1:0]   queue_read_index;
    wire [53:0]              queue_read_entry;
    wire [3:0]               return_write_pointer;
    wire [3:0]               return_read_pointer;
    wire [2:0]               return_read_index;
    wire [36:0]              return_read_word;
    wire                     flush_request;
    wire                     flush_acknowledge;

    store_buffer #(.STORE_BUFFER_ENTRIES(STORE_BUFFER_ENTRIES)) u_store_buffer (
        .clock                (clock_order),
        .reset_n              (core_reset_n),
        .power_on_reset_n     (core_por_n),
        .write_valid          (queue_valid),
        .write_ready          (queue_ready),
        .write_kind           (queue_kind),
        .write_address        (queue_address),
        .write_data           (queue_data),
        .ready                (queue_open),
        .empty                (store_buffer_empty),
        .return_valid         (return_valid),
        .return_pop           (return_pop),
        .return_data          (return_data),
        .return_index         (return_index),
        .return_corrected     (return_corrected),
        .return_uncorrectable (return_uncorrectable),
        .queue_write_pointer  (queue_write_pointer),
        .queue_retire_pointer (queue_retire_pointer),
        .queue_read_index     (queue_read_index),
        .queue_read_entry     (queue_read_entry),
        .return_write_pointer (return_write_pointer),
        .return_read_pointer  (return_read_pointer),
        .return_read_index    (return_read_index),
        .return_read_word     (return_read_word),
        .flush_request        (flush_request),
        .flush_acknowledge    (flush_acknowledge)
    );

    bus_if #(.STORE_BUFFER_ENTRIES(STORE_BUFFER_ENTRIES)) u_bus (
        .clock                (clk_bus_root),
        .reset_n              (bus_reset_n),
        .power_on_reset_n     (bus_por_n),
        .test_mode            (test_mode),
        .queue_write_pointer  (queue_write_pointer),
        .queue_retire_pointer (queue_retire_pointer),
        .queue_read_index     (queue_read_index),
        .queue_read_entry     (queue_read_entry),
        .return_write_pointer (return_write_pointer),
        .return_read_pointer  (return_read_pointer),
        .return_read_index    (return_read_index),
        .return_read_word     (return_read_word),
        .flush_request        (flush_request),
        .flush_acknowledge    (flush_acknowledge),
        .mem_cs_n             (mem_cs_n),
        .mem_we_n             (mem_we_n),
        .mem_addr             (mem_addr),
        .mem_dq_out           (mem_dq_out),
        .mem_dq_oe            (mem_dq_oe),
        .mem_dq_in            (mem_dq_in)
    );

    // spi target and configuration
    wire        spi_request;
    wire        spi_request_write;
    wire [6:0]  spi_request_address;
    wire [31:0] spi_request_data;
    wire        spi_acknowledge;
    wire [31:0] spi_read_data;

    spi_target u_spi (
        .clock               (clk_spi_root),
        .reset_n             (spi_reset_n),
        .por_n               (spi_por_n),
        .spi_cs_n            (spi_cs_n),
        .spi_mosi            (spi_mosi),
        .spi_miso            (spi_miso),
        .spi_request         (spi_request),
        .spi_request_write   (spi_request_write),
        .spi_request_address (spi_request_address),
        .spi_request_data    (spi_request_data),
        .spi_acknowledge     (spi_acknowledge),
        .spi_read_data       (spi_read_data)
    );

    wire        bist_start;
    wire        bist_done;
    wire        bist_pass;
    wire [12:0] bist_fail;
    wire [15:0] count_l1i_parity;
    wire [15:0] count_l1d_parity;
    wire [15:0] count_l2_parity;
    wire [15:0] count_hard;
    wire [15:0] count_ecc_corrected;
    wire [15:0] count_ecc_uncorrectable;
    wire        clear_l1i_parity;
    wire        clear_l1d_parity;
    wire        clear_l2_parity;
    wire        clear_hard;
    wire        clear_ecc_corrected;
    wire        clear_ecc_uncorrectable;

    config_regs u_config (
        .clock                   (clock_config),
        .free_clock              (clk_core),
        .reset_n                 (core_reset_n),
        .por_n                   (core_por_n),
        .spi_request             (spi_request),
        .spi_request_write       (spi_request_write),
        .spi_request_address     (spi_request_address),
        .spi_request_data        (spi_request_data),
        .spi_acknowledge         (spi_acknowledge),
        .spi_read_data           (spi_read_data),
        .spi_request_pending     (spi_request_pending),
        .inject_l1i_next         (inject_l1i_next),
        .inject_l1i_sticky       (inject_l1i_sticky),
        .inject_l1i_taken        (inject_l1i_taken),
        .inject_l1d_next         (inject_l1d_next),
        .inject_l1d_sticky       (inject_l1d_sticky),
        .inject_l1d_taken        (inject_l1d_taken),
        .inject_l2_next          (inject_l2_next),
        .inject_l2_sticky        (inject_l2_sticky),
        .inject_l2_taken         (inject_l2_taken),
        .cpu_sleep               (cpu_sleep),
        .store_buffer_empty      (store_buffer_empty),
        .bist_start              (bist_start),
        .bist_busy               (bist_busy),
        .bist_done               (bist_done),
        .bist_pass               (bist_pass),
        .bist_fail               (bist_fail),
        .count_l1i_parity        (count_l1i_parity),
        .count_l1d_parity        (count_l1d_parity),
        .count_l2_parity         (count_l2_parity),
        .count_hard              (count_hard),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable),
        .clear_l1i_parity        (clear_l1i_parity),
        .clear_l1d_parity        (clear_l1d_parity),
        .clear_l2_parity         (clear_l2_parity),
        .clear_hard              (clear_hard),
        .clear_ecc_corrected     (clear_ecc_corrected),
        .clear_ecc_uncorrectable (clear_ecc_uncorrectable)
    );

    event_counters u_counters (
        .clock                   (clock_config),
        .reset_n                 (core_reset_n),
        .event_l1i_parity        (event_l1i_parity),
        .event_l1d_parity        (event_l1d_parity),
        .event_l2_parity         (event_l2_parity),
        .event_hard_error_l1     (event_hard_error_l1),
        .event_hard_error_l2     (event_hard_error_l2),
        .event_ecc_corrected     (event_ecc_corrected),
        .event_ecc_uncorrectable (event_ecc_uncorrectable),
        .clear_l1i_parity        (clear_l1i_parity),
        .clear_l1d_parity        (clear_l1d_parity),
        .clear_l2_parity         (clear_l2_parity),
        .clear_hard              (clear_hard),
        .clear_ecc_corrected     (clear_ecc_corrected),
        .clear_ecc_uncorrectable (clear_ecc_uncorrectable),
        .count_l1i_parity        (count_l1i_parity),
        .count_l1d_parity        (count_l1d_parity),
        .count_l2_parity         (count_l2_parity),
        .count_hard              (count_hard),
        .count_ecc_corrected     (count_ecc_corrected),
        .count_ecc_uncorrectable (count_ecc_uncorrectable)
    );

    mbist u_mbist (
        .clock          (clock_mbist),
        .reset_n        (core_reset_n),
        .bist_start     (bist_start),
        .hold_fetch     (hold_fetch),
        .cpu_quiet      (cpu_quiet),
        .memory_quiet   (memory_quiet),
        .bist_enable    (bist_enable),
        .bist_access    (bist_access),
        .bist_write     (bist_write),
        .bist_address   (bist_address),
        .bist_data      (bist_data),
        .bist_compare   (bist_compare),
        .bist_clear     (bist_clear),
        .macro_fail     (macro_fail),
        .sweep_start    (sweep_start),
        .sweep_busy_l1i (sweep_busy_l1i),
        .sweep_busy_l1d (sweep_busy_l1d),
        .sweep_busy_l2  (sweep_busy_l2),
        .bist_busy      (bist_busy),
        .bist_done      (bist_done),
        .bist_pass      (bist_pass),
        .bist_fail      (bist_fail)
    );

endmodule
