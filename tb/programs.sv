package programs;
  import bench_pkg::*;
  import rv32_assembler::*;

  // data regions, chosen so that no test makes the L2 replace a line unless it means to
  localparam bit [31:0] TABLE = 32'h0001_0000;
  localparam bit [31:0] CHASE = 32'h0001_1000;
  localparam bit [31:0] STREAM = 32'h0002_0000;
  localparam bit [31:0] ECC_LINES = 32'h0003_0000;
  localparam bit [31:0] ECC_CODE = 32'h0000_8000;
  localparam bit [31:0] ECC_FAULT_CODE = 32'h0000_9000;
  localparam bit [31:0] PARITY_DATA = 32'h0004_0000;
  localparam bit [31:0] PARITY_SET_DATA = 32'h0004_0C00;
  localparam bit [31:0] MERGE_DATA = 32'h0005_0000;
  localparam bit [31:0] REPLACE_DATA = 32'h0006_0000;
  localparam bit [31:0] ONE_SET_DATA = 32'h0007_0000;
  localparam bit [31:0] RESET_STREAM = 32'h0008_0000;
  localparam bit [31:0] RESET_TRAP_LINE = 32'h0008_8000;
  localparam bit [31:0] FILL_LINES = 32'h0009_0000;
  localparam bit [31:0] BIST_OUTPUT = 32'h000A_0000;
  localparam bit [31:0] TRAP_LOG = RESULT_ADDRESS + 32'h0000_0C00;
  localparam bit [31:0] SAME_SET_CODE = 32'h0000_5210;
  localparam bit [31:0] PATCH_CODE = 32'h0000_3000;
  localparam bit [31:0] MERGE_FILL_CODE = 32'h0000_7010;
  localparam bit [31:0] REGISTER_WALK = 32'h000B_0000;
  localparam bit [31:0] COUNTER_LOG = 32'h000B_0400;
  localparam bit [31:0] SUBWORD_DATA = 32'h000C_0000;
  localparam bit [31:0] QUEUE_DATA = 32'h000D_0000;
  localparam bit [31:0] SNOOP_CODE = 32'h0000_2400;
  localparam bit [31:0] RACE_CODE = 32'h0000_6400;
  localparam bit [31:0] QUEUE_CODE = 32'h0000_7400;

  // single-instruction code lines for L1I injection; each is the last word of its line so
  // that the sequential fetch behind it leaves the line at once
  localparam bit [31:0] L1I_NEXT_SECTION = 32'h003F_FF8C;
  localparam bit [31:0] L1I_STICKY_SECTION = 32'h003F_FFFC;
  localparam bit [31:0] L1I_REHEARSAL_SECTION = 32'h003F_FF0C;
  localparam bit [31:0] L2_FETCH_SECTION = 32'h003F_FFBC;
  localparam bit [31:0] L2_FETCH_REHEARSAL_SECTION = 32'h003F_FF2C;

  localparam int WORKLOAD_PASSES = 5;
  localparam int WORKLOAD_STREAM_BYTES = 1024;
  localparam int PARTIAL_ITERATIONS = 100;
  localparam int BIST_ITERATIONS = 40;
  localparam int FILL_RESETS = 9;
  localparam int COUNTER_HIGH_PATTERNS = 4;
  localparam int COUNTER_LOW_PATTERNS = 4;
  localparam int RACE_VARIANTS = 8;
  localparam int QUEUE_ROUNDS = 4;

  // isa log words beyond the counter patterns
  localparam bit [31:0] CARRY_LOG = COUNTER_LOG + 32'h40;
  localparam bit [31:0] ID_CSR_LOG = COUNTER_LOG + 32'h60;
  localparam bit [31:0] UNIMPLEMENTED_CSR_LOG = COUNTER_LOG + 32'h80;
  localparam bit [31:0] UNIMPLEMENTED_CSR_DATA = 32'h6B1D_0243;
  localparam bit [31:0] CARRY_HIGH = 32'h1234_5678;
  localparam bit [31:0] CARRY_CYCLE_LOW = 32'hFFFF_FF80;
  localparam bit [31:0] CARRY_INSTRET_LOW = 32'hFFFF_FFC0;

  int result_offset;
  int checkpoint_count;

  function automatic void record(program_builder p, int register_number);
    p.emit(sw(register_number, TP, result_offset));
    result_offset += 4;
    if (result_offset >= 2040) begin
      p.emit(addi(TP, TP, result_offset));
      result_offset = 0;
    end
  endfunction

  function automatic void checkpoint(program_builder p, int id);
    p.li(T6, id);
    p.call("checkpoint");
  endfunction

  function automatic void filler(program_builder p, int count);
    for (int i = 0; i < count; i++) p.emit(addi(A7, A7, 1));
  endfunction

  // reset vector, trap handler, checkpoint and finish routines
  function automatic void prologue(program_builder p);
    result_offset = 0;
    checkpoint_count = 0;
    p.org(0);
    p.li(GP, CHECKPOINT_ADDRESS);
    p.li(TP, RESULT_ADDRESS);
    p.li(S11, TRAP_LOG);
    p.load_address(S10, "finish");
    p.load_address(T0, "trap_handler");
    p.emit(csrrw(ZERO, CSR_MTVEC, T0));
    p.jump(ZERO, "main");

    // handler: log cause and pc; a fetch fault resumes at s10, an interrupt is
    // acknowledged and waited out, anything else skips the instruction
    p.align(16);
    p.label("trap_handler");
    p.emit(csrrs(T3, CSR_MCAUSE, ZERO));
    p.emit(csrrs(T4, CSR_MEPC, ZERO));
    p.emit(sw(T3, S11, 0));
    p.emit(sw(T4, S11, 4));
    p.emit(addi(S11, S11, 8));
    p.branch(blt(T3, ZERO, 0), "trap_interrupt");
    p.emit(addi(T5, ZERO, 1));
    p.branch(bne(T3, T5, 0), "trap_skip");
    p.emit(csrrw(ZERO, CSR_MEPC, S10));
    p.emit(mret());
    p.label("trap_skip");
    p.emit(addi(T4, T4, 4));
    p.emit(csrrw(ZERO, CSR_MEPC, T4));
    p.emit(mret());
    p.label("trap_interrupt");
    p.emit(sw(T3, GP, 4));
    p.label("trap_wait");
    p.emit(csrrs(T5, CSR_MIP, ZERO));
    p.emit(srli(T5, T5, 11));
    p.emit(andi(T5, T5, 1));
    p.branch(bne(T5, ZERO, 0), "trap_wait");
    p.emit(mret());

    // checkpoint: report t6, sleep until irq, acknowledge, wait for irq low
    p.align(16);
    p.label("checkpoint");
    p.emit(sw(T6, GP, 0));
    p.li(T5, MIE_MEIE);
    p.emit(csrrs(ZERO, CSR_MIE, T5));
    p.emit(wfi());
    p.emit(sw(T6, GP, 4));
    p.label("checkpoint_wait");
    p.emit(csrrs(T5, CSR_MIP, ZERO));
    p.emit(srli(T5, T5, 11));
    p.emit(andi(T5, T5, 1));
    p.branch(bne(T5, ZERO, 0), "checkpoint_wait");
    p.li(T5, MIE_MEIE);
    p.emit(csrrc(ZERO, CSR_MIE, T5));
    p.ret();

    // finish: done marker, then sleep for good with every interrupt disabled
    p.align(16);
    p.label("finish");
    p.li(T6, DONE_VALUE);
    p.emit(sw(T6, GP, 8));
    p.emit(csrrw(ZERO, CSR_MIE, ZERO));
    p.label("finish_wait");
    p.emit(wfi());
    p.jump(ZERO, "finish_wait");

    p.align(16);
    p.label("main");
  endfunction

  function automatic void epilogue(program_builder p);
    p.jump(ZERO, "finish");
  endfunction

  function automatic bit [38:0] single_error(int position);
    return 39'b1 << (position % 39);
  endfunction

  function automatic bit [38:0] double_error(int first, int second);
    return (39'b1 << first) | (39'b1 << second);
  endfunction

  // word stores faster than the bus takes them, so the store buffer fills once the
  // loop body is in the L1I; s0 advances by 64 bytes a round, s7 counts rounds
  function automatic void store_loop(program_builder p, int rounds, int seed, string name);
    for (int r = 0; r < 4; r++) p.li(A0 + r, pattern(seed + r));
    p.li(S7, rounds);
    p.align(16);
    p.label(name);
    for (int i = 0; i < 16; i++) begin
      p.emit(sw(A0 + i % 4, S0, 4 * i));
      if (i % 4 == 3) p.emit(addi(A0 + i / 4, A0 + i / 4, 1 + i));
    end
    p.emit(addi(S0, S0, 64));
    p.emit(addi(S7, S7, -1));
    p.branch(bne(S7, ZERO, 0), name);
  endfunction

  function automatic bit [31:0] counter_high_pattern(int index);
    bit [31:0] patterns[COUNTER_HIGH_PATTERNS] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5};
    return patterns[index];
  endfunction

  // the low halves keep counting, so their bottom byte is left clear to see the count
  function automatic bit [31:0] counter_low_pattern(int index);
    bit [31:0] patterns[COUNTER_LOW_PATTERNS] = '{32'hFFFF_FF00, 32'h0000_0000, 32'hAAAA_AA00, 32'h5555_5500};
    return patterns[index];
  endfunction

  function automatic bit [31:0] walk_pattern(int register_number, int round);
    bit [31:0] value;
    value = pattern(register_number + 50);
    value = (value << (register_number % 32)) | (value >> ((32 - register_number % 32) % 32));
    return round == 0 ? value : ~value;
  endfunction

  // sequential code across a 2**n byte boundary, then a jump to the next block
  function automatic void boundary_block(program_builder p, bit [31:0] boundary, string name, string next);
    p.org(boundary - 16);
    p.label(name);
    p.emit(addi(A5, A5, 1));
    p.emit(addi(A5, A5, 2));
    p.emit(addi(A5, A5, 4));
    p.emit(addi(A5, A5, 8));
    p.emit(auipc(A2, 0));
    p.emit(jal(A4, 4));
    record(p, A2);
    record(p, A4);
    record(p, A5);
    p.jump(ZERO, next);
  endfunction

  function automatic bit [31:0] pattern(int index);
    return 32'h9E37_79B9 * (index + 1) ^ 32'h5A5A_0000;
  endfunction

  function automatic void fill_words(program_builder p, bit [31:0] base, int count, int seed);
    for (int i = 0; i < count; i++) p.data(base + 4 * i, pattern(seed + i));
  endfunction

  // sustained workload: warm pointer chase measured with rdcycle, then passes of
  // word stores over a cached region while two loads per group hit the L1D
  function automatic void build_workload(program_builder p);
    prologue(p);
    for (int i = 0; i < 32; i++) p.data(CHASE + 4 * i, CHASE + 4 * ((i + 1) % 32));
    fill_words(p, TABLE, 16, 100);

    // the second round runs with code and nodes in the L1s
    p.li(S4, 2);
    p.align(16);
    p.label("chase_round");
    p.li(A2, CHASE);
    for (int i = 0; i < 32; i++) p.emit(lw(A2, A2, 0));
    p.emit(rdcycle(A0));
    for (int i = 0; i < 8; i++) p.emit(lw(A2, A2, 0));
    p.emit(rdcycle(A1));
    p.emit(rdcycle(A3));
    for (int i = 0; i < 16; i++) p.emit(lw(A2, A2, 0));
    p.emit(rdcycle(A4));
    p.emit(addi(S4, S4, -1));
    p.branch(bne(S4, ZERO, 0), "chase_round");
    p.emit(sub(A5, A1, A0));
    p.emit(sub(A6, A4, A3));
    record(p, A5);
    record(p, A6);
    record(p, A2);

    p.li(S0, STREAM);
    p.li(S1, STREAM + WORKLOAD_STREAM_BYTES);
    p.label("preload");
    p.emit(lw(T0, S0, 0));
    p.emit(addi(S0, S0, 16));
    p.branch(bne(S0, S1, 0), "preload");
    p.li(S2, TABLE);
    p.emit(lw(A0, S2, 0));
    p.emit(lw(A1, S2, 4));
    p.li(S3, WORKLOAD_PASSES);
    p.li(A4, 32'h0123_4567);

    p.align(16);
    p.label("workload_pass");
    p.li(S0, STREAM);
    p.label("workload_group");
    p.emit(lw(A0, S2, 0));
    p.emit(lw(A1, S2, 4));
    p.emit(add(A2, A0, A4));
    p.emit(sw(A2, S0, 0));
    p.emit(xor_(A3, A2, A1));
    p.emit(sw(A3, S0, 4));
    p.emit(sw(A4, S0, 8));
    p.emit(sw(A0, S0, 12));
    p.emit(addi(A4, A4, 1021));
    p.emit(sw(A1, S0, 16));
    p.emit(sw(A2, S0, 20));
    p.emit(slli(A5, A4, 3));
    p.emit(sw(A5, S0, 24));
    p.emit(sw(A3, S0, 28));
    p.emit(sw(A4, S0, 32));
    p.emit(or_(A6, A5, A0));
    p.emit(sw(A6, S0, 36));
    p.emit(sw(A5, S0, 40));
    p.emit(sw(A2, S0, 44));
    p.emit(sub(A7, A6, A1));
    p.emit(sw(A7, S0, 48));
    p.emit(sw(A6, S0, 52));
    p.emit(sw(A3, S0, 56));
    p.emit(sw(A7, S0, 60));
    p.emit(addi(S0, S0, 64));
    p.branch(bne(S0, S1, 0), "workload_group");
    p.emit(addi(S3, S3, -1));
    p.branch(bne(S3, ZERO, 0), "workload_pass");
    epilogue(p);
  endfunction

  // idle: sleep in WFI with interrupts enabled; the wake is an interrupt trap
  function automatic void build_idle(program_builder p);
    prologue(p);
    p.li(S0, TABLE);
    for (int i = 0; i < 8; i++) begin
      p.li(T0, pattern(i));
      p.emit(sw(T0, S0, 4 * i));
    end
    p.li(T0, MIE_MEIE);
    p.emit(csrrs(ZERO, CSR_MIE, T0));
    p.emit(csrrsi(ZERO, CSR_MSTATUS, 8));
    p.li(T6, 1);
    p.emit(sw(T6, GP, 0));
    p.label("idle_wait");
    p.emit(wfi());
    p.emit(csrrci(ZERO, CSR_MSTATUS, 8));
    p.li(T0, MIE_MEIE);
    p.emit(csrrc(ZERO, CSR_MIE, T0));
    p.emit(csrrs(A0, CSR_MCAUSE, ZERO));
    record(p, A0);
    p.emit(csrrs(A1, CSR_MEPC, ZERO));
    record(p, A1);

    // cycles across a checkpoint, during whose sleep the bench raises test_mode
    p.emit(rdcycle(S5));
    checkpoint(p, 2);
    p.emit(rdcycle(S6));
    p.emit(sub(A2, S6, S5));
    record(p, A2);
    epilogue(p);
  endfunction

  // partial load: a loop of loads and arithmetic from the L1s, no stores inside
  function automatic void build_partial(program_builder p);
    prologue(p);
    fill_words(p, TABLE, 4, 200);
    p.li(S2, TABLE);
    p.emit(addi(A5, ZERO, 0));
    p.emit(addi(A0, ZERO, 2));
    p.call("partial_loop");
    p.li(T6, 1);
    p.emit(sw(T6, GP, 0));
    p.li(A0, PARTIAL_ITERATIONS);
    p.call("partial_loop");
    p.li(T6, 2);
    p.emit(sw(T6, GP, 0));
    record(p, A5);
    epilogue(p);

    p.org(32'h0000_0400);
    p.label("partial_loop");
    p.emit(lw(T0, S2, 0));
    p.emit(lw(T1, S2, 4));
    p.emit(add(A5, A5, T0));
    p.emit(lw(T2, S2, 8));
    p.emit(xor_(A5, A5, T1));
    p.emit(slli(A6, A5, 1));
    p.emit(add(A5, A6, T2));
    p.emit(lw(A6, S2, 12));
    p.emit(sub(A5, A5, A6));
    p.emit(addi(A0, A0, -1));
    p.branch(bne(A0, ZERO, 0), "partial_loop");
    p.ret();
  endfunction

  // register checks while the core sleeps, then a corrected-error count to clear
  function automatic void build_spi(program_builder p);
    prologue(p);
    fill_words(p, ECC_LINES, 8, 300);
    for (int i = 0; i < 3; i++) p.corrupt(ECC_LINES + 4 * i, single_error(5 + 11 * i));
    checkpoint(p, 1);
    p.li(S0, ECC_LINES);
    p.emit(lw(A0, S0, 0));
    p.emit(lw(A1, S0, 4));
    p.emit(lw(A2, S0, 8));
    record(p, A0);
    record(p, A1);
    record(p, A2);
    checkpoint(p, 2);
    checkpoint(p, 3);
    epilogue(p);
  endfunction

  // Parity replay. The main code runs twice: pass 0 without injection caches every
  // line of it (wrong-path fetches included), so that in pass 1 the only fills are
  // those of the fresh lines that each phase means to inject. s9 selects the pass.
  function automatic void build_parity(program_builder p);
    bit [31:0] rehearsal_sections[2];
    prologue(p);
    fill_words(p, PARITY_DATA, 256, 400);
    for (int line = 0; line < 3; line++)
      for (int pass = 0; pass < 2; pass++) fill_words(p, PARITY_SET_DATA + 4096 * line + 64 * pass, 8, 1330 + 8 * line + 4 * pass);
    p.data(L1I_NEXT_SECTION, jalr(ZERO, S5, 0));
    p.data(L1I_STICKY_SECTION, jalr(ZERO, S5, 0));
    p.data(L1I_REHEARSAL_SECTION, jalr(ZERO, S5, 0));
    p.data(L1I_REHEARSAL_SECTION + 32'h40, jalr(ZERO, S5, 0));
    p.data(L2_FETCH_SECTION, jalr(ZERO, S5, 0));
    p.data(L2_FETCH_REHEARSAL_SECTION, jalr(ZERO, S5, 0));

    p.emit(addi(S9, ZERO, 0));
    p.label("parity_pass");
    // s8: data base of this pass, 0x400 apart
    p.li(S8, PARITY_DATA);
    p.emit(slli(T0, S9, 10));
    p.emit(add(S8, S8, T0));
    p.emit(slli(S7, S9, 4));
    p.load_address(S5, "checkpoint");

    p.emit(addi(T6, S7, 1));
    p.call("checkpoint");

    // l1d next: one replay
    p.emit(addi(T6, S7, 2));
    p.call("checkpoint");
    for (int i = 0; i < 4; i++) begin
      p.emit(lw(A0 + i, S8, 4 * i));
      record(p, A0 + i);
    end

    // l1d sticky: every load replays, fails again and is served uncached
    p.emit(addi(T6, S7, 3));
    p.call("checkpoint");
    p.emit(lw(A0, S8, 64));
    p.emit(lw(A1, S8, 68));
    record(p, A0);
    record(p, A1);

    // l1i next: the single-instruction line goes straight back into the checkpoint routine
    p.emit(addi(T6, S7, 4));
    p.call("checkpoint");
    p.emit(addi(T6, S7, 5));
    p.li(T0, L1I_NEXT_SECTION);
    p.li(T1, L1I_REHEARSAL_SECTION);
    p.branch(bne(S9, ZERO, 0), "parity_l1i_next_real");
    p.emit(addi(T0, T1, 0));
    p.label("parity_l1i_next_real");
    p.load_address(RA, "parity_after_l1i_next");
    p.emit(jalr(ZERO, T0, 0));
    p.label("parity_after_l1i_next");

    // l1i sticky
    p.emit(addi(T6, S7, 6));
    p.li(T0, L1I_STICKY_SECTION);
    p.li(T1, L1I_REHEARSAL_SECTION + 32'h40);
    p.branch(bne(S9, ZERO, 0), "parity_l1i_sticky_real");
    p.emit(addi(T0, T1, 0));
    p.label("parity_l1i_sticky_real");
    p.load_address(RA, "parity_after_l1i_sticky");
    p.emit(jalr(ZERO, T0, 0));
    p.label("parity_after_l1i_sticky");

    // l2 next: the refill from the L2 finds the error and the L2 refetches from memory
    p.emit(lw(A0, S8, 128));
    p.emit(lw(A1, S8, 144));
    record(p, A0);
    record(p, A1);

    p.emit(addi(T6, S7, 7));
    p.call("checkpoint");
    // l2 sticky: the second error is served uncached
    p.emit(lw(A0, S8, 256));
    record(p, A0);

    p.emit(addi(T6, S7, 8));
    p.call("checkpoint");

    // l2 next on a fetch: the L1I refill finds the error in the L2
    p.emit(addi(T6, S7, 9));
    p.li(T0, L2_FETCH_SECTION);
    p.li(T1, L2_FETCH_REHEARSAL_SECTION);
    p.branch(bne(S9, ZERO, 0), "parity_l2_fetch_real");
    p.emit(addi(T0, T1, 0));
    p.label("parity_l2_fetch_real");
    p.load_address(RA, "parity_after_l2_fetch");
    p.emit(jalr(ZERO, T0, 0));
    p.label("parity_after_l2_fetch");

    // l2 next armed while the fill of the line is under way: the bench times the write so
    // that only the half that the L1D refill does not read is written with bad parity
    p.emit(addi(T6, S7, 10));
    p.call("checkpoint");
    p.emit(lw(A0, S8, 384));
    record(p, A0);
    p.emit(addi(T6, S7, 11));
    p.call("checkpoint");

    // byte store into the bad half: it misses the L1D, merges from the L2 copy, finds the
    // error and must drop that copy before it writes memory
    p.li(T1, pattern(1300));
    p.emit(sb(T1, S8, 384 + 29));
    p.emit(lw(A1, S8, 384 + 28));
    p.emit(lw(A2, S8, 384 + 16));
    record(p, A1);
    record(p, A2);
    p.emit(addi(T6, S7, 12));
    p.call("checkpoint");

    // l1d sticky: store over the word served uncached
    p.emit(lw(A0, S8, 512));
    p.li(T1, pattern(1320));
    p.emit(sw(T1, S8, 512));
    filler(p, 4);
    p.emit(lw(A1, S8, 512));
    record(p, A0);
    record(p, A1);
    p.emit(addi(T6, S7, 13));
    p.call("checkpoint");

    // l2 next into ways 1 and 2 of one set, 64 bytes on a pass
    p.emit(slli(T0, S9, 6));
    p.li(S6, PARITY_SET_DATA);
    p.emit(add(S6, S6, T0));
    p.li(S4, 4096);
    p.emit(lw(T2, S6, 0));
    p.emit(addi(T6, S7, 14));
    p.call("checkpoint");
    for (int ways_held = 1; ways_held <= 2; ways_held++) begin
      p.emit(add(S6, S6, S4));
      p.emit(lw(A0, S6, 4 * ways_held));
      record(p, A0);
      p.emit(addi(T6, S7, 14 + ways_held));
      p.call("checkpoint");
    end

    p.emit(addi(S9, S9, 1));
    p.emit(addi(T0, ZERO, 2));
    p.branch(bne(S9, T0, 0), "parity_pass");
    epilogue(p);
  endfunction

  // ECC: consecutive single errors, back-to-back fills, uncorrectable fill faults and
  // read-modify-writes of words with single and double errors
  function automatic void build_ecc(program_builder p);
    prologue(p);
    for (int line = 0; line < 8; line++) fill_words(p, ECC_LINES + 64 * line, 8, 500 + 8 * line);
    for (int line = 0; line < 4; line++)
      for (int i = 0; i < 8; i++) p.corrupt(ECC_LINES + 64 * line + 4 * i, single_error(8 * line + i + 3 * line));
    for (int i = 0; i < 8; i++) p.corrupt(ECC_CODE + 4 * i, single_error(31 + i));
    p.corrupt(ECC_LINES + 256 + 8, double_error(3, 17));
    p.corrupt(ECC_FAULT_CODE + 28, double_error(0, 33));
    p.corrupt(ECC_LINES + 320, single_error(20));
    p.corrupt(ECC_LINES + 384, double_error(1, 6));

    // one line, every word in error
    p.li(S0, ECC_LINES);
    for (int i = 0; i < 8; i++) begin
      p.emit(lw(A0, S0, 4 * i));
      record(p, A0);
    end

    // code line with single errors that loads three fresh lines back to back
    p.li(S1, ECC_LINES + 64);
    p.li(S2, ECC_LINES + 128);
    p.li(S3, ECC_LINES + 192);
    p.li(T0, ECC_CODE);
    p.emit(jalr(RA, T0, 0));
    record(p, A0);
    record(p, A1);
    record(p, A2);
    p.emit(lw(A0, S1, 20));
    p.emit(lw(A1, S2, 24));
    p.emit(lw(A2, S3, 28));
    record(p, A0);
    record(p, A1);
    record(p, A2);

    // uncorrectable word in a data fill
    p.li(S4, ECC_LINES + 256);
    p.emit(addi(A3, ZERO, 77));
    p.emit(lw(A3, S4, 8));
    record(p, A3);

    // uncorrectable word in a code fill; the handler resumes at s10
    p.emit(addi(A4, ZERO, 5));
    p.load_address(S10, "ecc_after_fetch_fault");
    p.li(T0, ECC_FAULT_CODE + 28);
    p.emit(jalr(RA, T0, 0));
    p.emit(addi(A4, ZERO, 99));
    p.label("ecc_after_fetch_fault");
    p.load_address(S10, "finish");
    record(p, A4);

    // word store over the faulted code word, then run it
    p.li(S7, ECC_FAULT_CODE + 28);
    p.li(T0, addi(A4, ZERO, 42));
    p.emit(sw(T0, S7, 0));
    filler(p, 10);
    p.emit(jalr(RA, S7, 0));
    record(p, A4);

    // byte stores to uncached words: single error corrected, double error poisoned
    p.li(S5, ECC_LINES + 320);
    p.emit(addi(T1, ZERO, 17));
    p.emit(sb(T1, S5, 0));
    p.li(S6, ECC_LINES + 384);
    p.emit(addi(T1, ZERO, 35));
    p.emit(sb(T1, S6, 0));
    p.emit(lw(A5, S5, 0));
    record(p, A5);
    p.emit(addi(A6, ZERO, 55));
    p.emit(lw(A6, S6, 0));
    record(p, A6);
    epilogue(p);

    p.org(ECC_CODE);
    p.emit(lw(A0, S1, 0));
    p.emit(lw(A1, S2, 0));
    p.emit(lw(A2, S3, 0));
    p.ret();
    for (int i = 0; i < 4; i++) p.emit(nop());
    p.org(ECC_FAULT_CODE);
    for (int i = 0; i < 8; i++) p.emit(addi(A4, ZERO, i));
    p.ret();
  endfunction

  // store merging in the load pipeline, merge parity, replacement and refill cases
  function automatic void build_store_merge(program_builder p);
    int slot;
    int lane_offset;
    prologue(p);
    fill_words(p, MERGE_DATA, 2048, 600);
    for (int k = 0; k < 6; k++) fill_words(p, REPLACE_DATA + 9 * 32 + k * 4096, 8, 700 + 8 * k);
    fill_words(p, REPLACE_DATA + 9 * 32 + 1024, 8, 760);
    fill_words(p, REPLACE_DATA + 9 * 32 + 2048, 8, 770);

    // distances 1 to 3, every lane, on a line that the L1D holds
    p.li(S0, MERGE_DATA);
    for (int i = 0; i < 16; i++) p.emit(lw(T0, S0, 16 * i));
    p.li(T0, 32'hA1B2_C3D4);
    p.li(T1, 32'h5E6F_7081);
    slot = 0;
    for (int distance = 1; distance <= 3; distance++)
      for (int lane = 0; lane < 4; lane++) begin
        p.emit(sb(T0, S0, 4 * slot + lane));
        filler(p, distance - 1);
        p.emit(lw(A0, S0, 4 * slot));
        p.emit(lbu(A1, S0, 4 * slot + lane));
        record(p, A0);
        record(p, A1);
        slot++;
        p.emit(sb(T0, S0, 4 * slot + lane));
        filler(p, distance - 1);
        p.emit(sb(T1, S0, 4 * slot + ((lane + 1) % 4)));
        filler(p, distance - 1);
        p.emit(sb(T0, S0, 4 * slot + ((lane + 2) % 4)));
        p.emit(lw(A0, S0, 4 * slot));
        record(p, A0);
        slot++;
        p.emit(sw(T1, S0, 4 * slot));
        filler(p, distance - 1);
        p.emit(lbu(A1, S0, 4 * slot + lane));
        p.emit(sh(T0, S0, 4 * slot + 2 * (lane / 2)));
        filler(p, distance - 1);
        p.emit(lh(A2, S0, 4 * slot + 2 * (lane / 2)));
        p.emit(lw(A3, S0, 4 * slot));
        record(p, A1);
        record(p, A2);
        record(p, A3);
        slot++;
      end

    // the same at distance 1 on words that only the L2 holds, and on words no cache holds
    for (int lane = 0; lane < 4; lane++) begin
      p.li(S1, MERGE_DATA + 32'h1400 + 32 * lane);
      p.emit(lw(T2, S1, 16));
      p.emit(sb(T0, S1, 4 * lane + lane));
      p.emit(lw(A0, S1, 4 * lane));
      record(p, A0);
    end
    p.li(S1, MERGE_DATA + 1024 + 256);
    for (int lane = 0; lane < 4; lane++) begin
      p.emit(sb(T1, S1, 64 * lane + lane));
      p.emit(sb(T0, S1, 64 * lane + ((lane + 1) % 4)));
      p.emit(lw(A0, S1, 64 * lane));
      record(p, A0);
    end

    // merge parity: the L1D line comes in with byte 0 parity inverted; a byte store to
    // another byte must replay before it merges
    checkpoint(p, 1);
    p.li(S2, MERGE_DATA + 1536);
    p.emit(lbu(A0, S2, 1));
    p.emit(sb(T1, S2, 2));
    p.emit(lw(A1, S2, 0));
    record(p, A0);
    record(p, A1);
    checkpoint(p, 2);

    // store after replacement: six lines of one L2 set, each store pair split by a
    // load that may take the way of the first store
    p.li(S3, REPLACE_DATA + 9 * 32);
    p.li(S4, 4096);
    for (int k = 0; k < 4; k++) begin
      p.emit(lw(T2, S3, 0));
      p.emit(add(S3, S3, S4));
    end
    for (int i = 0; i < 12; i++) begin
      p.li(S3, REPLACE_DATA + 9 * 32 + (i % 6) * 4096);
      p.li(S5, REPLACE_DATA + 9 * 32 + ((i + 1) % 6) * 4096);
      p.li(T0, pattern(900 + i));
      p.li(T1, pattern(920 + i));
      p.emit(sw(T0, S3, 0));
      p.emit(lw(T2, S5, 0));
      p.emit(sw(T1, S3, 4));
      p.emit(sw(T2, S3, 8));
    end
    // The line of a saved way made the victim: A is filled, n more fills follow, a store
    // hits A, a fill of B takes a victim and a second store goes to A + 4. Rounds with n
    // from 0 to 5 run from cached code, so that the victim of B is A's way in some round
    // under any round-robin, FIFO or LRU choice. B is read back from the L2 before any
    // other fill can replace it.
    p.li(S4, 4096);
    p.li(A6, REPLACE_DATA + 9 * 32 + 1024);
    for (int round = 0; round < 7; round++) begin
      int first;
      first = 6 + 8 * round;
      p.li(S3, REPLACE_DATA + 9 * 32 + first * 4096);
      p.li(S5, REPLACE_DATA + 9 * 32 + (first + 1) * 4096);
      p.li(S6, REPLACE_DATA + 9 * 32 + (first + 2) * 4096);
      p.emit(addi(A4, ZERO, round == 0 ? 0 : round - 1));
      p.li(T0, pattern(940 + round));
      p.li(T1, pattern(950 + round));
      p.call("replace_round");
      for (int r = 0; r < 4; r++) record(p, A0 + r);
    end
    p.li(S3, REPLACE_DATA + 9 * 32 + 1024);
    p.emit(lw(T2, S3, 0));
    p.emit(lw(T2, S3, 1024));
    for (int k = 0; k < 6; k++) begin
      p.li(S3, REPLACE_DATA + 9 * 32 + k * 4096);
      p.emit(lw(A0, S3, 0));
      p.emit(lw(A1, S3, 4));
      p.emit(lw(A2, S3, 8));
      record(p, A0);
      record(p, A1);
      record(p, A2);
    end

    // an L1D miss and the L1I miss behind it on two lines of one full L2 set
    for (int k = 0; k < 4; k++) begin
      p.li(S6, REPLACE_DATA + 17 * 32 + k * 4096);
      p.emit(lw(T2, S6, 0));
    end
    p.li(S6, REPLACE_DATA + 17 * 32 + 4 * 4096);
    p.call("same_set_code");
    record(p, A0);
    record(p, A1);
    p.call("same_set_return");
    record(p, A1);
    for (int k = 0; k < 5; k++) begin
      p.li(S6, REPLACE_DATA + 17 * 32 + k * 4096);
      p.emit(lw(A0, S6, 4));
      record(p, A0);
    end

    // store behind a load miss to the same line, from the L2 and from memory
    for (int variant = 0; variant < 6; variant++) begin
      bit [31:0] line;
      line = MERGE_DATA + 32'h800 + 64 * variant;
      if (variant >= 3) begin
        p.li(S6, line + 4096);
        p.emit(lw(T2, S6, 0));
        p.li(S6, line + 4096 + 1024);
        p.emit(lw(T2, S6, 0));
        p.emit(lw(T2, S6, 1024));
        p.li(S6, line + 4096);
      end else begin
        p.li(S6, line);
      end
      p.li(T0, pattern(950 + variant));
      p.emit(lw(A0, S6, 0));
      filler(p, variant % 3);
      if (variant % 2 == 0) p.emit(sw(T0, S6, 4));
      else p.emit(sb(T0, S6, 5));
      p.emit(lw(A1, S6, 4));
      record(p, A0);
      record(p, A1);
    end

    // stores to one L2 set: alternating lines, four of them cached, then one line back to back
    for (int i = 0; i < 4; i++) begin
      p.li(S7, ONE_SET_DATA + 5 * 32 + i * 4096);
      p.emit(lw(T2, S7, 28));
    end
    for (int i = 0; i < 32; i++) begin
      p.li(S7, ONE_SET_DATA + 5 * 32 + (i % 8) * 4096 + 4 * (i / 8));
      p.li(T0, pattern(1000 + i));
      p.emit(sw(T0, S7, 0));
    end
    p.li(S7, ONE_SET_DATA + 5 * 32);
    for (int i = 0; i < 16; i++) begin
      p.li(T0, pattern(1100 + i));
      p.emit(sw(T0, S7, 4 * (i % 8)));
    end
    for (int i = 0; i < 8; i++) begin
      p.li(S7, ONE_SET_DATA + 5 * 32 + i * 4096);
      p.emit(lw(A0, S7, 0));
      p.emit(lw(A1, S7, 12));
      record(p, A0);
      record(p, A1);
    end
    epilogue(p);

    p.align(16);
    p.label("replace_round");
    p.emit(lw(T2, S3, 0));
    p.emit(addi(A5, A4, 0));
    p.label("replace_others");
    p.branch(beq(A5, ZERO, 0), "replace_store");
    p.emit(lw(T2, S6, 0));
    p.emit(add(S6, S6, S4));
    p.emit(addi(A5, A5, -1));
    p.jump(ZERO, "replace_others");
    p.label("replace_store");
    p.emit(sw(T0, S3, 0));
    p.emit(lw(T2, S5, 0));
    p.emit(sw(T1, S3, 4));
    p.emit(lw(T2, A6, 0));
    p.emit(lw(T2, A6, 1024));
    p.emit(lw(A0, S5, 4));
    p.emit(lw(A1, S5, 0));
    p.emit(lw(A2, S3, 4));
    p.emit(lw(A3, S3, 0));
    p.ret();

    // the load is the last word of its line and the next line starts a new L2 line in set 17
    p.org(SAME_SET_CODE);
    p.label("same_set_code");
    p.emit(addi(A1, ZERO, 3));
    p.emit(addi(A1, A1, 4));
    p.emit(addi(A1, A1, 5));
    p.emit(lw(A0, S6, 0));
    p.label("same_set_return");
    p.emit(addi(A1, A1, 100));
    p.ret();
    for (int k = 0; k < 21; k++) p.data(REPLACE_DATA + 17 * 32 + (k % 5) * 4096 + 4 * (k / 5), pattern(980 + k));
  endfunction

  // BIST while the program runs: a long straight-line body of loads and stores
  function automatic void build_bist(program_builder p);
    prologue(p);
    fill_words(p, TABLE, 16, 1200);
    p.li(S2, TABLE);
    p.li(S4, BIST_OUTPUT);
    p.li(S3, BIST_ITERATIONS);
    p.emit(addi(A5, ZERO, 1));
    p.align(16);
    p.label("bist_iteration");
    for (int i = 0; i < 12; i++) begin
      p.emit(lw(A0, S2, 4 * (i % 16)));
      p.emit(add(A5, A5, A0));
      p.emit(slli(A1, A5, i % 5 + 1));
      p.emit(xor_(A5, A5, A1));
      p.emit(sw(A5, S4, 4 * i));
    end
    p.emit(addi(S4, S4, 48));
    p.emit(addi(S3, S3, -1));
    p.branch(bne(S3, ZERO, 0), "bist_iteration");
    record(p, A5);
    epilogue(p);
  endfunction

  // Core reset: a restartable program. The trap line holds stores that no run expects, and
  // each of its words has a single error, so stale words of an interrupted fill would count.
  function automatic void build_core_reset(program_builder p);
    prologue(p);
    for (int i = 0; i < 8; i++) begin
      p.data(RESET_TRAP_LINE + 4 * i, sw(ZERO, ZERO, 256));
      p.corrupt(RESET_TRAP_LINE + 4 * i, single_error(2 + 5 * i));
    end
    p.li(S0, RESET_STREAM);
    store_loop(p, 3, 1300, "reset_stream_head");
    p.li(S1, RESET_TRAP_LINE);
    p.emit(lw(A0, S1, 0));
    p.emit(lw(A1, S1, 28));
    record(p, A0);
    record(p, A1);
    store_loop(p, 3, 1350, "reset_stream_tail");
    epilogue(p);
  endfunction

  // bus reset: a store stream, then fills each followed by a store into the same line
  function automatic void build_bus_reset(program_builder p);
    prologue(p);
    fill_words(p, FILL_LINES, 8 * 2 * FILL_RESETS, 1400);
    for (int pass = 0; pass < 2; pass++) fill_words(p, QUEUE_DATA + 1024 * pass + 192, 8, 1610 + 8 * pass);
    p.li(S0, RESET_STREAM);
    store_loop(p, 10, 1450, "bus_stream_head");
    for (int j = 0; j < FILL_RESETS; j++) begin
      p.li(S2, FILL_LINES + 64 * j);
      p.li(T1, pattern(1500 + j));
      p.emit(lw(A0, S2, 0));
      p.emit(sw(T1, S2, 12));
      p.emit(lw(A1, S2, 12));
      p.emit(lw(A2, S2, 28));
      record(p, A0);
      record(p, A1);
      record(p, A2);
    end
    // a store into the next code line while the fetch fills it; the bench resets the bus
    // during that fill
    p.li(S3, MERGE_FILL_CODE + 16);
    p.li(T1, addi(A6, ZERO, 34));
    p.call("merge_fill_code");
    p.emit(addi(A6, ZERO, 0));
    filler(p, 10);
    p.emit(addi(T0, S3, 4));
    p.emit(jalr(RA, T0, 0));
    record(p, A6);
    p.emit(lw(A2, S3, 4));
    record(p, A2);

    store_loop(p, 3, 1480, "bus_stream_tail");

    // Queue rounds. The checkpoint's acknowledge and seven word stores fill the eight
    // entries while the bench holds the bus in reset, so the read behind them waits: a fill
    // for a load of a stored word, the read of a byte store to an uncached word, the fill of
    // a code line that a store goes into, and the uncached read after a second L1D parity
    // error (L1D_STICKY in the second pass). The first pass (s9 = 0) runs with the bus up
    // and caches the code, and rounds 2 and 3 use fresh code lines on each pass.
    p.emit(addi(S9, ZERO, 0));
    p.label("queue_pass");
    p.li(S4, QUEUE_DATA);
    p.emit(slli(T0, S9, 10));
    p.emit(add(S4, S4, T0));
    p.emit(slli(T0, S9, 2));
    p.emit(add(S7, T0, S9));
    p.emit(slli(S5, S9, 6));
    p.li(A0, pattern(1600));
    for (int round = 0; round < QUEUE_ROUNDS; round++) begin
      if (round == 2) begin
        p.li(S6, QUEUE_CODE + 16);
        p.emit(add(S6, S6, S5));
        p.emit(lw(T2, S6, 0));
        p.emit(addi(S3, S6, 16));
        p.li(T1, addi(A6, ZERO, 34));
      end
      if (round == 3) begin
        p.li(S6, QUEUE_CODE + 512);
        p.emit(add(S6, S6, S5));
        p.emit(jalr(RA, S6, 0));
      end
      p.emit(addi(T6, S7, 1 + round));
      p.call("checkpoint");
      for (int i = 0; i < 7; i++) begin
        p.emit(sw(A0, S4, 128 * round + 4 * i));
        p.emit(addi(A0, A0, 1));
      end
      case (round)
        0: begin
          p.emit(lw(A1, S4, 4));
          record(p, A1);
        end
        1: begin
          p.emit(sb(A0, S4, 128 + 64 + 1));
          p.emit(lw(A1, S4, 128 + 64));
          record(p, A1);
        end
        2: begin
          p.emit(jalr(RA, S6, 0));
          p.emit(addi(A6, ZERO, 0));
          filler(p, 10);
          p.emit(jalr(RA, S3, 0));
          record(p, A6);
          p.emit(lw(A1, S3, 4));
          record(p, A1);
        end
        default: begin
          p.emit(lw(A1, S6, 4));
          record(p, A1);
        end
      endcase
    end
    p.emit(addi(T6, S7, 1 + QUEUE_ROUNDS));
    p.call("checkpoint");
    p.emit(addi(S9, S9, 1));
    p.emit(addi(T0, ZERO, 2));
    p.branch(bne(S9, T0, 0), "queue_pass");
    epilogue(p);

    for (int pass = 0; pass < 2; pass++) begin
      p.org(QUEUE_CODE + 64 * pass + 16);
      filler(p, 3);
      p.emit(sw(T1, S3, 4));
      p.emit(addi(A6, ZERO, 17));
      p.emit(addi(A6, ZERO, 17));
      p.ret();
      p.emit(nop());
      p.org(QUEUE_CODE + 512 + 64 * pass);
      filler(p, 3);
      p.ret();
    end

    p.org(MERGE_FILL_CODE);
    p.label("merge_fill_code");
    p.emit(sw(T1, S3, 4));
    p.emit(addi(A7, A7, 1));
    p.emit(addi(A7, A7, 1));
    p.emit(addi(A7, A7, 1));
    p.emit(addi(A6, ZERO, 17));
    p.emit(addi(A6, ZERO, 17));
    p.ret();
    p.emit(nop());
  endfunction

  // instruction set, CSRs and traps
  function automatic void build_isa(program_builder p);
    bit [31:0] operands[6];
    operands = '{32'h0000_0000, 32'h0000_0001, 32'hFFFF_FFFF, 32'h8000_0000, 32'h7FFF_FFFF, 32'h1234_5678};
    prologue(p);
    p.data(TABLE, 32'h8081_7F01);
    p.data(TABLE + 4, 32'hFF00_80FF);

    // register file walk: every bit of x1 to x31 at one and at zero
    for (int round = 0; round < 2; round++) begin
      p.li(T6, REGISTER_WALK + 256 * round);
      for (int r = 1; r < 31; r++) p.li(r, walk_pattern(r, round));
      for (int r = 1; r < 31; r++) p.emit(sw(r, T6, 4 * r));
      p.li(RA, REGISTER_WALK + 256 * round + 124);
      p.li(T6, walk_pattern(T6, round));
      p.emit(sw(T6, RA, 0));
    end
    p.li(GP, CHECKPOINT_ADDRESS);
    p.li(TP, RESULT_ADDRESS);
    p.li(S11, TRAP_LOG);
    p.load_address(S10, "finish");

    // register-register and immediate arithmetic
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j += 1) begin
        if ((i + j) % 2 == 1 && j != 5) continue;
        p.li(A0, operands[i]);
        p.li(A1, operands[j] ^ 32'(j * 3));
        p.emit(add(A2, A0, A1)); record(p, A2);
        p.emit(sub(A2, A0, A1)); record(p, A2);
        p.emit(sll(A2, A0, A1)); record(p, A2);
        p.emit(slt(A2, A0, A1)); record(p, A2);
        p.emit(sltu(A2, A0, A1)); record(p, A2);
        p.emit(xor_(A2, A0, A1)); record(p, A2);
        p.emit(srl(A2, A0, A1)); record(p, A2);
        p.emit(sra(A2, A0, A1)); record(p, A2);
        p.emit(or_(A2, A0, A1)); record(p, A2);
        p.emit(and_(A2, A0, A1)); record(p, A2);
      end
    p.li(A0, 32'h8765_4321);
    p.emit(addi(A2, A0, -2048)); record(p, A2);
    p.emit(slti(A2, A0, 5)); record(p, A2);
    p.emit(sltiu(A2, A0, -1)); record(p, A2);
    p.emit(xori(A2, A0, -1)); record(p, A2);
    p.emit(ori(A2, A0, 1365)); record(p, A2);
    p.emit(andi(A2, A0, -256)); record(p, A2);
    p.emit(slli(A2, A0, 31)); record(p, A2);
    p.emit(srli(A2, A0, 7)); record(p, A2);
    p.emit(srai(A2, A0, 13)); record(p, A2);
    p.emit(lui(A2, 20'hFEDCB)); record(p, A2);
    p.emit(auipc(A2, 20'h00012)); record(p, A2);

    // branches, each taken and not taken
    p.li(A0, 32'hFFFF_FFF0);
    p.emit(addi(A1, ZERO, 5));
    p.emit(addi(A3, ZERO, 0));
    p.branch(beq(A0, A0, 0), "isa_beq"); p.emit(addi(A3, A3, 1)); p.label("isa_beq");
    p.branch(beq(A0, A1, 0), "isa_beq_not"); p.emit(addi(A3, A3, 2)); p.label("isa_beq_not");
    p.branch(bne(A0, A1, 0), "isa_bne"); p.emit(addi(A3, A3, 4)); p.label("isa_bne");
    p.branch(blt(A0, A1, 0), "isa_blt"); p.emit(addi(A3, A3, 8)); p.label("isa_blt");
    p.branch(bltu(A0, A1, 0), "isa_bltu_not"); p.emit(addi(A3, A3, 16)); p.label("isa_bltu_not");
    p.branch(bge(A1, A0, 0), "isa_bge"); p.emit(addi(A3, A3, 32)); p.label("isa_bge");
    p.branch(bgeu(A1, A0, 0), "isa_bgeu_not"); p.emit(addi(A3, A3, 64)); p.label("isa_bgeu_not");
    p.branch(bgeu(A0, A1, 0), "isa_bgeu"); p.emit(addi(A3, A3, 128)); p.label("isa_bgeu");
    record(p, A3);
    p.jump(A4, "isa_jal");
    p.emit(addi(A3, A3, 256));
    p.label("isa_jal");
    record(p, A4);
    p.load_address(T0, "isa_jalr");
    p.emit(jalr(A4, T0, 1));
    p.emit(addi(A3, A3, 512));
    p.label("isa_jalr");
    record(p, A4);
    record(p, A3);

    // loads of every width and sign
    p.li(S0, TABLE);
    for (int offset = 0; offset < 8; offset++) begin
      p.emit(lb(A2, S0, offset)); record(p, A2);
      p.emit(lbu(A2, S0, offset)); record(p, A2);
    end
    for (int offset = 0; offset < 8; offset += 2) begin
      p.emit(lh(A2, S0, offset)); record(p, A2);
      p.emit(lhu(A2, S0, offset)); record(p, A2);
    end
    p.emit(fence());

    // sub-word stores that miss the L1D and take their other bytes from the L2: the other
    // half of a line just filled, then a line pushed out of the L1D by two others of its set
    fill_words(p, SUBWORD_DATA, 16, 700);
    fill_words(p, SUBWORD_DATA + 32'h400, 4, 720);
    fill_words(p, SUBWORD_DATA + 32'h800, 4, 730);
    p.li(S5, SUBWORD_DATA);
    p.li(A0, 32'h5AC3_3CA5);
    p.emit(lw(A2, S5, 0)); record(p, A2);
    p.emit(sb(A0, S5, 17));
    p.emit(sh(A0, S5, 22));
    p.emit(lw(A2, S5, 16)); record(p, A2);
    p.emit(lw(A2, S5, 20)); record(p, A2);
    p.emit(lw(A2, S5, 32)); record(p, A2);
    p.emit(lw(A2, S5, 12'h400)); record(p, A2);
    p.emit(lw(A2, S5, 12'h404)); record(p, A2);
    p.li(S4, SUBWORD_DATA + 32'h800);
    p.emit(lw(A2, S4, 0)); record(p, A2);
    p.emit(lw(A2, S4, 4)); record(p, A2);
    p.emit(sb(A0, S5, 35));
    p.emit(sh(A0, S5, 32));
    p.emit(lw(A2, S5, 32)); record(p, A2);

    // csrs
    p.li(A0, 32'hC0DE_CAFE);
    p.emit(csrrw(A2, CSR_MSCRATCH, A0)); record(p, A2);
    p.emit(csrrsi(A2, CSR_MSCRATCH, 5)); record(p, A2);
    p.emit(csrrci(A2, CSR_MSCRATCH, 30)); record(p, A2);
    p.emit(csrrs(A2, CSR_MSCRATCH, ZERO)); record(p, A2);
    p.li(A1, 32'h0000_FF00);
    p.emit(csrrc(A2, CSR_MSCRATCH, A1)); record(p, A2);
    p.emit(csrrwi(A2, CSR_MSCRATCH, 17)); record(p, A2);
    p.emit(csrrs(A2, CSR_MSCRATCH, ZERO)); record(p, A2);
    p.emit(csrrs(A2, CSR_MTVEC, ZERO)); record(p, A2);
    p.emit(csrrs(A2, CSR_CYCLE, ZERO)); record(p, A2);
    p.li(A0, 32'h3C96_A50F);
    p.emit(csrrw(A2, CSR_MTVAL, A0));
    p.emit(csrrs(A2, CSR_MTVAL, ZERO)); record(p, A2);
    p.emit(csrrw(ZERO, CSR_MTVAL, ZERO));
    p.emit(csrrs(A2, CSR_MTVAL, ZERO)); record(p, A2);

    // 0x243 differs from mtval in one address bit and is not implemented, so the write
    // traps as illegal; the bench checks that mtval did not take its data
    p.li(A0, UNIMPLEMENTED_CSR_DATA);
    p.emit(csrrw(A2, 12'h243, A0));
    p.emit(csrrs(A2, CSR_MTVAL, ZERO));
    p.li(S6, UNIMPLEMENTED_CSR_LOG);
    p.emit(sw(A2, S6, 0));

    // counter halves written and read back; the bench checks the log
    p.li(S6, COUNTER_LOG);
    for (int i = 0; i < COUNTER_HIGH_PATTERNS; i++) begin
      p.li(A0, counter_high_pattern(i));
      p.emit(csrrw(ZERO, CSR_MCYCLEH, A0));
      p.emit(csrrs(A2, CSR_MCYCLEH, ZERO));
      p.emit(csrrw(ZERO, CSR_MINSTRETH, A0));
      p.emit(csrrs(A3, CSR_MINSTRETH, ZERO));
      p.emit(sw(A2, S6, 16 * i));
      p.emit(sw(A3, S6, 16 * i + 4));
    end
    for (int i = 0; i < COUNTER_LOW_PATTERNS; i++) begin
      p.li(A0, counter_low_pattern(i));
      p.emit(csrrw(ZERO, CSR_MCYCLE, A0));
      p.emit(csrrs(A2, CSR_MCYCLE, ZERO));
      p.emit(csrrw(ZERO, CSR_MINSTRET, A0));
      p.emit(csrrs(A3, CSR_MINSTRET, ZERO));
      p.emit(sw(A2, S6, 16 * i + 8));
      p.emit(sw(A3, S6, 16 * i + 12));
    end

    // code across 128 KB, 256 KB, 512 KB, 1 MB and 2 MB
    p.emit(addi(A5, ZERO, 0));
    p.load_address(S7, "isa_boundary_return");
    p.jump(ZERO, "isa_boundary_0");
    p.label("isa_boundary_return");

    // synchronous traps
    p.emit(ecall());
    p.emit(ebreak());
    p.emit(32'hFFFF_FFFF);
    p.li(S1, 32'h0040_0000);
    p.emit(addi(A2, ZERO, 11));
    p.emit(lw(A2, S1, 0));
    record(p, A2);
    p.li(S1, 32'h8000_0000);
    p.emit(sw(A2, S1, 0));
    p.load_address(S10, "isa_after_fetch_fault");
    p.li(T0, 32'h0040_0000);
    p.emit(jalr(RA, T0, 0));
    p.label("isa_after_fetch_fault");
    p.load_address(S10, "finish");
    p.emit(csrrs(A2, CSR_MCAUSE, ZERO)); record(p, A2);
    p.emit(csrrs(A2, CSR_MEPC, ZERO)); record(p, A2);

    // store into a cached code word, executed again more than seven instructions later
    p.call("isa_patch_site");
    record(p, A0);
    p.load_address(S2, "isa_patch_site");
    p.emit(addi(T0, ZERO, 0));
    p.emit(addi(T0, ZERO, 222));
    p.emit(slli(T0, T0, 20));
    p.li(T1, addi(A0, ZERO, 0));
    p.emit(or_(T0, T0, T1));
    p.emit(sw(T0, S2, 0));
    filler(p, 10);
    p.call("isa_patch_site");
    record(p, A0);

    // store to a code word while the fetch refills its line from the L2; the first run
    // of that word may see either value, the run eight instructions later the new one
    p.li(S3, PATCH_CODE);
    p.emit(lw(T2, S3, 16));
    p.li(S4, addi(A6, ZERO, 34));
    p.emit(sw(S4, S3, 4));
    p.emit(jalr(RA, S3, 0));
    p.emit(addi(A6, ZERO, 0));
    filler(p, 10);
    p.emit(jalr(RA, S3, 0));
    record(p, A6);
    p.emit(lw(A2, S3, 4));
    record(p, A2);

    // two stores into one cached code line
    p.call("isa_snoop_site");
    record(p, A0);
    record(p, A1);
    p.load_address(S2, "isa_snoop_site");
    p.li(T0, addi(A0, ZERO, 301));
    p.li(T1, addi(A1, ZERO, 302));
    p.emit(sw(T0, S2, 0));
    p.emit(sw(T1, S2, 4));
    filler(p, 10);
    p.call("isa_snoop_site");
    record(p, A0);
    record(p, A1);

    // loop from the L1I storing into that line
    p.li(T0, addi(A0, ZERO, 0));
    p.li(T2, 32'h0010_0000);
    p.emit(addi(S3, ZERO, 12));
    p.align(16);
    p.label("isa_snoop_loop");
    p.emit(add(T0, T0, T2));
    p.emit(sw(T0, S2, 0));
    p.emit(addi(S3, S3, -1));
    p.branch(bne(S3, ZERO, 0), "isa_snoop_loop");
    filler(p, 10);
    p.call("isa_snoop_site");
    record(p, A0);

    // A store into a code line that no cache holds, from zero to seven instructions before
    // the fetch falls into that line. The first run may see either word, the run ten
    // instructions later only the stored one.
    for (int k = 0; k < RACE_VARIANTS; k++) begin
      p.li(S3, RACE_CODE + 64 * k + 32);
      p.li(T1, addi(A6, ZERO, 40 + k));
      p.li(T0, RACE_CODE + 64 * k);
      p.emit(jalr(RA, T0, 0));
      p.emit(addi(A6, ZERO, 0));
      filler(p, 10);
      p.emit(jalr(RA, S3, 0));
      record(p, A6);
      p.emit(lw(A2, S3, 4));
      record(p, A2);
    end

    // misaligned jump and branch targets
    p.emit(addi(A3, ZERO, 0));
    p.emit(addi(A4, ZERO, 77));
    p.emit(jal(A4, 6));
    p.emit(addi(A3, A3, 1));
    p.load_address(T0, "isa_misaligned_return");
    p.emit(jalr(A4, T0, 2));
    p.label("isa_misaligned_return");
    p.emit(addi(A3, A3, 2));
    p.emit(beq(A3, A3, 10));
    p.emit(addi(A3, A3, 4));
    p.emit(bne(A3, A3, 6));
    p.emit(addi(A3, A3, 8));
    record(p, A3);
    record(p, A4);

    // mcause written, misa and id registers read
    p.li(A0, 32'h8000_000B);
    p.emit(csrrw(ZERO, CSR_MCAUSE, A0));
    p.emit(csrrs(A2, CSR_MCAUSE, ZERO)); record(p, A2);
    p.emit(csrrwi(A2, CSR_MCAUSE, 2)); record(p, A2);
    p.emit(csrrs(A2, CSR_MCAUSE, ZERO)); record(p, A2);
    p.li(S6, ID_CSR_LOG);
    p.emit(csrrs(A2, CSR_MISA, ZERO));
    p.emit(sw(A2, S6, 0));
    p.emit(csrrs(A2, CSR_MVENDORID, ZERO));
    p.emit(sw(A2, S6, 4));
    p.emit(csrrs(A2, CSR_MARCHID, ZERO));
    p.emit(sw(A2, S6, 8));
    p.emit(csrrs(A2, CSR_MIMPID, ZERO));
    p.emit(sw(A2, S6, 12));
    p.emit(csrrs(A2, CSR_MHARTID, ZERO)); record(p, A2);

    // carry from the low into the high half
    p.li(A0, CARRY_HIGH);
    p.emit(csrrw(ZERO, CSR_MCYCLEH, A0));
    p.emit(csrrw(ZERO, CSR_MINSTRETH, A0));
    p.li(A0, CARRY_CYCLE_LOW);
    p.li(A1, CARRY_INSTRET_LOW);
    p.emit(csrrw(ZERO, CSR_MCYCLE, A0));
    p.emit(csrrw(ZERO, CSR_MINSTRET, A1));
    p.emit(addi(T0, ZERO, 100));
    p.label("isa_carry_loop");
    p.emit(addi(T0, T0, -1));
    p.branch(bne(T0, ZERO, 0), "isa_carry_loop");
    p.emit(csrrs(A2, CSR_MCYCLEH, ZERO));
    p.emit(csrrs(A3, CSR_MINSTRETH, ZERO));
    p.emit(csrrs(A4, CSR_MCYCLE, ZERO));
    p.emit(csrrs(A5, CSR_MINSTRET, ZERO));
    p.li(S6, CARRY_LOG);
    p.emit(sw(A2, S6, 0));
    p.emit(sw(A3, S6, 4));
    p.emit(sw(A4, S6, 8));
    p.emit(sw(A5, S6, 12));

    // external interrupt taken out of WFI
    p.li(T0, MIE_MEIE);
    p.emit(csrrs(ZERO, CSR_MIE, T0));
    p.emit(csrrsi(ZERO, CSR_MSTATUS, 8));
    p.li(T6, 1);
    p.emit(sw(T6, GP, 0));
    p.emit(wfi());
    p.emit(csrrs(A2, CSR_MSTATUS, ZERO));
    p.emit(andi(A2, A2, 32'h88));
    record(p, A2);
    p.emit(csrrci(ZERO, CSR_MSTATUS, 8));
    p.emit(csrrw(ZERO, CSR_MIE, ZERO));
    epilogue(p);

    boundary_block(p, 32'h0002_0000, "isa_boundary_0", "isa_boundary_1");
    boundary_block(p, 32'h0004_0000, "isa_boundary_1", "isa_boundary_2");
    boundary_block(p, 32'h0008_0000, "isa_boundary_2", "isa_boundary_3");
    boundary_block(p, 32'h0010_0000, "isa_boundary_3", "isa_boundary_4");
    boundary_block(p, 32'h0020_0000, "isa_boundary_4", "isa_boundary_5");
    p.label("isa_boundary_5");
    p.emit(jalr(ZERO, S7, 0));

    p.org(32'h0000_2000);
    p.label("isa_patch_site");
    p.emit(addi(A0, ZERO, 111));
    p.ret();

    p.org(SNOOP_CODE);
    p.label("isa_snoop_site");
    p.emit(addi(A0, ZERO, 201));
    p.emit(addi(A1, ZERO, 202));
    p.ret();
    p.emit(nop());

    for (int k = 0; k < RACE_VARIANTS; k++) begin
      p.org(RACE_CODE + 64 * k);
      for (int i = 0; i < 8; i++) begin
        if (i == k) p.emit(sw(T1, S3, 4));
        else p.emit(addi(A7, A7, 1));
      end
      p.emit(addi(A6, ZERO, 17));
      p.emit(addi(A6, ZERO, 17));
      p.ret();
      p.emit(nop());
    end

    p.org(PATCH_CODE);
    p.emit(addi(A6, ZERO, 17));
    p.emit(addi(A6, ZERO, 17));
    p.ret();
    p.emit(nop());
    p.data(PATCH_CODE + 16, 32'h0000_1234);
  endfunction

  function automatic void build(string name, program_builder p);
    case (name)
      "workload": build_workload(p);
      "idle": build_idle(p);
      "partial": build_partial(p);
      "spi": build_spi(p);
      "parity": build_parity(p);
      "ecc": build_ecc(p);
      "store_merge": build_store_merge(p);
      "bist", "bist_fault": build_bist(p);
      "core_reset": build_core_reset(p);
      "bus_reset": build_bus_reset(p);
      "isa": build_isa(p);
      default: $fatal(1, "unknown test %s", name);
    endcase
    p.finish();
  endfunction

endpackage
