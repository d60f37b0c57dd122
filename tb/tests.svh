// sustained full load: bus cycles per store over 1024 stores of the steady state
task automatic test_workload();
  int first;
  int start_index;
  int end_index;
  real cycles_per_store;
  int short_chase;
  int long_chase;
  real load_cycles;

  finish_test(model_counts(), model_counts());

  first = first_write_to(STREAM, STREAM + WORKLOAD_STREAM_BYTES);
  start_index = first + 128;
  end_index = start_index + 1024;
  if (first < 0 || end_index >= memory.write_edges.size()) begin
    fail("workload stream too short to measure");
    return;
  end
  cycles_per_store = real'(memory.write_edges[end_index] - memory.write_edges[start_index]) / 1024.0;
  $display("FIGURE workload_start_ns %0.1f", memory.write_times[start_index]);
  $display("FIGURE workload_end_ns %0.1f", memory.write_times[end_index]);
  $display("FIGURE bus_cycles_per_store %0.4f", cycles_per_store);
  if (cycles_per_store > 1.01) fail($sformatf("%0.4f bus cycles per store, limit 1.01", cycles_per_store));

  // the chase of 16 loads against the chase of 8 leaves eight load-to-load issue times
  short_chase = result_word(0);
  long_chase = result_word(1);
  load_cycles = real'(long_chase - short_chase) / 8.0;
  $display("FIGURE load_hit_cycles %0.2f", load_cycles);
  if (short_chase <= 0 || long_chase <= short_chase) fail($sformatf("cycle counts %0d and %0d make no sense", short_chase, long_chase));
  if (load_cycles > 4.0) fail($sformatf("%0.2f cycles from load issue to dependent load issue, limit 4", load_cycles));
endtask

// idle: the core sleeps with the store buffer empty and no frame, then irq wakes it
task automatic test_idle();
  realtime idle_start;
  realtime idle_end;
  realtime wake_time;

  checkpoint_sleep(1);
  #500;
  idle_start = $realtime;
  memory.quiet_required = 1;
`ifdef BENCH_PROBES
  watch_l1i_clock();
`endif
  #10_000;
`ifdef BENCH_PROBES
  check_l1i_clock(0, "while the core sleeps");
`endif
  memory.quiet_required = 0;
  idle_end = $realtime;
  $display("FIGURE idle_start_ns %0.1f", idle_start);
  $display("FIGURE idle_end_ns %0.1f", idle_end);

`ifdef BENCH_PROBES
  watch_l1i_clock();
`endif
  wake();
  wake_time = $realtime - idle_end;
  $display("wake to acknowledge on the bus: %0.1f ns", wake_time);
  if (wake_time > 5_000) fail($sformatf("wake took %0.1f ns", wake_time));

  checkpoint_sleep(2);
`ifdef BENCH_PROBES
  check_l1i_clock(1, "between the wake and the next checkpoint");
`endif
  check_test_mode_pins();
  wake();
  finish_test(model_counts(), model_counts());
  if (model.interrupts != 1) fail("reference model took no interrupt");
  check_test_mode_cycles(result_word(2));
endtask

// partial load: between the two markers the bus carries nothing once the loop runs
task automatic test_partial();
  realtime start_time;
  realtime end_time;
  int cycles_at_start;
  int cycles_at_end;

  wait_checkpoint(1);
  #1_000;
  start_time = $realtime;
  cycles_at_start = memory.read_count + memory.write_count;
  wait_checkpoint(2);
  end_time = checkpoint_time - 100;
  cycles_at_end = checkpoint_cycles;
  if (cycles_at_end - cycles_at_start != 1)
    fail($sformatf("%0d bus cycles while the loop ran from the L1s", cycles_at_end - cycles_at_start - 1));
  if (end_time - start_time < 5_000) fail($sformatf("partial window only %0.1f ns", end_time - start_time));
  $display("FIGURE partial_start_ns %0.1f", start_time);
  $display("FIGURE partial_end_ns %0.1f", end_time);
  finish_test(model_counts(), model_counts());
endtask

// registers, frames while the core sleeps, SPI resets and counter clearing
task automatic test_spi();
  bit [31:0] ignored;
  counters_t expected;
  bit [31:0] scratch_patterns[4] = '{32'hA5C3_0F96, 32'hFFFF_FFFF, 32'h0000_0000, 32'h8000_0001};
  bit [6:0] unmapped_addresses[5] = '{7'h06, 7'h07, 7'h0E, 7'h10, 7'h7F};

  // first frame 3 edges after the power-up reset
  expect_register(REG_ID, ID_VALUE, "ID after power-up");
  expect_register(REG_SCRATCH, 0, "SCRATCH after power-up");

  // frames while the core sleeps in WFI; every bit must land on its own edge
  wait_checkpoint(1);
  #2_000;
  expect_register(REG_ID, ID_VALUE, "ID read in WFI");
  expect_register(REG_STATUS, 32'h3, "STATUS in WFI");
  foreach (scratch_patterns[i]) begin
    spi.write_register(REG_SCRATCH, scratch_patterns[i]);
    expect_register(REG_SCRATCH, scratch_patterns[i], "SCRATCH written in WFI");
  end
  expect_register(REG_BIST_CONTROL, 0, "BIST_CONTROL");
  expect_register(REG_BIST_STATUS, 0, "BIST_STATUS before any start");
  spi.write_register(REG_INJECT, 32'h77);
  expect_register(REG_INJECT, 32'h77, "INJECT");
  spi.write_register(REG_INJECT, 32'h0);
  expect_register(REG_INJECT, 32'h0, "INJECT cleared");
  spi.write_register(7'h7F, 32'hFFFF_FFFF);
  spi.write_register(7'h06, 32'hFFFF_FFFF);
  spi.write_register(REG_ID, 32'h0);
  foreach (unmapped_addresses[i]) expect_register(unmapped_addresses[i], 0, "unmapped address");
  expect_register(REG_ID, ID_VALUE, "ID after writes elsewhere");
  expect_register(REG_SCRATCH, scratch_patterns[3], "SCRATCH after writes elsewhere");
  expect_register(REG_STATUS, 32'h3, "STATUS still in WFI");

  // SPI reset right after the last edge of a write frame: the write stands
  fork
    spi.write_register(REG_SCRATCH, 32'h1234_5678);
    begin
      wait (spi.edge_number == 48);
      @(negedge clk_spi);
      #2;
      spi_rst_n = 0;
    end
  join
  repeat (4) @(negedge clk_spi);
  spi_rst_n = 1;
  repeat (3) @(posedge clk_spi);
  expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH after an SPI reset behind its write frame");

  // SPI reset in the middle of a write frame: nothing is written
  fork
    spi.write_register(REG_SCRATCH, 32'hDEAD_BEEF);
    begin
      wait (spi.edge_number == 30);
      spi.abort_request = 1;
      @(negedge clk_spi);
      #2;
      spi_rst_n = 0;
    end
  join
  repeat (4) @(negedge clk_spi);
  spi_rst_n = 1;
  repeat (3) @(posedge clk_spi);
  expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH after an SPI reset inside a write frame");

  // a frame cut short writes nothing, edges past 48 are ignored
  spi.transfer(1, REG_SCRATCH, 32'hCAFE_F00D, ignored, 40);
  expect_register(REG_SCRATCH, 32'h1234_5678, "SCRATCH after a frame of 40 edges");
  spi.transfer(1, REG_SCRATCH, 32'h0F1E_2D3C, ignored, 56);
  expect_register(REG_SCRATCH, 32'h0F1E_2D3C, "SCRATCH after a frame of 56 edges");
  wake();

  // three corrected words; a write clears the counter
  checkpoint_sleep(2);
  expected = model_counts();
  check_counters("after three corrected words", expected, expected);
  spi.write_register(REG_COUNT_ECC_CORRECTED, 32'hFFFF_FFFF);
  expect_register(REG_COUNT_ECC_CORRECTED, 0, "COUNT_ECC_CORRECTED after a clear");
  for (int address = REG_COUNT_L1I_PARITY; address <= REG_COUNT_ECC_UNCORRECTABLE; address++)
    spi.write_register(7'(address), 32'h1);
  wake();
  checkpoint_sleep(3);
  check_counters("after the clears", zero_counts(), zero_counts());
  wake();
  finish_test(zero_counts(), zero_counts());
endtask

// parity replay: pass 0 rehearses without injection, pass 1 injects phase by phase
localparam int PARITY_RELEASE_EDGE = 41;

task automatic test_parity();
  counters_t low;
  counters_t high;
  counters_t start;
  int acknowledged;
  int base;

  for (int pass = 0; pass < 2; pass++) begin
    base = 16 * pass;
    low = zero_counts();
    high = zero_counts();

    checkpoint_sleep(base + 1);
    if (pass == 1) check_counters("pass 1 start", low, high);
    wake();

    checkpoint_sleep(base + 2);
    if (pass == 1) spi.write_register(REG_INJECT, INJECT_L1D_NEXT);
    wake();

    checkpoint_sleep(base + 3);
    if (pass == 1) begin
      low.l1d_parity = 1;
      high.l1d_parity = 1;
      expect_register(REG_INJECT, 0, "INJECT after an L1D fill took L1D_NEXT");
      spi.write_register(REG_INJECT, INJECT_L1D_STICKY);
    end
    if (pass == 1) check_counters("pass 1 after L1D_NEXT", low, high);
    wake();

    checkpoint_sleep(base + 4);
    if (pass == 1) begin
      low.l1d_parity += 4;
      high.l1d_parity += 4;
      low.hard += 2;
      high.hard += 2;
      expect_register(REG_INJECT, INJECT_L1D_STICKY, "INJECT keeps L1D_STICKY");
      spi.write_register(REG_INJECT, INJECT_L1I_NEXT);
    end
    if (pass == 1) check_counters("pass 1 after L1D_STICKY, two loads", low, high);
    wake();

    checkpoint_sleep(base + 5);
    if (pass == 1) begin
      low.l1i_parity = 1;
      high.l1i_parity = 1;
      expect_register(REG_INJECT, 0, "INJECT after an L1I fill took L1I_NEXT");
      spi.write_register(REG_INJECT, INJECT_L1I_STICKY);
    end
    if (pass == 1) check_counters("pass 1 after L1I_NEXT", low, high);
    wake();

    checkpoint_sleep(base + 6);
    if (pass == 1) begin
      low.l1i_parity += 2;
      high.l1i_parity += 2;
      low.hard += 1;
      high.hard += 1;
      expect_register(REG_INJECT, INJECT_L1I_STICKY, "INJECT keeps L1I_STICKY");
      spi.write_register(REG_INJECT, INJECT_L2_NEXT);
    end
    if (pass == 1) check_counters("pass 1 after L1I_STICKY, one instruction", low, high);
    wake();

    // an L1 refill reads two double words of the L2 line, and the second one may or may
    // not be read once the first has failed
    checkpoint_sleep(base + 7);
    if (pass == 1) begin
      low.l2_parity = 1;
      high.l2_parity = 2;
      expect_register(REG_INJECT, 0, "INJECT after an L2 fill took L2_NEXT");
      spi.write_register(REG_INJECT, INJECT_L2_STICKY);
    end
    if (pass == 1) check_counters("pass 1 after L2_NEXT", low, high);
    wake();

    checkpoint_sleep(base + 8);
    if (pass == 1) begin
      low.l2_parity += 2;
      high.l2_parity += 4;
      low.hard += 1;
      high.hard += 1;
      expect_register(REG_INJECT, INJECT_L2_STICKY, "INJECT keeps L2_STICKY");
      spi.write_register(REG_INJECT, INJECT_L2_NEXT);
    end
    check_counters($sformatf("pass %0d after L2_STICKY, one load", pass), low, high);
    wake();

    checkpoint_sleep(base + 9);
    if (pass == 1) begin
      low.l2_parity += 1;
      high.l2_parity += 2;
      expect_register(REG_INJECT, 0, "INJECT after an L2 fill for a fetch took L2_NEXT");
      spi.write_register(REG_INJECT, 0);
    end
    check_counters($sformatf("pass %0d after L2_NEXT on a fetch", pass), low, high);
    wake();

    checkpoint_sleep(base + 10);
    read_counters(start);
    acknowledged = acknowledges;
    irq = 1;
    while (acknowledges == acknowledged) #20;
    fork
      spi.write_register(REG_INJECT, pass == 1 ? INJECT_L2_NEXT : 0);
      begin
        wait (spi.edge_number == PARITY_RELEASE_EDGE);
        irq = 0;
      end
    join

    // no error yet, else the line has left the L2 and the byte store tests nothing
    checkpoint_sleep(base + 11);
    if (pass == 1) expect_register(REG_INJECT, 0, "INJECT after a fill armed half way took L2_NEXT");
    check_counters($sformatf("pass %0d after L2_NEXT armed half way", pass), start, start);
    wake();

    // one error for the byte store, none for the loads behind it
    checkpoint_sleep(base + 12);
    if (pass == 1) begin
      start.l2_parity += 1;
      low.l2_parity += 1;
      high.l2_parity += 1;
    end
    check_counters($sformatf("pass %0d after a byte store into the bad half", pass), start, start);
    if (pass == 1) spi.write_register(REG_INJECT, INJECT_L1D_STICKY);
    wake();

    // Both loads fail twice and are served uncached. The second must read memory after
    // the store rather than take the word left by the first.
    checkpoint_sleep(base + 13);
    if (pass == 1) begin
      start.l1d_parity += 4;
      start.hard += 2;
      low.l1d_parity += 4;
      high.l1d_parity += 4;
      low.hard += 2;
      high.hard += 2;
      expect_register(REG_INJECT, INJECT_L1D_STICKY, "INJECT keeps L1D_STICKY over the store");
      spi.write_register(REG_INJECT, 0);
      check_counters("pass 1 after a store between two uncached loads of its word", start, start);
    end
    wake();

    // L2_NEXT with one and then two ways of the set held
    checkpoint_sleep(base + 14);
    for (int ways_held = 1; ways_held <= 2; ways_held++) begin
      counters_t least;
      counters_t most;
      counters_t seen;
      if (pass == 1) spi.write_register(REG_INJECT, INJECT_L2_NEXT);
      wake();
      checkpoint_sleep(base + 14 + ways_held);
      if (pass == 1) begin
        least = start;
        most = start;
        least.l2_parity += 1;
        most.l2_parity += 2;
        low.l2_parity += 1;
        high.l2_parity += 2;
        expect_register(REG_INJECT, 0, $sformatf("INJECT after L2_NEXT with %0d ways held", ways_held));
        read_counters(seen);
        compare_counters($sformatf("pass 1 after L2_NEXT with %0d ways held", ways_held), seen, least, most);
        start = seen;
      end
    end
    wake();
  end
  finish_test(low, high);
  clear_each_counter("end of parity");
endtask

// ECC: counts come from the reference model, which reads every fill word
task automatic test_ecc();
  if (model.ecc_corrected != 41 || model.ecc_uncorrectable != 5)
    fail($sformatf("reference model counts %0d corrected and %0d uncorrectable, the program is laid out for 41 and 5",
                   model.ecc_corrected, model.ecc_uncorrectable));
  finish_test(model_counts(), model_counts());
  clear_each_counter("end of ecc");
endtask

// store merging, merge parity, replacement between two stores, store behind a load miss
task automatic test_store_merge();
  counters_t expected;
  checkpoint_sleep(1);
  spi.write_register(REG_INJECT, INJECT_L1D_NEXT);
  wake();
  checkpoint_sleep(2);
  expected = zero_counts();
  expected.l1d_parity = 1;
  expect_register(REG_INJECT, 0, "INJECT after the merge test");
  check_counters("after the byte store over an injected line", expected, expected);
  wake();
  finish_test(expected, expected);
endtask

// BIST over SPI while the program runs, twice, and once more while the core sleeps
task automatic test_bist();
  bit [31:0] value;
  realtime deadline;

  for (int run = 0; run < 2; run++) begin
    while (memory.write_count < 60 + 240 * run) #100;
    spi.write_register(REG_BIST_CONTROL, 1);
    read_register(REG_BIST_STATUS, value);
    if (value[0] !== 1'b1) fail($sformatf("BIST_STATUS 0x%08x right after a start", value));
    read_register(REG_STATUS, value);
    if (value[STATUS_BIST_BUSY] !== 1'b1) fail($sformatf("STATUS 0x%08x during BIST", value));
    spi.write_register(REG_SCRATCH, 32'h0B15_0000 + run);
    expect_register(REG_SCRATCH, 32'h0B15_0000 + run, "SCRATCH during BIST");
    if (run == 1) spi.write_register(REG_BIST_CONTROL, 1);
    deadline = $realtime + 200_000;
    do read_register(REG_BIST_STATUS, value);
    while (value[0] && $realtime < deadline);
    if (value !== 32'h0000_0006) fail($sformatf("BIST run %0d ends with BIST_STATUS 0x%08x", run, value));
  end
  finish_test(zero_counts(), zero_counts());
  expect_register(REG_BIST_STATUS, 32'h0000_0006, "BIST_STATUS after the program");

  spi.write_register(REG_BIST_CONTROL, 1);
  deadline = $realtime + 200_000;
  do read_register(REG_BIST_STATUS, value);
  while (value[0] && $realtime < deadline);
  if (value !== 32'h0000_0006) fail($sformatf("BIST in WFI ends with BIST_STATUS 0x%08x", value));
  expect_register(REG_STATUS, 32'h3, "STATUS after BIST in WFI");
endtask

`ifdef BENCH_PROBES
// the probe on the L1I clock gate, which must pass no edge while the core sleeps and some
// edges while it runs
task automatic watch_l1i_clock();
  if (probe_pkg::l1i_clock_probes != 1) fail($sformatf("%0d probes on the L1I clock gate", probe_pkg::l1i_clock_probes));
  probe_pkg::l1i_clock_edges = 0;
  probe_pkg::l1i_clock_watch = 1;
endtask

task automatic check_l1i_clock(bit running, string where);
  probe_pkg::l1i_clock_watch = 0;
  if (!running && probe_pkg::l1i_clock_edges != 0) fail($sformatf("%0d L1I clock edges %s", probe_pkg::l1i_clock_edges, where));
  if (running && probe_pkg::l1i_clock_edges == 0) fail($sformatf("no L1I clock edge %s", where));
endtask

// BIST with a stuck-at-0 cell in L1I way 0 while the program runs, then a clean run
task automatic test_bist_fault();
  bit [31:0] value;

  if (probe_pkg::stuck_cell_probes != 1) fail($sformatf("%0d stuck-cell probes in L1I way 0", probe_pkg::stuck_cell_probes));
  while (memory.write_count < 60) #100;
  probe_pkg::stuck_cell_armed = 1;
  spi.write_register(REG_BIST_CONTROL, 1);
  wait_bist_done("BIST with a stuck cell", value);
  probe_pkg::stuck_cell_armed = 0;

  // done, no pass, and the fail bit of L1I way 0 alone
  if (value !== 32'h0001_0002) fail($sformatf("BIST with a stuck cell in L1I way 0 ends with BIST_STATUS 0x%08x, expected 0x00010002", value));

  spi.write_register(REG_BIST_CONTROL, 1);
  wait_bist_done("BIST after the fault", value);
  if (value !== 32'h0000_0006) fail($sformatf("BIST after the fault is removed ends with BIST_STATUS 0x%08x", value));
  finish_test(zero_counts(), zero_counts());
endtask

task automatic wait_bist_done(string what, output bit [31:0] value);
  realtime deadline;
  deadline = $realtime + 200_000;
  do read_register(REG_BIST_STATUS, value);
  while (value[0] && $realtime < deadline);
  if (value[0]) fail($sformatf("%s still busy after 200 us", what));
endtask
`endif

// core reset alone in mid-stream with SPI frames during it, then during a fill
task automatic test_core_reset();
  spi.write_register(REG_SCRATCH, 32'h55AA_55AA);
  spi.write_register(REG_INJECT, 32'h0);
  while (memory.write_count < 20) #20;
  @(negedge clk_core);
  core_rst_n = 0;
  memory.restart_allowed = 1;
  expect_register(REG_SCRATCH, 0, "SCRATCH read during a core reset");
  spi.write_register(REG_SCRATCH, 32'h7777_7777);
  @(negedge clk_core);
  core_rst_n = 1;
  expect_register(REG_SCRATCH, 0, "SCRATCH after a core reset");

  // reset while the fill of the trap line is on the bus
  wait_trap_read(0);
  pulse_core_reset(6);
  check_stale_words("a reset at the first read of the fill");

  // again in the next run, once the first words of its fill have reached the return fifo
  wait_trap_read(5);
  pulse_core_reset(6);
  check_stale_words("a reset at the sixth read of the fill");

  // and as the last two reads of the fill are issued, so that stale words up to the last
  // one are still in the return fifo when the reset ends and must be drained
  for (int last = 6; last < 8; last++) begin
    wait_trap_read(last);
    pulse_core_reset(6);
    check_stale_words($sformatf("a reset at read %0d of the fill", last + 1));
  end

  // the last run fills the trap line once, with its eight corrected words
  finish_test(model_counts(), model_counts());
  if (model.ecc_corrected != 8) fail($sformatf("reference model counts %0d corrected words, the trap line holds 8", model.ecc_corrected));
  if (memory.restarts != 5) fail($sformatf("%0d program restarts seen on the bus, expected 5", memory.restarts));
endtask

task automatic wait_trap_read(int word);
  forever begin
    @(memory.sampled);
    if (memory.sample_valid && !memory.sample_write && memory.sample_address == RESET_TRAP_LINE[21:2] + word) break;
  end
endtask

// The reset clears the counters, and the words of the interrupted fill must leave the
// return fifo without being counted. The read must end before the restarted program fills
// the trap line again, which also ends this task.
task automatic check_stale_words(string where);
  bit [31:0] count;
  realtime read_end;
  realtime fill_start;
  fork
    begin
      #300;
      read_register(REG_COUNT_ECC_CORRECTED, count);
      read_end = $realtime;
    end
    begin
      wait_trap_read(0);
      fill_start = $realtime;
    end
  join
  if (read_end > fill_start) begin
    fail($sformatf("COUNT_ECC_CORRECTED read after %s ended %0.1f ns into the next fill of the trap line", where, read_end - fill_start));
  end else begin
    $display("COUNT_ECC_CORRECTED read %0.1f ns before the next fill, after %s", fill_start - read_end, where);
    if (count !== 0) fail($sformatf("COUNT_ECC_CORRECTED reads %0d after %s, expected 0", count, where));
  end
endtask

// bus reset alone: across the bus cycle in the store stream, then at every word of a fill
task automatic test_bus_reset();
  longint release_edge;
  int writes_at_release;
  counters_t expected;

  for (int r = 0; r < 4; r++) begin
    while (memory.write_count < 20 + 30 * r) #20;
    pulse_bus_reset(1.0 + 5.0 * r, 5);
    release_edge = memory.edge_count;
    writes_at_release = memory.write_count;
    while (memory.write_count == writes_at_release && memory.edge_count < release_edge + 50) @(memory.sampled);
    if (memory.write_count == writes_at_release) fail($sformatf("no write within 50 bus cycles after bus reset %0d, with stores queued", r));
    else begin
      $display("bus reset %0d: first write %0d edges after the pin rose", r, memory.write_edges[writes_at_release] - release_edge);
      if (memory.write_edges[writes_at_release] - release_edge > 8)
        fail($sformatf("first write %0d edges after bus reset %0d ends, with stores queued", memory.write_edges[writes_at_release] - release_edge, r));
    end
  end

  for (int j = 0; j < FILL_RESETS; j++) begin
    bit [19:0] target;
    target = (FILL_LINES[21:2] + 16 * j) + (j < 8 ? j : 7);
    forever begin
      @(memory.sampled);
      if (memory.sample_valid && !memory.sample_write && memory.sample_address == target) break;
    end
    if (j == 8) repeat (2) @(posedge clk_bus);
    pulse_bus_reset(3.0, 4);
  end

  forever begin
    @(memory.sampled);
    if (memory.sample_valid && !memory.sample_write && memory.sample_address == (MERGE_FILL_CODE[21:2] + 4)) break;
  end
  pulse_bus_reset(3.0, 4);

  // queue rounds with the bus up, then held in reset until the queue is full and the
  // read behind it waits, with no bus cycle meanwhile
  for (int round = 0; round <= QUEUE_ROUNDS; round++) begin
    checkpoint_sleep(1 + round);
    wake();
  end
  for (int round = 0; round < QUEUE_ROUNDS; round++) begin
    bit [31:0] status;
    checkpoint_sleep(2 + QUEUE_ROUNDS + round);
    if (round == 3) spi.write_register(REG_INJECT, INJECT_L1D_STICKY);
    fork
      pulse_bus_reset(3.0, 400);
      begin
        repeat (3) @(posedge clk_bus);
        memory.quiet_required = 1;
        irq = 1;
        #1_000;
        irq = 0;
        #1_500;
        read_register(REG_STATUS, status);
        if (status[STATUS_STORE_BUFFER_EMPTY] !== 1'b0 || status[STATUS_SLEEPING] !== 1'b0)
          fail($sformatf("queue round %0d: STATUS 0x%08x with stores held by a bus reset", round, status));
        memory.quiet_required = 0;
      end
    join
  end

  // round 3 load: two L1D errors, one uncached read
  checkpoint_sleep(2 + 2 * QUEUE_ROUNDS);
  expected = zero_counts();
  expected.l1d_parity = 2;
  expected.hard = 1;
  check_counters("after the queue rounds", expected, expected);
  spi.write_register(REG_INJECT, 0);
  wake();
  finish_test(expected, expected);
endtask

function automatic bit [31:0] log_word(bit [31:0] address);
  bit [38:0] word;
  word = memory.read(address >> 2);
  return word[31:0];
endfunction

// instruction set, csrs, traps and an interrupt out of WFI
task automatic test_isa();
  bit [31:0] written;
  bit [31:0] seen;
  string names[4] = '{"mcycleh", "minstreth", "mcycle", "minstret"};

  checkpoint_sleep(1);
  wake();
  finish_test(zero_counts(), zero_counts());
  if (model.traps != 11) fail($sformatf("reference model took %0d traps, the program is laid out for 11", model.traps));

  // high halves read back exactly, low halves within a few counts of the write
  for (int i = 0; i < COUNTER_HIGH_PATTERNS; i++)
    for (int k = 0; k < 2; k++) begin
      written = counter_high_pattern(i);
      seen = log_word(COUNTER_LOG + 16 * i + 4 * k);
      if (seen !== written) fail($sformatf("%s written 0x%08x reads 0x%08x", names[k], written, seen));
    end
  for (int i = 0; i < COUNTER_LOW_PATTERNS; i++)
    for (int k = 0; k < 2; k++) begin
      written = counter_low_pattern(i);
      seen = log_word(COUNTER_LOG + 16 * i + 8 + 4 * k);
      if (seen - written > 32'd64) fail($sformatf("%s written 0x%08x reads 0x%08x", names[2 + k], written, seen));
    end

  // carry into the high halves
  for (int k = 0; k < 2; k++) begin
    seen = log_word(CARRY_LOG + 4 * k);
    if (seen !== CARRY_HIGH + 1) fail($sformatf("%s reads 0x%08x after its low half wrapped, expected 0x%08x", names[k], seen, CARRY_HIGH + 1));
  end
  seen = log_word(CARRY_LOG + 8);
  if (seen > 32'h0000_FFFF) fail($sformatf("mcycle reads 0x%08x a few hundred cycles after 0x%08x was written", seen, CARRY_CYCLE_LOW));
  seen = log_word(CARRY_LOG + 12);
  if (seen > 32'h0000_0100) fail($sformatf("minstret reads 0x%08x about 200 instructions after 0x%08x was written", seen, CARRY_INSTRET_LOW));

  // misa is either not implemented (0) or says RV32 with the I extension alone
  seen = log_word(ID_CSR_LOG);
  if (seen !== 32'h0000_0000 && seen !== 32'h4000_0100) fail($sformatf("misa reads 0x%08x", seen));

  // the trap of the write to 0x243 is in the trap log, which the reference checks
  seen = log_word(UNIMPLEMENTED_CSR_LOG);
  if (seen === UNIMPLEMENTED_CSR_DATA) fail($sformatf("mtval reads 0x%08x, the data of the write to CSR 0x243", seen));
endtask

task automatic run_test(string name);
  case (name)
    "workload": test_workload();
    "idle": test_idle();
    "partial": test_partial();
    "spi": test_spi();
    "parity": test_parity();
    "ecc": test_ecc();
    "store_merge": test_store_merge();
    "bist": test_bist();
`ifdef BENCH_PROBES
    "bist_fault": test_bist_fault();
`endif
    "core_reset": test_core_reset();
    "bus_reset": test_bus_reset();
    "isa": test_isa();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
