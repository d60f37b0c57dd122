`timescale 1ns / 1ps

module pyrite_tb;
  import bench_pkg::*;
  import rv32_assembler::*;
  import reference_model_pkg::*;
  import programs::*;

  // clocks, with phases that never line up
  real core_period_ns;
  logic clk_core = 0;
  logic clk_bus = 0;
  logic clk_spi = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 8.695;
    #1.37;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #10 clk_bus = ~clk_bus;
  end

  initial begin
    #7.1;
    forever #40 clk_spi = ~clk_spi;
  end

  // pins
  logic core_rst_n = 0;
  logic bus_rst_n = 0;
  logic spi_rst_n = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic irq = 0;
  wire spi_cs_n;
  wire spi_mosi;
  wire spi_miso;
  tri1 [38:0] mem_dq;
  wire [19:0] mem_addr;
  wire mem_cs_n;
  wire mem_we_n;

  pyrite dut (
    .clk_core(clk_core),
    .clk_bus(clk_bus),
    .clk_spi(clk_spi),
    .core_rst_n(core_rst_n),
    .bus_rst_n(bus_rst_n),
    .spi_rst_n(spi_rst_n),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .irq(irq),
    .mem_dq(mem_dq),
    .mem_addr(mem_addr),
    .mem_cs_n(mem_cs_n),
    .mem_we_n(mem_we_n)
  );

  memory_model memory (
    .clk_bus(clk_bus),
    .mem_dq(mem_dq),
    .mem_addr(mem_addr),
    .mem_cs_n(mem_cs_n),
    .mem_we_n(mem_we_n)
  );

  spi_host spi (
    .clk_spi(clk_spi),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso)
  );

  string test_name;
  program_builder image;
  reference_model model;
  int failures = 0;
  realtime watchdog_ns = 2_000_000;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL: %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic verdict();
    int total;
    total = failures + memory.failures + spi.failures;
    $display("test %s: %0d bench, %0d memory, %0d spi failures; %0d writes, %0d reads, %0d frames",
             test_name, failures, memory.failures, spi.failures, memory.write_count, memory.read_count, spi.frames);
    if (total == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    wait (0);
  endtask

  initial begin
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s still running", test_name));
    verdict();
  end

  // mailbox writes seen on the bus
  int checkpoint_queue[$];
  int acknowledges = 0;
  bit done_seen = 0;
  realtime checkpoint_time = 0;
  int checkpoint_cycles = 0;

  always @(memory.sampled)
    if (memory.sample_valid && memory.sample_write)
      case ({memory.sample_address, 2'b00})
        CHECKPOINT_ADDRESS[21:0]: begin
          checkpoint_queue.push_back(int'(memory.sample_word[31:0]));
          checkpoint_time = $realtime;
          checkpoint_cycles = memory.read_count + memory.write_count;
        end
        ACK_ADDRESS[21:0]: acknowledges++;
        DONE_ADDRESS[21:0]: done_seen = 1;
        default: ;
      endcase

  task automatic wait_checkpoint(int id, realtime timeout_ns = 400_000);
    realtime deadline;
    int seen;
    deadline = $realtime + timeout_ns;
    while (checkpoint_queue.size() == 0 && $realtime < deadline) #100;
    if (checkpoint_queue.size() == 0) begin
      fail($sformatf("checkpoint %0d not reached", id));
      verdict();
    end
    seen = checkpoint_queue.pop_front();
    if (seen != id) fail($sformatf("checkpoint %0d reached where %0d was expected", seen, id));
  endtask

  task automatic read_register(bit [6:0] address, output bit [31:0] value);
    spi.read_register(address, value);
  endtask

  task automatic expect_register(bit [6:0] address, bit [31:0] expected, string what);
    bit [31:0] value;
    spi.read_register(address, value);
    if (value !== expected) fail($sformatf("%s: register 0x%02x reads 0x%08x, expected 0x%08x", what, address, value, expected));
  endtask

  task automatic wait_sleeping(string what, realtime timeout_ns = 100_000);
    bit [31:0] status;
    realtime deadline;
    deadline = $realtime + timeout_ns;
    do begin
      spi.read_register(REG_STATUS, status);
    end while ((status[1:0] != 2'b11) && $realtime < deadline);
    if (status[1:0] != 2'b11) fail($sformatf("%s: STATUS 0x%08x, the core does not sleep with the store buffer empty", what, status));
  endtask

  // raise irq and hold it until the program's acknowledge reaches the bus
  task automatic wake(realtime timeout_ns = 50_000);
    int acknowledges_before;
    realtime deadline;
    acknowledges_before = acknowledges;
    deadline = $realtime + timeout_ns;
    irq = 1;
    while (acknowledges == acknowledges_before && $realtime < deadline) #20;
    if (acknowledges == acknowledges_before) begin
      fail("no acknowledge after irq");
      verdict();
    end
    irq = 0;
  endtask

  task automatic checkpoint_sleep(int id);
    wait_checkpoint(id);
    wait_sleeping($sformatf("checkpoint %0d", id));
  endtask

  task automatic read_counters(output counters_t counts);
    bit [31:0] value;
    spi.read_register(REG_COUNT_L1I_PARITY, value);
    counts.l1i_parity = int'(value);
    spi.read_register(REG_COUNT_L1D_PARITY, value);
    counts.l1d_parity = int'(value);
    spi.read_register(REG_COUNT_L2_PARITY, value);
    counts.l2_parity = int'(value);
    spi.read_register(REG_COUNT_HARD, value);
    counts.hard = int'(value);
    spi.read_register(REG_COUNT_ECC_CORRECTED, value);
    counts.ecc_corrected = int'(value);
    spi.read_register(REG_COUNT_ECC_UNCORRECTABLE, value);
    counts.ecc_uncorrectable = int'(value);
  endtask

  function automatic void check_count(string where, string name, int seen, int low, int high);
    if (seen < low || seen > high) begin
      if (low == high) fail($sformatf("%s: %s is %0d, expected %0d", where, name, seen, low));
      else fail($sformatf("%s: %s is %0d, expected %0d to %0d", where, name, seen, low, high));
    end
  endfunction

  // low and high bound of every counter; they are equal wherever the chip's behaviour is fixed
  function automatic void compare_counters(string where, counters_t seen, counters_t low, counters_t high);
    check_count(where, "COUNT_L1I_PARITY", seen.l1i_parity, low.l1i_parity, high.l1i_parity);
    check_count(where, "COUNT_L1D_PARITY", seen.l1d_parity, low.l1d_parity, high.l1d_parity);
    check_count(where, "COUNT_L2_PARITY", seen.l2_parity, low.l2_parity, high.l2_parity);
    check_count(where, "COUNT_HARD", seen.hard, low.hard, high.hard);
    check_count(where, "COUNT_ECC_CORRECTED", seen.ecc_corrected, low.ecc_corrected, high.ecc_corrected);
    check_count(where, "COUNT_ECC_UNCORRECTABLE", seen.ecc_uncorrectable, low.ecc_uncorrectable, high.ecc_uncorrectable);
  endfunction

  task automatic check_counters(string where, counters_t low, counters_t high);
    counters_t seen;
    read_counters(seen);
    compare_counters(where, seen, low, high);
  endtask

  // clear the counters one at a time over SPI; each clear must leave the others alone
  task automatic clear_each_counter(string where);
    bit [31:0] counts[6];
    bit [31:0] value;
    string names[6] = '{"COUNT_L1I_PARITY", "COUNT_L1D_PARITY", "COUNT_L2_PARITY", "COUNT_HARD",
                        "COUNT_ECC_CORRECTED", "COUNT_ECC_UNCORRECTABLE"};
    for (int i = 0; i < 6; i++) spi.read_register(REG_COUNT_L1I_PARITY + 7'(i), counts[i]);
    for (int i = 0; i < 6; i++) begin
      spi.write_register(REG_COUNT_L1I_PARITY + 7'(i), 32'hFFFF_FFFF);
      counts[i] = 0;
      for (int k = 0; k < 6; k++) begin
        spi.read_register(REG_COUNT_L1I_PARITY + 7'(k), value);
        if (value !== counts[k])
          fail($sformatf("%s: %s reads %0d after clearing %s, expected %0d", where, names[k], value, names[i], counts[k]));
      end
    end
  endtask

  // test_mode high with the chip asleep at a checkpoint: no mem_dq driver, of the bus
  // outputs only the scan outputs on mem_addr[3:0] may change, and every clock gate passes
  // clk_core through its test enable
  localparam int TEST_MODE_CYCLES = 1000;
  localparam int CHECKPOINT_CYCLES = 400;

  task automatic check_test_mode_pins();
    bit [19:0] functional_address;
    bit [1:0] functional_strobes;
    repeat (4) @(posedge clk_core);
    functional_address = mem_addr;
    functional_strobes = {mem_cs_n, mem_we_n};
    test_mode = 1;
    for (int cycle = 1; cycle <= TEST_MODE_CYCLES; cycle++) begin
      @(posedge clk_core);
      #1;
      if (cycle == 8 || cycle == TEST_MODE_CYCLES) begin
        if (mem_dq !== {39{1'b1}}) fail($sformatf("mem_dq 0x%010x in test mode, the chip must not drive it", mem_dq));
        // The scan outputs are 0 in the RTL and show each chain's last flop once the flow has
        // stitched the chains, so their value is not checked here.
        if (mem_addr[19:4] !== functional_address[19:4] || {mem_cs_n, mem_we_n} !== functional_strobes)
          fail($sformatf("mem_addr 0x%05x, mem_cs_n %b, mem_we_n %b in test mode, 0x%05x, %b, %b before",
                         mem_addr, mem_cs_n, mem_we_n, functional_address, functional_strobes[1], functional_strobes[0]));
      end
    end
    $display("mem_addr[3:0] 0x%x before test mode, 0x%x in it", functional_address[3:0], mem_addr[3:0]);
    test_mode = 0;
    repeat (8) @(posedge clk_core);
    #1;
    if (mem_addr !== functional_address)
      fail($sformatf("mem_addr 0x%05x after test mode, 0x%05x before", mem_addr, functional_address));
    expect_register(REG_ID, ID_VALUE, "ID after test mode");
  endtask

  // The CPU clock is gated in WFI, so mcycle counts the test-mode window and the
  // instructions around the sleep, but neither the polls before it nor the ID read after it.
  task automatic check_test_mode_cycles(int cycles);
    $display("mcycle advanced by %0d across the checkpoint with %0d cycles in test mode", cycles, TEST_MODE_CYCLES);
    if (cycles < TEST_MODE_CYCLES || cycles > TEST_MODE_CYCLES + CHECKPOINT_CYCLES)
      fail($sformatf("mcycle advanced by %0d across a sleep with %0d cycles in test mode, expected %0d to %0d",
                     cycles, TEST_MODE_CYCLES, TEST_MODE_CYCLES, TEST_MODE_CYCLES + CHECKPOINT_CYCLES));
  endtask

  function automatic counters_t zero_counts();
    counters_t counts;
    counts = '{default: 0};
    return counts;
  endfunction

  // end of every test: done marker, sleep, counters, write order and memory image
  task automatic finish_test(counters_t low, counters_t high, realtime timeout_ns = 1_000_000);
    realtime deadline;
    deadline = $realtime + timeout_ns;
    while (!done_seen && $realtime < deadline) #100;
    if (!done_seen) begin
      fail("program did not finish");
      verdict();
    end
    wait_sleeping("end of program");
    if (checkpoint_queue.size() != 0) fail($sformatf("%0d checkpoints left unhandled", checkpoint_queue.size()));
    check_counters("end of program", low, high);
    void'(memory.compare_image(model));
  endtask

  function automatic counters_t model_counts();
    counters_t counts;
    counts = zero_counts();
    counts.ecc_corrected = model.ecc_corrected;
    counts.ecc_uncorrectable = model.ecc_uncorrectable;
    return counts;
  endfunction

  function automatic int result_word(int index);
    bit [38:0] word;
    word = memory.read((RESULT_ADDRESS >> 2) + index);
    return int'(word[31:0]);
  endfunction

  function automatic int first_write_to(bit [31:0] low_address, bit [31:0] high_address);
    foreach (model.writes[i])
      if ({model.writes[i].address, 2'b00} >= low_address[21:0] && {model.writes[i].address, 2'b00} < high_address[21:0]) return i;
    return -1;
  endfunction

  // power-up: all three pins low together, then released
  task automatic power_up();
    core_rst_n = 0;
    bus_rst_n = 0;
    spi_rst_n = 0;
    #400;
    memory.active = 1;
    @(negedge clk_spi);
    core_rst_n = 1;
    bus_rst_n = 1;
    spi_rst_n = 1;
    repeat (3) @(posedge clk_spi);
  endtask

  task automatic pulse_core_reset(int cycles);
    @(negedge clk_core);
    core_rst_n = 0;
    memory.restart_allowed = 1;
    repeat (cycles) @(negedge clk_core);
    core_rst_n = 1;
  endtask

  // the pin falls offset_ns after a clk_bus edge; writes may repeat from the release on
  task automatic pulse_bus_reset(real offset_ns, int cycles);
    @(posedge clk_bus);
    #(offset_ns);
    bus_rst_n = 0;
    repeat (cycles) @(posedge clk_bus);
    #(offset_ns);
    memory.repeat_allowed = 1;
    bus_rst_n = 1;
  endtask

  `include "tests.svh"

  // program image into memory and the reference model, which runs it to the end first
  task automatic load_program(string name);
    image = new();
    build(name, image);

    model = new();
    foreach (image.checkpoint_flips[id, address]) model.checkpoint_flips[id][address] = image.checkpoint_flips[id][address];
    foreach (image.checkpoint_evictions[id, address]) model.checkpoint_evictions[id][address] = 1;
    foreach (image.upsets[address]) begin
      model.upsets[address >> 2] = image.upsets[address];
      memory.upsets[address >> 2] = image.upsets[address];
    end
    foreach (image.words[address]) begin
      bit [38:0] word;
      word = ecc_encode(image.words[address]);
      if (image.flips.exists(address)) word ^= image.flips[address];
      memory.load(address >> 2, word);
      model.memory[address >> 2] = word;
    end
    foreach (image.flips[address])
      if (!image.words.exists(address)) begin
        memory.load(address >> 2, image.flips[address]);
        model.memory[address >> 2] = image.flips[address];
      end
    model.run(2_000_000);
    if (model.failure != "") fail($sformatf("reference model: %s", model.failure));
    foreach (model.writes[i]) memory.expected.push_back(model.writes[i]);
    $display("test %s: %0d instructions, %0d writes, %0d traps expected", name, model.steps, model.writes.size(), model.traps);
    if ($test$plusargs("show_writes"))
      foreach (model.writes[i])
        $display("expected write %0d: byte 0x%06x data 0x%08x check 0x%02x%s", i, {model.writes[i].address, 2'b00},
                 model.writes[i].word[31:0], model.writes[i].word[38:32], model.writes[i].known ? "" : " (any data)");
  endtask

  // runs of several programs, each from its own power-up
  function automatic void programs_of(string run, ref string names[$]);
    case (run)
      "rmw": names = '{"rmw_poison", "rmw_corrected", "rmw_buffer", "rmw_refill", "rmw_refill_first", "rmw_bus_reset", "rmw_core_reset",
                       "l1i_race_victim", "l1i_race_buffer", "fetch_retry", "l1i_store_update", "l1i_dropped_refill"};
      "store_merge": names = '{"store_merge", "held_access"};
      "bist": names = '{"bist", "bist_cache_empty"};
      "ecc": names = '{"ecc", "l2_replacement"};
      "parity": names = '{"parity", "l2_sticky_refill", "inject_kept"};
      "isa": names = '{"isa", "store_stream", "store_stream_shifted", "store_stream_shifted_11", "store_stream_fetched",
                       "store_stream_fetched_loads", "store_stream_cold_exit"};
      default: names = '{run};
    endcase
  endfunction

  initial begin
    string names[$];
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    programs_of(test_name, names);
    if (names.size() > 1) begin
      foreach (names[i]) begin
        int failures_before;
        failures_before = failures + memory.failures + spi.failures;
        memory.clear();
        checkpoint_queue.delete();
        done_seen = 0;
        clear_bursts();
        written_address.delete();
        written_edge.delete();
        load_program(names[i]);
        power_up();
        run_test(names[i]);
        $display("run %s: %0d failures", names[i], failures + memory.failures + spi.failures - failures_before);
      end
    end else begin
      load_program(test_name);
      power_up();
      run_test(test_name);
    end
    verdict();
  end

endmodule
