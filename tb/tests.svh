// sustained full load: bus cycles per store over 1024 stores of the steady state, from the
// 384th write to the stream (WORKLOAD_WARM_STORES); +workload_start=N starts the window at
// the Nth write instead, to read other windows by hand
task automatic test_workload();
  int first;
  int warm;
  int start_index;
  int end_index;
  real cycles_per_store;
  int short_chase;
  int long_chase;
  real load_cycles;

  finish_test(model_counts(), model_counts());

  first = first_write_to(STREAM, STREAM + WORKLOAD_STREAM_BYTES);
  if (!$value$plusargs("workload_start=%d", warm)) warm = WORKLOAD_WARM_STORES;
  start_index = first + warm;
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

// read bursts on the bus: a fill is eight reads in consecutive cycles, a single-word read
// stands alone
bit [19:0] burst_address[$];
int burst_length[$];
longint burst_edge[$];

always @(memory.sampled)
  if (memory.sample_valid && !memory.sample_write) begin
    int last;
    last = burst_address.size() - 1;
    if (last >= 0 && burst_edge[last] + burst_length[last] == memory.edge_count &&
        burst_address[last] + 20'(burst_length[last]) == memory.sample_address)
      burst_length[last]++;
    else begin
      burst_address.push_back(memory.sample_address);
      burst_length.push_back(1);
      burst_edge.push_back(memory.edge_count);
    end
  end

function automatic void clear_bursts();
  burst_address.delete();
  burst_length.delete();
  burst_edge.delete();
endfunction

function automatic int single_reads(bit [31:0] byte_address);
  int count;
  count = 0;
  foreach (burst_address[i])
    if (burst_address[i] == byte_address[21:2] && burst_length[i] == 1) count++;
  return count;
endfunction

function automatic int whole_fills(bit [31:0] byte_address);
  int count;
  count = 0;
  foreach (burst_address[i])
    if (burst_address[i] == {byte_address[21:5], 3'd0} && burst_length[i] == 8) count++;
  return count;
endfunction

function automatic int first_burst(bit [31:0] byte_address, int length);
  foreach (burst_address[i])
    if (burst_address[i] == byte_address[21:2] && burst_length[i] == length) return i;
  return -1;
endfunction

task automatic wait_bus_cycle(bit write, bit [31:0] byte_address);
  forever begin
    @(memory.sampled);
    if (memory.sample_valid && memory.sample_write == write && memory.sample_address == byte_address[21:2]) break;
  end
endtask

// the bench's part of a checkpoint: the memory words that the program expects to go bad
task automatic apply_checkpoint_flips(int id);
  if (image.checkpoint_flips.exists(id))
    foreach (image.checkpoint_flips[id][address])
      memory.load(address >> 2, memory.read(address >> 2) ^ image.checkpoint_flips[id][address]);
endtask

task automatic checkpoint_corrupt(int id);
  checkpoint_sleep(id);
  apply_checkpoint_flips(id);
  wake();
endtask

// bist_cache_empty: BIST in the checkpoint's WFI, after the bench has put a single error into
// one word of each of four cached lines. BIST leaves every cache empty, so each line must be
// filled from memory once more and count its error.
task automatic test_bist_cache_empty();
  bit [31:0] value;
  realtime deadline;
  int fills;

  if (model.ecc_corrected != BIST_CACHED_LINES)
    fail($sformatf("reference model counts %0d corrected words, the program is laid out for %0d", model.ecc_corrected, BIST_CACHED_LINES));
  checkpoint_sleep(1);
  apply_checkpoint_flips(1);
  spi.write_register(REG_BIST_CONTROL, 1);
  deadline = $realtime + 200_000;
  do read_register(REG_BIST_STATUS, value);
  while (value[0] && $realtime < deadline);
  if (value !== 32'h0000_0006) fail($sformatf("bist_cache_empty: BIST in WFI ends with BIST_STATUS 0x%08x", value));
  expect_register(REG_STATUS, 32'h3, "STATUS after BIST in WFI");
  wake();

  finish_test(model_counts(), model_counts());
  for (int k = 0; k < BIST_CACHED_LINES; k++) begin
    fills = whole_fills(bist_cached_line(k));
    if (fills != 2)
      fail($sformatf("bist_cache_empty: %0d fills of 0x%06x, expected 2, one before BIST and one after it", fills, bist_cached_line(k)));
  end
endtask

// bus words read from one line, in fills and single-word reads alike
function automatic int line_reads(bit [31:0] byte_address);
  int count;
  count = 0;
  foreach (burst_address[i])
    if (burst_address[i][19:3] == byte_address[21:5]) count += burst_length[i];
  return count;
endfunction

// l2_replacement: the first four lines are filled twice and the second four once. A replacement
// that gave the second four fewer than four ways reads them again in the third pass.
task automatic test_l2_replacement();
  int fills;
  int reads;
  int expected;

  finish_test(model_counts(), model_counts());
  for (int k = 0; k < WAYS_LINES; k++) begin
    expected = k < 4 ? 2 : 1;
    fills = whole_fills(ways_line(k));
    reads = line_reads(ways_line(k));
    $display("l2_replacement: line 0x%06x, %0d fills, %0d bus reads", ways_line(k), fills, reads);
    if (fills != expected || reads != 8 * expected)
      fail($sformatf("l2_replacement: %0d fills and %0d bus reads of line 0x%06x, expected %0d and %0d",
                     fills, reads, ways_line(k), expected, 8 * expected));
  end
endtask

function automatic void check_rmw_reads(string where, bit [31:0] word_address, int low, int high);
  int seen;
  seen = single_reads(word_address);
  $display("%s: %0d single-word reads of 0x%06x", where, seen, word_address);
  if (seen == 0) fail($sformatf("%s: no single-word read of 0x%06x, so the byte store found the line cached and made no read-modify-write", where, word_address));
  else if (seen < low || seen > high) fail($sformatf("%s: %0d single-word reads of 0x%06x, expected %0d to %0d", where, seen, word_address, low, high));
endfunction

function automatic void check_setup_run(string where, int index);
  if (result_word(index) != RMW_OLD_VALUE)
    fail($sformatf("%s: the code line ran with a6 = %0d, expected %0d", where, result_word(index), RMW_OLD_VALUE));
endfunction

// a6, mcause and mepc recorded after a jump to a word that memory holds as uncorrectable
function automatic void check_fetch_fault(string where, int index, bit [31:0] word_address);
  int value;
  bit [31:0] cause;
  bit [31:0] return_pc;
  value = result_word(index);
  cause = result_word(index + 1);
  return_pc = result_word(index + 2);
  if (value == RMW_NEW_VALUE)
    fail($sformatf("%s: the fetch of 0x%06x executed the merged word (a6 = %0d) without an access fault, while memory holds that word as uncorrectable",
                   where, word_address, value));
  else if (value != RMW_SENTINEL)
    fail($sformatf("%s: a6 = %0d after the jump to 0x%06x, expected the sentinel %0d", where, value, word_address, RMW_SENTINEL));
  if (cause != CAUSE_FETCH_FAULT || return_pc != word_address)
    fail($sformatf("%s: the handler saw mcause 0x%08x and mepc 0x%08x, expected 0x%08x and 0x%08x",
                   where, cause, return_pc, CAUSE_FETCH_FAULT, word_address));
endfunction

function automatic void check_memory_word(string where, bit [31:0] word_address, bit [38:0] expected);
  bit [38:0] seen;
  seen = memory.read(word_address >> 2);
  if (seen !== expected)
    fail($sformatf("%s: memory word at 0x%06x is data 0x%08x check 0x%02x, expected data 0x%08x check 0x%02x",
                   where, word_address, seen[31:0], seen[38:32], expected[31:0], expected[38:32]));
endfunction

// byte store to a cached code line that only the L1I holds, over a word made uncorrectable
task automatic test_rmw_poison();
  counters_t expected;
  if (model.ecc_uncorrectable != 3 || model.ecc_corrected != 0)
    fail($sformatf("reference model counts %0d corrected and %0d uncorrectable, the program is laid out for 0 and 3",
                   model.ecc_corrected, model.ecc_uncorrectable));
  checkpoint_corrupt(1);

  // one L1I parity error on the poisoned copy, then the refill from memory fails
  expected = model_counts();
  expected.l1i_parity = 1;
  finish_test(expected, expected);
  check_setup_run("rmw_poison", 0);
  check_rmw_reads("rmw_poison", rmw_word(0), 1, 1);
  check_fetch_fault("rmw_poison", 1, rmw_word(0));
  check_memory_word("rmw_poison", rmw_word(0), ecc_poison(RMW_NEW_WORD));
endtask

// the same with a single error: corrected, and the merged word runs
task automatic test_rmw_corrected();
  int value;
  if (model.ecc_uncorrectable != 0 || model.ecc_corrected != 1)
    fail($sformatf("reference model counts %0d corrected and %0d uncorrectable, the program is laid out for 1 and 0",
                   model.ecc_corrected, model.ecc_uncorrectable));
  checkpoint_corrupt(1);
  finish_test(model_counts(), model_counts());
  check_setup_run("rmw_corrected", 0);
  check_rmw_reads("rmw_corrected", rmw_word(0), 1, 1);
  value = result_word(1);
  if (value != RMW_NEW_VALUE)
    fail($sformatf("rmw_corrected: a6 = %0d after the jump to the merged word, expected %0d", value, RMW_NEW_VALUE));
  if (result_word(2) != 0 || result_word(3) != 0)
    fail($sformatf("rmw_corrected: mcause 0x%08x and mepc 0x%08x, expected no trap", result_word(2), result_word(3)));
  check_memory_word("rmw_corrected", rmw_word(0), ecc_encode(RMW_NEW_WORD));
endtask

// The second jump faults from the buffered word or after a new fill of the line; which
// one is the chip's choice, and the count follows from the fills seen on the bus.
task automatic test_rmw_buffer();
  counters_t low;
  counters_t high;
  counters_t seen;
  int fills;
  if (model.ecc_uncorrectable != 4)
    fail($sformatf("reference model counts %0d uncorrectable, the program is laid out for 4", model.ecc_uncorrectable));
  low = model_counts();
  high = model_counts();
  low.ecc_uncorrectable -= 1;
  finish_test(low, high);
  fills = whole_fills(rmw_buffer_word());
  $display("rmw_buffer: %0d fills of the line of 0x%06x", fills, rmw_buffer_word());
  if (fills < 1 || fills > 2) fail($sformatf("rmw_buffer: %0d fills of the line of 0x%06x, expected 1 or 2", fills, rmw_buffer_word()));
  read_counters(seen);
  high.ecc_uncorrectable = 2 + fills;
  compare_counters("rmw_buffer, one uncorrectable count per fill and two for the read-modify-write", seen, high, high);
  check_rmw_reads("rmw_buffer", rmw_buffer_word(), 1, 1);
  check_fetch_fault("rmw_buffer, first jump", 0, rmw_buffer_word());
  check_fetch_fault("rmw_buffer, jump after the byte store", 3, rmw_buffer_word());
  check_memory_word("rmw_buffer", rmw_buffer_word(), ecc_poison(RMW_NEW_WORD));
endtask

// The fill of the line and the read-modify-write may come in either order, and either way
// the word read is uncorrectable. The second jump of a variant faults from the buffer or
// from a new fill, as in rmw_buffer.
task automatic test_rmw_refill();
  counters_t expected;
  counters_t low;
  int fills;
  if (model.ecc_uncorrectable != 4 * RMW_RACE_VARIANTS)
    fail($sformatf("reference model counts %0d uncorrectable, the program is laid out for %0d", model.ecc_uncorrectable, 4 * RMW_RACE_VARIANTS));
  low = model_counts();
  low.ecc_uncorrectable = 3 * RMW_RACE_VARIANTS;
  finish_test(low, model_counts());
  expected = zero_counts();
  for (int k = 0; k < RMW_RACE_VARIANTS; k++) begin
    string where;
    where = $sformatf("rmw_refill, store %0d instructions before the jump", k);
    fills = whole_fills(rmw_race_word(k));
    $display("%s: %0d fills of the line of 0x%06x", where, fills, rmw_race_word(k));
    if (fills < 1 || fills > 2) fail($sformatf("%s: %0d fills of the line, expected 1 or 2", where, fills));
    expected.ecc_uncorrectable += 2 + fills;
    if (first_burst(rmw_race_word(k) & ~32'h1F, 8) < first_burst(rmw_race_word(k), 1)) $display("%s: the fill of the line came first", where);
    else $display("%s: the read-modify-write came first", where);
    check_rmw_reads(where, rmw_race_word(k), 1, 1);
    check_fetch_fault(where, 6 * k, rmw_race_word(k));
    check_fetch_fault({where, ", second jump"}, 6 * k + 3, rmw_race_word(k));
    check_memory_word(where, rmw_race_word(k), ecc_poison(RMW_NEW_WORD));
  end
  check_counters("rmw_refill, one uncorrectable count per fill and two per read-modify-write", expected, expected);
endtask

// Bus reset at the read of the read-modify-write, at its merged write, and from just
// before the store until after its read has been queued. A read that had not retired is
// issued again, so the first variant may read the word twice.
task automatic test_rmw_bus_reset();
  counters_t expected;
  longint release_edge;
  if (model.ecc_uncorrectable != 3 * RMW_RESET_VARIANTS)
    fail($sformatf("reference model counts %0d uncorrectable, the program is laid out for %0d", model.ecc_uncorrectable, 3 * RMW_RESET_VARIANTS));
  for (int v = 0; v < RMW_RESET_VARIANTS; v++) begin
    checkpoint_corrupt(v + 1);
    case (v)
      0: begin
        wait_bus_cycle(0, rmw_word(v));
        pulse_bus_reset(1.0, 4);
      end
      1: begin
        wait_bus_cycle(1, rmw_word(v));
        pulse_bus_reset(1.0, 4);
      end
      default: begin
        pulse_bus_reset(1.0, 30);
        release_edge = memory.edge_count;
      end
    endcase
  end
  expected = model_counts();
  expected.l1i_parity = RMW_RESET_VARIANTS;
  finish_test(expected, expected);
  for (int v = 0; v < RMW_RESET_VARIANTS; v++) begin
    string where;
    where = $sformatf("rmw_bus_reset %0d", v);
    check_setup_run(where, 4 * v);
    check_rmw_reads(where, rmw_word(v), 1, v == 0 ? 2 : 1);
    if (v == 2)
      foreach (burst_address[i])
        if (burst_address[i] == rmw_word(v) >> 2 && burst_length[i] == 1 && burst_edge[i] <= release_edge)
          fail($sformatf("%s: the read of 0x%06x was issued before the bus reset ended", where, rmw_word(v)));
    check_fetch_fault(where, 4 * v + 1, rmw_word(v));
    check_memory_word(where, rmw_word(v), ecc_poison(RMW_NEW_WORD));
  end
endtask

// Core reset at the read of the read-modify-write and at its merged write. The bench holds
// the reset, checks the word in memory and puts back the clean code word, so that the
// program, which starts again, can cache its line once more. The third run is left alone.
task automatic test_rmw_core_reset();
  counters_t expected;
  bit [38:0] seen;
  bit [38:0] corrupted;
  corrupted = ecc_encode(RMW_OLD_WORD) ^ rmw_double_error();
  for (int round = 0; round < 3; round++) begin
    checkpoint_sleep(1);
    if (round > 0) check_counters($sformatf("rmw_core_reset, checkpoint after reset %0d", round), zero_counts(), zero_counts());
    apply_checkpoint_flips(1);
    wake();
    if (round == 2) break;
    wait_bus_cycle(round, rmw_word(0));
    @(negedge clk_core);
    core_rst_n = 0;
    memory.restart_allowed = 1;
    repeat (64) @(negedge clk_core);

    // a merged write that had not started is discarded, one that started is complete
    seen = memory.read(rmw_word(0) >> 2);
    if (round == 0) begin
      if (seen == corrupted) $display("rmw_core_reset: reset at the read, the merged write was discarded");
      else if (seen == ecc_poison(RMW_NEW_WORD)) $display("rmw_core_reset: reset at the read, the merged write was made");
      else fail($sformatf("rmw_core_reset: after a reset at the read the word is data 0x%08x check 0x%02x, neither the bad word nor the poisoned merged word",
                          seen[31:0], seen[38:32]));
    end else begin
      check_memory_word("rmw_core_reset, reset at the merged write", rmw_word(0), ecc_poison(RMW_NEW_WORD));
    end
    memory.load(rmw_word(0) >> 2, ecc_encode(RMW_OLD_WORD));
    core_rst_n = 1;
  end
  expected = model_counts();
  expected.l1i_parity = 1;
  finish_test(expected, expected);
  if (memory.restarts != 2) fail($sformatf("%0d program restarts seen on the bus, expected 2", memory.restarts));
  check_setup_run("rmw_core_reset", 0);
  check_rmw_reads("rmw_core_reset", rmw_word(0), 3, 3);
  check_fetch_fault("rmw_core_reset", 1, rmw_word(0));
  check_memory_word("rmw_core_reset", rmw_word(0), ecc_poison(RMW_NEW_WORD));
endtask

// bus writes with their edges, for the timing of the late stores
bit [19:0] written_address[$];
longint written_edge[$];

always @(memory.sampled)
  if (memory.sample_valid && memory.sample_write) begin
    written_address.push_back(memory.sample_address);
    written_edge.push_back(memory.edge_count);
  end

function automatic longint last_write_edge(bit [31:0] byte_address);
  longint found;
  found = -1;
  foreach (written_address[i])
    if (written_address[i] == byte_address[21:2]) found = written_edge[i];
  return found;
endfunction

// the fill of the line nearest to the store's write, which is the refill it raced
function automatic int nearest_fill(bit [31:0] byte_address, longint store_edge);
  int found;
  longint distance;
  longint best;
  found = -1;
  best = 0;
  foreach (burst_address[i])
    if (burst_address[i] == {byte_address[21:5], 3'd0} && burst_length[i] == 8) begin
      distance = store_edge < burst_edge[i] ? burst_edge[i] - store_edge : store_edge - burst_edge[i] - 7;
      if (found < 0 || distance < best) begin
        found = i;
        best = distance;
      end
    end
  return found;
endfunction

function automatic string store_place(longint store_edge, int fill);
  longint first;
  longint last;
  if (fill < 0) return "no fill of the line on the bus";
  first = burst_edge[fill];
  last = burst_edge[fill] + burst_length[fill] - 1;
  if (store_edge < first) return $sformatf("store written %0d bus cycles before the fill's first read", first - store_edge);
  return $sformatf("store written %0d bus cycles after the fill's last read", store_edge - last);
endfunction

// Victim of a refill (l1i_race_victim). The refill of line N hits the L2, so only the store
// and the marker written just before the tail are on the bus. Each variant must run N's
// own word.
task automatic test_race_victim();
  if (model.ecc_uncorrectable != 0 || model.ecc_corrected != 0)
    fail("l1i_race_victim: the reference model counts ECC errors, the program has none");
  finish_test(zero_counts(), zero_counts());
  for (int v = 0; v < RACE_SHAPES; v++) begin
    string where;
    int raced;
    longint marker;
    longint stored;
    where = $sformatf("l1i_race_victim %0d (%s)", v, race_shape(v));
    raced = result_word(2 * v + 1);
    marker = last_write_edge(RESULT_ADDRESS + 8 * v);
    stored = last_write_edge(race_victim_other(v, 2) + 8);
    $display("%s: store to the victim written %0d bus cycles after the marker, a6 = %0d", where, stored - marker, raced);
    if (raced == RACE_VICTIM_STORED)
      fail($sformatf("%s: line N's word at 0x%06x executed the word stored to its victim 0x%06x (a6 = %0d), expected N's own word (a6 = %0d)",
                     where, race_victim_line(v) + 8, race_victim_other(v, 2) + 8, raced, RACE_VICTIM_OLD));
    else if (raced != RACE_VICTIM_OLD)
      fail($sformatf("%s: a6 = %0d after line N, expected %0d", where, raced, RACE_VICTIM_OLD));
    check_memory_word(where, race_victim_other(v, 2) + 8, ecc_encode(addi(A6, ZERO, RACE_VICTIM_STORED)));
  end
endtask

// a6, mcause and the fault pc recorded after a fetch that must fault
function automatic void check_race_fault(string where, int index, bit [31:0] word_address, int stored);
  int value;
  bit [31:0] cause;
  bit [31:0] return_pc;
  value = result_word(index);
  cause = result_word(index + 1);
  return_pc = result_word(index + 2);
  if (value == stored)
    fail($sformatf("%s: the fetch of 0x%06x executed the stored word (a6 = %0d) without an access fault", where, word_address, value));
  else if (value != RMW_SENTINEL)
    fail($sformatf("%s: a6 = %0d after the fetch of 0x%06x, expected the sentinel %0d", where, value, word_address, RMW_SENTINEL));
  if (cause != CAUSE_FETCH_FAULT || return_pc != word_address)
    fail($sformatf("%s: the handler saw mcause 0x%08x and mepc 0x%08x, expected 0x%08x and 0x%08x",
                   where, cause, return_pc, CAUSE_FETCH_FAULT, word_address));
endfunction

// Word buffer (l1i_race_buffer). Word A is faulted in the buffer, then the fall-through into
// word 0 of its line refills it and fails again while a word store to A is snooped.
task automatic test_race_buffer();
  counters_t expected;
  counters_t low;
  counters_t high;
  if (model.ecc_uncorrectable != 2 * RACE_SHAPES)
    fail($sformatf("l1i_race_buffer: reference model counts %0d uncorrectable, the program is laid out for %0d", model.ecc_uncorrectable, 2 * RACE_SHAPES));
  for (int v = 0; v < RACE_SHAPES; v++) checkpoint_corrupt(v + 1);
  low = model_counts();
  high = model_counts();
  high.ecc_uncorrectable = 6 * RACE_SHAPES;
  finish_test(low, high);
  expected = zero_counts();
  for (int v = 0; v < RACE_SHAPES; v++) begin
    string where;
    bit [31:0] line;
    int fills;
    longint stored;
    line = race_buffer_line(v);
    where = $sformatf("l1i_race_buffer %0d (%s)", v, race_shape(v));
    fills = whole_fills(line);
    stored = last_write_edge(line + 12);
    $display("%s: %0d fills of the line of 0x%06x, %s", where, fills, line, store_place(stored, nearest_fill(line, stored)));
    if (fills < 3 || fills > 7) fail($sformatf("%s: %0d fills of the line, expected 3 to 7 (first pass, word A, word 0 and the fetches behind them)", where, fills));
    expected.ecc_uncorrectable += fills - 1;
    check_race_fault({where, ", jump to word A"}, 6 * v + 3, line + 8, RACE_VICTIM_OWN);
    check_race_fault({where, ", word 0 after the store to A"}, 6 * v, line, RACE_VICTIM_STORED);
    check_memory_word(where, line + 12, ecc_encode(addi(A6, ZERO, RACE_VICTIM_STORED)));
  end
  check_counters("l1i_race_buffer, one uncorrectable count per fill after the checkpoint", expected, expected);
endtask

// rmw_refill with the refill first (rmw_refill_first). The order is read from the bus: the
// fills of the line earlier the single-word read, the first pass's clean fill included.
task automatic test_rmw_first();
  counters_t expected;
  counters_t low;
  counters_t high;
  if (model.ecc_uncorrectable != 4 * RMW_FIRST_VARIANTS)
    fail($sformatf("rmw_refill_first: reference model counts %0d uncorrectable, the program is laid out for %0d", model.ecc_uncorrectable, 4 * RMW_FIRST_VARIANTS));
  for (int v = 0; v < RMW_FIRST_VARIANTS; v++) checkpoint_corrupt(v + 1);
  low = model_counts();
  low.ecc_uncorrectable = 3 * RMW_FIRST_VARIANTS;
  high = model_counts();
  high.ecc_uncorrectable = 7 * RMW_FIRST_VARIANTS;
  finish_test(low, high);
  expected = zero_counts();
  for (int v = 0; v < RMW_FIRST_VARIANTS; v++) begin
    string where;
    bit [31:0] word;
    int read;
    int earlier;
    int fills;
    word = rmw_first_word(v);
    where = $sformatf("rmw_refill_first %0d (%s)", v, race_shape(v));
    read = first_burst(word, 1);
    earlier = 0;
    foreach (burst_address[i])
      if (burst_address[i] == {word[21:5], 3'd0} && burst_length[i] == 8 && (read < 0 || i < read)) earlier++;
    fills = whole_fills(word);
    if (earlier >= 2) $display("%s: %0d fills of the line, %0d of them before the read-modify-write's read: the refill came first", where, fills, earlier);
    else $display("%s: %0d fills of the line, %0d of them before the read-modify-write's read: the read-modify-write came first", where, fills, earlier);
    if (fills < 2 || fills > 6) fail($sformatf("%s: %0d fills of the line, expected 2 to 6", where, fills));
    expected.ecc_uncorrectable += 2 + fills - 1;
    check_rmw_reads(where, word, 1, 1);
    check_race_fault({where, ", fall-through"}, 6 * v, word, RMW_NEW_VALUE);
    check_race_fault({where, ", jump after the byte store"}, 6 * v + 3, word, RMW_NEW_VALUE);
    check_memory_word(where, word, ecc_poison(RMW_NEW_WORD));
  end
  check_counters("rmw_refill_first, one uncorrectable count per fill after the checkpoint and two per read-modify-write", expected, expected);
endtask

function automatic bit [31:0] image_word(bit [31:0] byte_address);
  if (image.words.exists(byte_address & ~32'h3)) return image.words[byte_address & ~32'h3];
  return 0;
endfunction

// held_access: every load returns the last store's bytes and every byte store merges the
// bytes of its own word, whatever the access behind it reads
task automatic test_held_access();
  int index;
  bit [31:0] seen;
  bit [31:0] expected;
  bit [31:0] word;
  bit [31:0] byte_value;

  finish_test(model_counts(), model_counts());
  for (int round = 0; round <= HELD_ROUNDS; round++) begin
    index = 4 * round;
    word = held_load_line(round) + 32'h384;
    seen = result_word(index + 1);
    if (seen != HELD_STORE_WORD + round)
      fail($sformatf("held_access round %0d: lw of 0x%06x after a store to it held in M2 returned 0x%08x, expected the stored word 0x%08x",
                     round, word, seen, HELD_STORE_WORD + round));

    word = held_load_line(round) + 32'h75C;
    expected = image_word(word);
    expected[15:8] = 8'(HELD_BYTE + round);
    seen = result_word(index + 3);
    if (seen != expected)
      fail($sformatf("held_access round %0d: lw of 0x%06x after an sb to byte 1 held in M2 returned 0x%08x, expected 0x%08x",
                     round, word, seen, expected));
    check_memory_word($sformatf("held_access round %0d, sb to 0x%06x held in M2 merged with another row", round, word + 1),
                      word, ecc_encode(expected));
  end

  index = 4 * (HELD_ROUNDS + 1);
  expected = image_word(HELD_SET_DATA + 8192 + 32'h18);
  seen = result_word(index);
  if (seen != expected || result_word(index + 2) != HELD_LOOP_TURNS * expected)
    fail($sformatf("held_access loop: lw of 0x%06x held in M2 behind sh 0x%06x, lbu 0x%06x in M1, returned 0x%08x last and 0x%08x summed over %0d turns, expected 0x%08x and 0x%08x",
                   HELD_SET_DATA + 8192 + 32'h18, HELD_SET_DATA + 4096 + 32'h1A, HELD_SET_DATA + 32'h15, seen, result_word(index + 2),
                   HELD_LOOP_TURNS, expected, HELD_LOOP_TURNS * expected));
  word = image_word(HELD_SET_DATA + 32'h14);
  byte_value = {24'b0, word[15:8]};
  seen = result_word(index + 1);
  if (seen != byte_value || result_word(index + 3) != HELD_LOOP_TURNS * byte_value)
    fail($sformatf("held_access loop: lbu of 0x%06x returned 0x%02x last and 0x%08x summed over %0d turns, expected 0x%02x and 0x%08x",
                   HELD_SET_DATA + 32'h15, seen, result_word(index + 3), HELD_LOOP_TURNS, byte_value, HELD_LOOP_TURNS * byte_value));
endtask

// trap log entries that name the retried code word as the faulting pc
int retry_faults = 0;

always @(memory.sampled)
  if (memory.sample_valid && memory.sample_write && memory.sample_word[31:0] == RETRY_CODE &&
      {memory.sample_address, 2'b00} >= TRAP_LOG[21:0] && {memory.sample_address, 2'b00} < CHECKPOINT_ADDRESS[21:0])
    retry_faults++;

// fetch_retry: one fault for the upset fill, then one clean fill and the function runs
task automatic test_fetch_retry();
  realtime deadline;
  int fills;
  retry_faults = 0;
  deadline = $realtime + 200_000;
  while (!done_seen && retry_faults < 3 && $realtime < deadline) #100;
  fills = whole_fills(RETRY_CODE);
  if (retry_faults >= 3) begin
    fail($sformatf("fetch_retry: the fetch of 0x%06x took %0d access faults after one transient upset in its fill, with %0d fills of its line; the fetch retried after mret must refill the line and run",
                   RETRY_CODE, retry_faults, fills));
    return;
  end
  finish_test(model_counts(), model_counts());
  $display("fetch_retry: %0d faults at 0x%06x, %0d fills of its line", retry_faults, RETRY_CODE, fills);
  if (retry_faults != 1 || fills != 2)
    fail($sformatf("fetch_retry: %0d access faults at 0x%06x and %0d fills of its line, expected 1 and 2", retry_faults, RETRY_CODE, fills));
  if (result_word(0) != RETRY_VALUE)
    fail($sformatf("fetch_retry: a6 = %0d after the call, expected %0d from the function at 0x%06x", result_word(0), RETRY_VALUE, RETRY_CODE));
endtask

// bus reads of the loaded word and fills of its line since the checkpoint
function automatic void check_sticky_reads(string where, bit [31:0] word, int first_burst_index, int singles, int fills);
  int seen_singles;
  int seen_fills;
  seen_singles = 0;
  seen_fills = 0;
  for (int i = first_burst_index; i < burst_address.size(); i++) begin
    if (burst_address[i] == word[21:2] && burst_length[i] == 1) seen_singles++;
    if (burst_address[i] == {word[21:5], 3'd0} && burst_length[i] == 8) seen_fills++;
  end
  $display("%s: %0d single-word reads of 0x%06x, %0d fills of its line", where, seen_singles, word, seen_fills);
  if (seen_singles != singles || seen_fills != fills)
    fail($sformatf("%s: %0d single-word reads of 0x%06x and %0d fills of its line, expected %0d and %0d (two injected fills, then one uncached read and nothing installed)",
                   where, seen_singles, word, seen_fills, singles, fills));
endfunction

// l2_sticky_refill: every load of the line fails twice in the L2 and is served by one
// single-word read, so a load of the next word of the same L1D line misses again. The same
// word again would hit the L1D's word buffer, which keeps the last uncached word.
task automatic test_l2_sticky_refill();
  counters_t low;
  counters_t high;
  int bursts;
  bit [31:0] word;

  low = zero_counts();
  high = zero_counts();
  for (int pass = 0; pass < 2; pass++) begin
    word = sticky_line(pass) + 8;
    checkpoint_sleep(16 * pass + 1);
    if (pass == 1) spi.write_register(REG_INJECT, INJECT_L2_STICKY);
    bursts = burst_address.size();
    wake();

    checkpoint_sleep(16 * pass + 2);
    if (pass == 1) begin
      low.l2_parity = 2;
      high.l2_parity = 4;
      low.hard = 1;
      high.hard = 1;
      check_sticky_reads("l2_sticky_refill, first load", word, bursts, 1, 2);
    end
    check_counters($sformatf("l2_sticky_refill pass %0d, first load", pass), low, high);
    bursts = burst_address.size();
    wake();

    checkpoint_sleep(16 * pass + 3);
    if (pass == 1) begin
      low.l2_parity += 4;
      high.l2_parity += 8;
      low.hard += 2;
      high.hard += 2;
      check_sticky_reads("l2_sticky_refill, reload of the line", word + 4, bursts, 1, 4);
      check_sticky_reads("l2_sticky_refill, load of another word", sticky_line(pass) + 20, bursts, 1, 4);
      expect_register(REG_INJECT, INJECT_L2_STICKY, "INJECT keeps L2_STICKY");
      spi.write_register(REG_INJECT, 0);
    end
    check_counters($sformatf("l2_sticky_refill pass %0d, reload and a load of another word", pass), low, high);
    wake();
  end
  finish_test(low, high);
endtask

// inject_kept: a fill that installs nothing leaves L1D_NEXT and L1I_NEXT armed
task automatic test_inject_kept();
  counters_t low;
  counters_t high;
  counters_t seen;

  for (int pass = 0; pass < 2; pass++) begin
    checkpoint_sleep(16 * pass + 1);
    if (pass == 1) spi.write_register(REG_INJECT, INJECT_L1D_NEXT);
    wake();

    checkpoint_sleep(16 * pass + 2);
    if (pass == 1) expect_register(REG_INJECT, INJECT_L1D_NEXT, "inject_kept, INJECT after an L1D fill that installed nothing");
    wake();

    checkpoint_sleep(16 * pass + 3);
    read_counters(seen);
    if (pass == 1) begin
      expect_register(REG_INJECT, 0, "inject_kept, INJECT after the next L1D fill installed its line");
      check_count("inject_kept, the L1D fill after the faulted one", "COUNT_L1D_PARITY", seen.l1d_parity, 1, 1);
      spi.write_register(REG_INJECT, INJECT_L1I_NEXT);
    end else begin
      check_count("inject_kept rehearsal", "COUNT_L1D_PARITY", seen.l1d_parity, 0, 0);
    end
    wake();

    checkpoint_sleep(16 * pass + 4);
    if (pass == 1) expect_register(REG_INJECT, INJECT_L1I_NEXT, "inject_kept, INJECT after an L1I fill that installed nothing");
    wake();

    checkpoint_sleep(16 * pass + 5);
    read_counters(seen);
    if (pass == 1) begin
      expect_register(REG_INJECT, 0, "inject_kept, INJECT after the next L1I fill installed its line");
      check_count("inject_kept, the L1I fill after the faulted one", "COUNT_L1I_PARITY", seen.l1i_parity, 1, 1);
      spi.write_register(REG_INJECT, 0);
    end else begin
      check_count("inject_kept rehearsal", "COUNT_L1I_PARITY", seen.l1i_parity, 0, 0);
    end
    wake();
  end
  low = model_counts();
  low.l1d_parity = 1;
  low.l1i_parity = 1;
  high = low;
  // the fetch unit asks for the next word of the line before the fault is taken, so each
  // faulting fetch may refill its line twice (Integration notes, Known limitations)
  high.ecc_uncorrectable += 2;
  finish_test(low, high);
endtask

// reads of the words from byte address low to high, at edges after first_edge and up to last_edge
function automatic int reads_between(bit [31:0] low, bit [31:0] high, longint first_edge, longint last_edge);
  int count;
  count = 0;
  foreach (burst_address[i])
    for (int k = 0; k < burst_length[i]; k++)
      if (burst_address[i] + 20'(k) >= low[21:2] && burst_address[i] + 20'(k) <= high[21:2] &&
          burst_edge[i] + k > first_edge && burst_edge[i] + k <= last_edge)
        count++;
  return count;
endfunction

// l1i_store_update: a0 after each call, and no read of the function's L2 line once the
// line has left the L2, neither for the call before the store nor for the one after it
task automatic test_l1i_store_update();
  longint first_record;
  longint second_record;
  longint stored;
  int setup_reads;
  int before_store;
  int after_store;
  int expected[3] = '{1, 2, 4};
  bit [31:0] line_end;

  finish_test(model_counts(), model_counts());
  for (int i = 0; i < 3; i++)
    if (result_word(i) != expected[i])
      fail($sformatf("l1i_store_update: a0 = %0d after call %0d, expected %0d", result_word(i), i + 1, expected[i]));

  line_end = UPDATE_CODE + 31;
  first_record = last_write_edge(RESULT_ADDRESS);
  second_record = last_write_edge(RESULT_ADDRESS + 4);
  stored = last_write_edge(UPDATE_CODE);
  if (first_record < 0 || second_record < 0 || stored < 0) begin
    fail("l1i_store_update: a recorded word or the stored instruction is missing from the bus");
    return;
  end

  // setup: the first call fills the line from memory, and each load of its set fills once
  setup_reads = reads_between(UPDATE_CODE, line_end, -1, first_record);
  if (setup_reads == 0) fail($sformatf("l1i_store_update: the first call read nothing of 0x%06x, so the L2 already held the line", UPDATE_CODE));
  for (int k = 1; k <= UPDATE_EVICT_LINES; k++)
    if (whole_fills(UPDATE_CODE + 4096 * k) != 1)
      fail($sformatf("l1i_store_update: %0d fills of 0x%06x, expected 1", whole_fills(UPDATE_CODE + 4096 * k), UPDATE_CODE + 4096 * k));

  before_store = reads_between(UPDATE_CODE, line_end, first_record, stored);
  after_store = reads_between(UPDATE_CODE, line_end, stored, memory.edge_count);
  $display("l1i_store_update: %0d reads of 0x%06x to 0x%06x for the first call, %0d once its L2 set was loaded, %0d after the store",
           setup_reads, UPDATE_CODE, line_end, before_store, after_store);
  if (before_store != 0)
    fail($sformatf("l1i_store_update: %0d reads of 0x%06x to 0x%06x by the call after the loads of its L2 set, expected none from the L1I copy",
                   before_store, UPDATE_CODE, line_end));
  if (after_store != 0)
    fail($sformatf("l1i_store_update: %0d reads of 0x%06x to 0x%06x after the word store to 0x%06x, which must update the L1I copy, not invalidate it",
                   after_store, UPDATE_CODE, line_end, UPDATE_CODE));
endtask

// l1i_dropped_refill: in each variant, after the FENCE.I each function returns the sum of the
// immediates stored into it, and every flag load of the loop read its line from memory
task automatic test_l1i_dropped_refill();
  string names[2] = '{"X", "Y"};
  bit [31:0] functions[2] = '{DROPPED_X, DROPPED_Y};
  int stored[2] = '{DROPPED_X_STORED, DROPPED_Y_STORED};
  bit [31:0] address;
  int expected;
  int seen;
  int fills;

  finish_test(model_counts(), model_counts());
  for (int v = 0; v < DROPPED_VARIANTS; v++) begin
    for (int f = 0; f < 2; f++) begin
      address = functions[f] + DROPPED_STRIDE * v;
      expected = DROPPED_TURNS * stored[f] + DROPPED_TURNS * (DROPPED_TURNS - 1) / 2;
      seen = result_word(2 * v + f);
      $display("l1i_dropped_refill: variant %0d: %s at 0x%06x returns 0x%0x after the FENCE.I", v, names[f], address, seen);
      if (seen != expected)
        fail($sformatf("l1i_dropped_refill: variant %0d: %s at 0x%06x returns 0x%0x after the FENCE.I, expected 0x%0x from the %0d stored words",
                       v, names[f], address, seen, expected, DROPPED_TURNS));
    end
    for (int t = 0; t < DROPPED_TURNS; t++) begin
      address = DROPPED_FLAGS + DROPPED_STRIDE * v + 64 * t;
      fills = whole_fills(address);
      if (fills != 1)
        fail($sformatf("l1i_dropped_refill: variant %0d: %0d fills of the flag line 0x%06x, expected 1 for the load of turn %0d",
                       v, fills, address, t));
    end
  end
endtask

// store_stream_cold_exit: the line after the loop runs only after the last turn, so every
// refill request for it during the stream is on a wrong path and must be dropped; its first
// fill from memory must come after the last write to the array
task automatic test_cold_exit_line(string name, bit [31:0] array, int bytes);
  int base;
  int last;
  int fill;
  bit [19:0] line;
  base = memory.write_edges.size() - model.writes.size();
  last = -1;
  foreach (model.writes[i])
    if ({model.writes[i].address, 2'b00} >= array[21:0] && {model.writes[i].address, 2'b00} < array[21:0] + bytes) last = i;
  line = {cold_exit_after[21:5], 3'd0};
  fill = -1;
  foreach (burst_address[i])
    if (fill < 0 && burst_address[i] == line && burst_length[i] == 8) fill = i;
  if (last < 0 || fill < 0) begin
    fail($sformatf("%s: no write to the array or no fill of the line after the loop at 0x%06x", name, cold_exit_after));
    return;
  end
  $display("%s: the line after the loop at 0x%06x is first filled at bus cycle %0d, the last store of the stream written at %0d",
           name, cold_exit_after, burst_edge[fill], memory.write_edges[base + last]);
  if (burst_edge[fill] < memory.write_edges[base + last])
    fail($sformatf("%s: the line after the loop at 0x%06x was filled at bus cycle %0d, during the stream, whose last store was written at %0d",
                   name, cold_exit_after, burst_edge[fill], memory.write_edges[base + last]));
endtask

// store_stream and its variants: after the common end-of-program checks, bus cycles per
// store from the 200th to the 1,948th write to the stored array, limit 1.01
task automatic test_store_rate(string name, bit [31:0] array, int bytes, string stream);
  int base;
  int first;
  int start_index;
  int end_index;
  real cycles_per_store;

  finish_test(model_counts(), model_counts());
  // the bus keeps the writes of the earlier programs of the run, and the model only this one's
  base = memory.write_edges.size() - model.writes.size();
  first = first_write_to(array, array + bytes);
  start_index = base + first + 200;
  end_index = base + first + 1948;
  if (first < 0 || end_index >= memory.write_edges.size()) begin
    fail($sformatf("%s: stream too short to measure", name));
    return;
  end
  cycles_per_store = real'(memory.write_edges[end_index] - memory.write_edges[start_index]) / real'(end_index - start_index);
  $display("%s: %0.4f bus cycles per store %s", name, cycles_per_store, stream);
  if (cycles_per_store > 1.01)
    fail($sformatf("%s: %0.4f bus cycles per store %s, limit 1.01", name, cycles_per_store, stream));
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
    "bist_cache_empty": test_bist_cache_empty();
    "l2_replacement": test_l2_replacement();
`ifdef BENCH_PROBES
    "bist_fault": test_bist_fault();
`endif
    "core_reset": test_core_reset();
    "bus_reset": test_bus_reset();
    "isa": test_isa();
    "rmw_poison": test_rmw_poison();
    "rmw_corrected": test_rmw_corrected();
    "rmw_refill": test_rmw_refill();
    "rmw_buffer": test_rmw_buffer();
    "rmw_bus_reset": test_rmw_bus_reset();
    "rmw_core_reset": test_rmw_core_reset();
    "rmw_refill_first": test_rmw_first();
    "l1i_race_victim": test_race_victim();
    "l1i_race_buffer": test_race_buffer();
    "held_access": test_held_access();
    "fetch_retry": test_fetch_retry();
    "l2_sticky_refill": test_l2_sticky_refill();
    "inject_kept": test_inject_kept();
    "l1i_store_update": test_l1i_store_update();
    "store_stream": test_store_rate(name, STREAM_ARRAY, STREAM_ARRAY_BYTES, "with an L1D load hit before every fourth store");
    "store_stream_shifted":
      test_store_rate(name, STREAM_ARRAY, STREAM_ARRAY_BYTES, "with an L1D load hit before every fourth store, loop shifted in its lines");
    "store_stream_shifted_11":
      test_store_rate(name, STREAM_ARRAY, STREAM_ARRAY_BYTES, "with an L1D load hit before every fourth store, loop 11 words past a line start");
    "store_stream_fetched": test_store_rate(name, STREAM_CODE, STREAM_CODE_BYTES, "to lines that the L1I holds");
    "store_stream_fetched_loads":
      test_store_rate(name, STREAM_CODE, STREAM_CODE_BYTES, "to lines that the L1I holds with an L1D load hit before every fourth store");
    "store_stream_fetched_lines":
      test_store_rate(name, STREAM_CODE, STREAM_CODE_BYTES, "to lines that the L1I holds beside the loop with an L1D load hit before every fourth store");
    "store_stream_cold_exit": begin
      test_store_rate(name, STREAM_ARRAY, STREAM_ARRAY_BYTES, "from a loop whose next line has not run, with an L1D load hit before every fourth store");
      test_cold_exit_line(name, STREAM_ARRAY, STREAM_ARRAY_BYTES);
    end
    "l1i_dropped_refill": test_l1i_dropped_refill();
    default: fail($sformatf("unknown test %s", name));
  endcase
endtask
