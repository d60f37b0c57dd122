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
  localparam bit [31:0] RMW_CODE = 32'h0000_A300;
  localparam bit [31:0] RMW_EVICT_DATA = 32'h000E_0300;
  localparam bit [31:0] RMW_RACE_CODE = 32'h0000_B000;
  localparam bit [31:0] RMW_BUFFER_CODE = 32'h0000_BC00;
  localparam bit [31:0] RACE_VICTIM_CODE = 32'h0000_D000;
  localparam bit [31:0] RACE_BUFFER_CODE = 32'h0001_2000;
  localparam bit [31:0] RMW_FIRST_CODE = 32'h0001_3000;
  localparam bit [31:0] RACE_DATA = 32'h000F_0000;
  localparam bit [31:0] RACE_EVICT_DATA = 32'h0010_0000;

  // single-instruction code lines for L1I injection; each is the last word of its line so
  // that the sequential fetch behind it leaves the line at once
  localparam bit [31:0] L1I_NEXT_SECTION = 32'h003F_FF8C;
  localparam bit [31:0] L1I_STICKY_SECTION = 32'h003F_FFFC;
  localparam bit [31:0] L1I_REHEARSAL_SECTION = 32'h003F_FF0C;
  localparam bit [31:0] L2_FETCH_SECTION = 32'h003F_FFBC;
  localparam bit [31:0] L2_FETCH_REHEARSAL_SECTION = 32'h003F_FF2C;

  // The first pass runs the code after the inner loop for the first time, so the steady state
  // that the workload measures starts in the second pass: its window of 1024 stores begins
  // 128 stores into that pass (WORKLOAD_WARM_STORES) and needs six passes of 256 stores.
  localparam int WORKLOAD_PASSES = 6;
  localparam int WORKLOAD_WARM_STORES = 384;
  localparam int WORKLOAD_STREAM_BYTES = 1024;
  localparam int PARTIAL_ITERATIONS = 100;
  localparam int BIST_ITERATIONS = 40;
  localparam int FILL_RESETS = 9;
  localparam int COUNTER_HIGH_PATTERNS = 4;
  localparam int COUNTER_LOW_PATTERNS = 4;
  localparam int RACE_VARIANTS = 8;
  localparam int QUEUE_ROUNDS = 4;
  localparam int RMW_EVICT_LINES = 8;
  localparam int RMW_RACE_VARIANTS = 8;
  localparam int RMW_RESET_VARIANTS = 3;

  // The byte store writes byte 3 of the code word "addi a6, zero, 17", which makes it
  // "addi a6, zero, 673". Before every jump to the word a6 holds the sentinel.
  localparam bit [31:0] RMW_BYTE = 32'h0000_002A;
  localparam int RMW_OLD_VALUE = 17;
  localparam int RMW_NEW_VALUE = 673;
  localparam int RMW_SENTINEL = 5;
  localparam bit [31:0] RMW_OLD_WORD = 32'h0110_0813;
  localparam bit [31:0] RMW_NEW_WORD = 32'h2A10_0813;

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

  // reset vector, trap handler, checkpoint and finish routines, with main after them
  // unless main_address places it
  function automatic void prologue(program_builder p, int unsigned main_address = 0);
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
    if (main_address != 0) p.org(main_address);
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

  // BIST in a checkpoint's WFI with four lines held in the L1D and L2. The bench puts a single
  // error into one word of each line at the checkpoint, so each refill from memory counts it.
  localparam bit [31:0] BIST_CACHED_DATA = 32'h0013_4000;
  localparam int BIST_CACHED_LINES = 4;

  function automatic bit [31:0] bist_cached_line(int index);
    return BIST_CACHED_DATA + 32 * index;
  endfunction

  function automatic void build_bist_cache_empty(program_builder p);
    prologue(p);
    for (int k = 0; k < BIST_CACHED_LINES; k++) begin
      fill_words(p, bist_cached_line(k), 8, 2500 + 8 * k);
      p.corrupt_at_checkpoint(1, bist_cached_line(k) + 4 * k, single_error(5 + 9 * k));
      p.evicted_at_checkpoint(1, bist_cached_line(k));
    end
    p.li(S2, BIST_CACHED_DATA);
    for (int k = 0; k < BIST_CACHED_LINES; k++) p.emit(lw(A0 + k, S2, 36 * k));
    for (int k = 0; k < BIST_CACHED_LINES; k++) record(p, A0 + k);
    checkpoint(p, 1);
    for (int k = 0; k < BIST_CACHED_LINES; k++) p.emit(lw(A0 + k, S2, 36 * k));
    for (int k = 0; k < BIST_CACHED_LINES; k++) record(p, A0 + k);
    epilogue(p);
  endfunction

  // Eight lines of one L2 set, away from the code's sets. Four fill the empty set, four more
  // replace them, those four are loaded again, and then the first four. The loads run from
  // one routine, which the first pass brings into the L1I, so no other line is installed in
  // the L2 between the fills of the second pass.
  localparam bit [31:0] WAYS_DATA = 32'h0013_07A0;
  localparam int WAYS_LINES = 8;
  localparam bit [31:0] WAYS_LOG = RESULT_ADDRESS + 32'h0000_0400;

  function automatic bit [31:0] ways_line(int index);
    return WAYS_DATA + 4096 * index;
  endfunction

  function automatic void build_l2_replacement(program_builder p);
    int first_lines[4] = '{0, 4, 4, 0};
    prologue(p);
    for (int k = 0; k < WAYS_LINES; k++) fill_words(p, ways_line(k), 8, 2600 + 8 * k);
    p.li(S2, WAYS_LOG);
    p.li(A1, 4096);
    foreach (first_lines[i]) begin
      p.li(A0, ways_line(first_lines[i]));
      p.call("ways_touch");
    end
    epilogue(p);

    // one load from each of four lines, 4 KB apart from a0, each value logged
    p.align(16);
    p.label("ways_touch");
    p.emit(addi(T1, ZERO, 4));
    p.label("ways_touch_loop");
    p.emit(lw(T2, A0, 12));
    p.emit(sw(T2, S2, 0));
    p.emit(addi(S2, S2, 4));
    p.emit(add(A0, A0, A1));
    p.emit(addi(T1, T1, -1));
    p.branch(bne(T1, ZERO, 0), "ways_touch_loop");
    p.ret();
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

  // Read-modify-write over code. Each code word sits last in its L2 line, so the
  // sequential fetch behind a faulting fetch leaves the line at once. A double error has
  // one bit in byte 3, which the byte store replaces, and one in c2, so the merged data
  // is known exactly.
  function automatic bit [38:0] rmw_double_error();
    return double_error(27, 34);
  endfunction

  // a single error in funct3 would turn the merged word into slti if it were not corrected
  function automatic bit [38:0] rmw_single_error();
    return single_error(13);
  endfunction

  function automatic bit [31:0] rmw_line(int variant);
    return RMW_CODE + 64 * variant;
  endfunction

  function automatic bit [31:0] rmw_word(int variant);
    return rmw_line(variant) + 28;
  endfunction

  function automatic bit [31:0] rmw_race_word(int variant);
    return RMW_RACE_CODE + 64 * variant + 28;
  endfunction

  function automatic bit [31:0] rmw_buffer_word();
    return RMW_BUFFER_CODE + 28;
  endfunction

  // code word at the end of its L2 line, the return in the next line
  function automatic void rmw_code_word(program_builder p, bit [31:0] word_address);
    p.org(word_address - 28);
    for (int i = 0; i < 4; i++) p.emit(nop());
    filler(p, 3);
    p.emit(addi(A6, ZERO, RMW_OLD_VALUE));
    p.ret();
    p.emit(nop());
  endfunction

  // Run the line so that the L1I and the L2 hold it, then push it out of its L2 set with
  // loads of eight other lines of that set, from a loop that runs from one L1I line. The
  // L1D never loads the code line. The bench makes the word bad at the checkpoint.
  function automatic void rmw_setup(program_builder p, int variant, int id, bit [38:0] error);
    bit [31:0] line;
    line = rmw_line(variant);
    for (int k = 0; k < RMW_EVICT_LINES; k++) fill_words(p, RMW_EVICT_DATA + 64 * variant + 4096 * k, 8, 1700 + 8 * k + 64 * variant);
    p.li(T0, line + 16);
    p.emit(jalr(RA, T0, 0));
    record(p, A6);

    p.li(S6, RMW_EVICT_DATA + 64 * variant);
    p.li(S4, 4096);
    p.emit(addi(S7, ZERO, RMW_EVICT_LINES));
    p.align(16);
    p.label($sformatf("rmw_evict_%0d", variant));
    p.emit(lw(T2, S6, 0));
    p.emit(add(S6, S6, S4));
    p.emit(addi(S7, S7, -1));
    p.branch(bne(S7, ZERO, 0), $sformatf("rmw_evict_%0d", variant));

    p.corrupt_at_checkpoint(id, rmw_word(variant), error);
    p.evicted_at_checkpoint(id, line);
    checkpoint(p, id);
  endfunction

  // The handler resumes a fetch fault at s10 and has written mepc over with it, so the
  // fault's pc is taken from the trap log entry that s9 points to, cleared beforehand.
  function automatic void rmw_result(program_builder p, string name);
    p.label(name);
    p.load_address(S10, "finish");
    p.emit(csrrs(A0, CSR_MCAUSE, ZERO));
    p.emit(lw(A1, S9, 4));
    record(p, A6);
    record(p, A0);
    record(p, A1);
  endfunction

  // Byte store to the word, then a jump to it after the store is accepted. a6, mcause and
  // the pc of the fault are recorded.
  function automatic void rmw_strike(program_builder p, string name, bit [31:0] word_address, int distance);
    p.li(S3, word_address);
    p.li(T1, RMW_BYTE);
    p.emit(addi(A6, ZERO, RMW_SENTINEL));
    p.emit(csrrw(ZERO, CSR_MCAUSE, ZERO));
    p.emit(csrrw(ZERO, CSR_MEPC, ZERO));
    p.load_address(S10, name);
    p.emit(addi(S9, S11, 0));
    p.emit(sw(ZERO, S9, 4));
    p.emit(sb(T1, S3, 3));
    filler(p, distance);
    p.emit(jalr(RA, S3, 0));
    rmw_result(p, name);
  endfunction

  // jump to a word with no store before it, recorded as above
  function automatic void rmw_jump(program_builder p, string name, bit [31:0] word_address);
    p.li(S3, word_address);
    p.emit(addi(A6, ZERO, RMW_SENTINEL));
    p.emit(csrrw(ZERO, CSR_MCAUSE, ZERO));
    p.emit(csrrw(ZERO, CSR_MEPC, ZERO));
    p.load_address(S10, name);
    p.emit(addi(S9, S11, 0));
    p.emit(sw(ZERO, S9, 4));
    p.emit(jalr(RA, S3, 0));
    rmw_result(p, name);
  endfunction

  // results: a6 of the setup run, then a6, mcause, mepc of the jump
  function automatic void build_rmw_poison(program_builder p, bit [38:0] error);
    prologue(p);
    rmw_setup(p, 0, 1, error);
    rmw_strike(p, "rmw_resume", rmw_word(0), 10);
    epilogue(p);
    rmw_code_word(p, rmw_word(0));
  endfunction

  // Each variant: a byte store to a word of a line that no cache holds, with the jump to
  // that word 0 to 7 instructions behind it, so that the fetch misses the L1I while the
  // store is at the ordering unit. A second jump ten instructions later must fault again.
  // Results: a6, mcause, mepc of both jumps, six words a variant.
  function automatic void build_rmw_refill(program_builder p);
    prologue(p);
    for (int k = 0; k < RMW_RACE_VARIANTS; k++) begin
      rmw_strike(p, $sformatf("rmw_race_resume_%0d", k), rmw_race_word(k), k);
      filler(p, 10);
      rmw_jump(p, $sformatf("rmw_race_again_%0d", k), rmw_race_word(k));
    end
    epilogue(p);
    for (int k = 0; k < RMW_RACE_VARIANTS; k++) begin
      rmw_code_word(p, rmw_race_word(k));
      p.corrupt(rmw_race_word(k), rmw_double_error());
    end
  endfunction

  // Single-word buffer: a jump to a word whose fill is uncorrectable, a byte store to that
  // word, and a second jump. Results: a6, mcause, mepc of each jump.
  function automatic void build_rmw_buffer(program_builder p);
    prologue(p);
    rmw_jump(p, "rmw_buffer_first", rmw_buffer_word());
    rmw_strike(p, "rmw_buffer_second", rmw_buffer_word(), 10);
    epilogue(p);
    rmw_code_word(p, rmw_buffer_word());
    p.corrupt(rmw_buffer_word(), rmw_double_error());
  endfunction

  // three lines set up as in rmw_poison, one checkpoint each; the bench resets the bus
  // at a different point of each read-modify-write. Results: four words a variant.
  function automatic void build_rmw_bus_reset(program_builder p);
    prologue(p);
    for (int v = 0; v < RMW_RESET_VARIANTS; v++) begin
      rmw_setup(p, v, v + 1, rmw_double_error());
      rmw_strike(p, $sformatf("rmw_reset_resume_%0d", v), rmw_word(v), 10);
    end
    epilogue(p);
    for (int v = 0; v < RMW_RESET_VARIANTS; v++) rmw_code_word(p, rmw_word(v));
  endfunction

  // Late store into a refill. The code falls through into a line that misses the L1I, so
  // the fetch runs up to four instructions ahead of a back end held up by dependent loads
  // and csr reads, and the store among those instructions reaches the ordering unit while
  // the refill is under way. Each letter of a shape is one instruction of the tail: L a
  // chained load of a2, D the load of the store data into a3, C a csr read, which waits for
  // the pipeline to drain, S the store and N a filler. Where each shape puts the store
  // depends on the alignment of its tail as well, so the shapes were chosen by trial.
  localparam int RACE_SHAPES = 12;
  localparam int RMW_FIRST_VARIANTS = 4;

  function automatic string race_shape(int index);
    string shapes[RACE_SHAPES] = '{"LLLDNS", "LCDS", "CLLLDS", "LLLLDS", "LLDCCS", "LLDCCCS", "LDCCS", "LLLDCCS",
                                   "LLDCCNS", "LLDNCCS", "LLDCNCS", "LCDCCS"};
    return shapes[index];
  endfunction

  function automatic bit [31:0] race_data(int variant);
    return RACE_DATA + 64 * variant;
  endfunction

  function automatic void race_tail(program_builder p, string shape, bit [31:0] end_address, bit [31:0] store_word, string name);
    p.org(end_address - 4 * shape.len());
    p.label(name);
    foreach (shape[i])
      case (shape[i])
        "L": p.emit(lw(A2, A2, 0));
        "D": p.emit(lw(A3, A2, 4));
        "S": p.emit(store_word);
        "C": p.emit(csrrs(ZERO, CSR_MSCRATCH, ZERO));
        default: p.emit(addi(A7, A7, 1));
      endcase
  endfunction

  // the chain word points to itself, the word after it holds the store data
  function automatic void race_chain(program_builder p, int variant, bit [31:0] value);
    p.data(race_data(variant), race_data(variant));
    p.data(race_data(variant) + 4, value);
  endfunction

  // Three refills of other lines in the set of a line replace both ways whatever the
  // replacement order, as long as no other refill comes between them, so the three lines
  // jump from one to the next. Eight loads of its L2 set push its L2 line out.
  function automatic void evict_line(program_builder p, bit [31:0] line, string name);
    p.li(T0, line + 32'h0001_0000);
    p.emit(jalr(RA, T0, 0));
    for (int k = 0; k < RMW_EVICT_LINES; k++) p.data(RACE_EVICT_DATA + (line & 32'hFE0) + 4096 * k, pattern(2100 + k));
    p.li(S6, RACE_EVICT_DATA + (line & 32'hFE0));
    p.li(S7, 4096);
    p.emit(addi(S8, ZERO, RMW_EVICT_LINES));
    p.label(name);
    p.emit(lw(T2, S6, 0));
    p.emit(add(S6, S6, S7));
    p.emit(addi(S8, S8, -1));
    p.branch(bne(S8, ZERO, 0), name);
  endfunction

  function automatic void evict_stubs(program_builder p, bit [31:0] line, string name);
    for (int k = 1; k <= 3; k++) begin
      p.org(line + 32'h0001_0000 * k);
      p.label($sformatf("%s_stub_%0d", name, k));
      if (k < 3) p.jump(ZERO, $sformatf("%s_stub_%0d", name, k + 1));
      else p.ret();
    end
  endfunction

  // a6, mcause and the pc of a fetch fault, which the handler logs at s9
  function automatic void race_result(program_builder p);
    p.emit(csrrs(A0, CSR_MCAUSE, ZERO));
    p.emit(lw(A1, S9, 4));
    record(p, A6);
    record(p, A0);
    record(p, A1);
  endfunction

  function automatic void race_arm(program_builder p, string resume);
    p.emit(addi(A6, ZERO, RMW_SENTINEL));
    p.emit(csrrw(ZERO, CSR_MCAUSE, ZERO));
    p.emit(csrrw(ZERO, CSR_MEPC, ZERO));
    p.load_address(S10, resume);
    p.emit(addi(S9, S11, 0));
    p.emit(sw(ZERO, S9, 4));
  endfunction

  // Victim of a refill. Lines U, U2, V and W of one L1I set are fetched in turn, so that
  // the refill of line N of that set, two refills after V, replaces V. A word store to V
  // at the offset of N's addi lands at a different point of the refill in each variant.
  // The first pass stores to a scratch word and warms every line of the race.
  localparam int RACE_VICTIM_OLD = 91;
  localparam int RACE_VICTIM_STORED = 371;
  localparam int RACE_VICTIM_OWN = 55;

  function automatic bit [31:0] race_victim_block(int variant);
    return RACE_VICTIM_CODE + 256 * variant;
  endfunction

  function automatic bit [31:0] race_victim_line(int variant);
    return race_victim_block(variant) + 32'h80;
  endfunction

  function automatic bit [31:0] race_victim_other(int variant, int index);
    bit [31:0] offsets[4] = '{32'h0001_0400, 32'h0002_0800, 32'h0003_0C00, 32'h0004_0400};
    return race_victim_line(variant) + offsets[index];
  endfunction

  function automatic void build_race_victim(program_builder p);
    prologue(p);
    for (int v = 0; v < RACE_SHAPES; v++) p.call($sformatf("race_victim_%0d", v));
    epilogue(p);
    for (int v = 0; v < RACE_SHAPES; v++) begin
      string name;
      bit [31:0] line;
      name = $sformatf("race_victim_%0d", v);
      line = race_victim_line(v);
      race_chain(p, v, addi(A6, ZERO, RACE_VICTIM_STORED));

      p.org(race_victim_block(v));
      p.label(name);
      p.emit(addi(S4, RA, 0));
      p.li(S3, race_data(v) + 32);
      p.emit(addi(S5, ZERO, 2));
      p.label({name, "_loop"});
      p.call({name, "_other_0"});
      p.li(A2, race_data(v));
      p.load_address(S10, {name, "_back"});
      p.emit(addi(A6, ZERO, RMW_SENTINEL));
      record(p, A6);
      p.jump(ZERO, {name, "_tail"});
      p.label({name, "_back"});
      record(p, A6);
      p.emit(addi(S5, S5, -1));
      p.branch(beq(S5, ZERO, 0), {name, "_done"});
      p.li(S3, race_victim_other(v, 2));
      p.jump(ZERO, {name, "_loop"});
      p.label({name, "_done"});
      p.emit(jalr(ZERO, S4, 0));

      // the tail and line N
      race_tail(p, race_shape(v), line, sw(A3, S3, 8), {name, "_tail"});
      p.emit(nop());
      p.emit(nop());
      p.emit(addi(A6, ZERO, RACE_VICTIM_OLD));
      p.emit(jalr(ZERO, S10, 0));

      for (int k = 0; k < 4; k++) begin
        p.org(race_victim_other(v, k));
        p.label({name, $sformatf("_other_%0d", k)});
        if (k < 3) p.jump(ZERO, {name, $sformatf("_other_%0d", k + 1)});
        else p.ret();
        p.emit(nop());
        p.emit(addi(A6, ZERO, RACE_VICTIM_OWN));
        p.emit(nop());
      end
    end
  endfunction

  // Word buffer. A line is first fetched at its word A (word 2), whose fill is uncorrectable
  // because of word 1. The fetch of the word after A, which misses the same line, fails too
  // and leaves word 3 faulted in the word buffer. Then the code falls through into word 0,
  // whose refill fails again, with a word store to word 3 as late in that refill as the
  // fetch allows. The fetch of word 0 must fault.
  function automatic bit [31:0] race_buffer_line(int variant);
    return RACE_BUFFER_CODE + 512 * variant + 32'h180;
  endfunction

  function automatic void build_race_buffer(program_builder p);
    prologue(p);
    for (int v = 0; v < RACE_SHAPES; v++) p.call($sformatf("race_buffer_%0d", v));
    epilogue(p);
    for (int v = 0; v < RACE_SHAPES; v++) begin
      string name;
      bit [31:0] line;
      name = $sformatf("race_buffer_%0d", v);
      line = race_buffer_line(v);
      race_chain(p, v, addi(A6, ZERO, RACE_VICTIM_STORED));
      evict_stubs(p, line, name);

      p.org(line - 32'h180);
      p.label(name);
      p.emit(addi(S4, RA, 0));
      p.li(S3, race_data(v) + 32);
      p.emit(addi(S5, ZERO, 2));
      p.label({name, "_loop"});
      p.li(A2, race_data(v));
      race_arm(p, {name, "_back"});
      p.jump(ZERO, {name, "_tail"});

      p.label({name, "_back"});
      race_result(p);
      p.emit(addi(S5, S5, -1));
      p.branch(beq(S5, ZERO, 0), {name, "_done"});
      evict_line(p, line, {name, "_evict"});
      checkpoint(p, v + 1);
      p.li(S3, line + 8);
      race_arm(p, {name, "_first"});
      p.emit(jalr(RA, S3, 0));
      p.label({name, "_first"});
      race_result(p);
      p.li(S3, line);
      p.jump(ZERO, {name, "_loop"});
      p.label({name, "_done"});
      p.emit(jalr(ZERO, S4, 0));

      // the tail, then words 0 to 3 of the line: word 0, the return that is made
      // uncorrectable at the checkpoint, A, and the word after A
      race_tail(p, race_shape(v), line, sw(A3, S3, 12), {name, "_tail"});
      p.emit(addi(A6, ZERO, RACE_VICTIM_OLD));
      p.emit(jalr(ZERO, S10, 0));
      p.emit(addi(A6, ZERO, RACE_VICTIM_OWN));
      p.emit(jalr(ZERO, S10, 0));
      p.corrupt_at_checkpoint(v + 1, line + 4, rmw_double_error());
      p.evicted_at_checkpoint(v + 1, line);
    end
  endfunction

  // rmw_refill with the refill first: the byte store of l1i_rmw_poison sits in the tail
  // that falls through into the poisoned word, which is word 0 of its L1I line, so the
  // fetch misses before the store reaches the ordering unit. A jump ten instructions later
  // must fault again.
  function automatic bit [31:0] rmw_first_word(int variant);
    return RMW_FIRST_CODE + 512 * variant + 32'h180;
  endfunction

  function automatic void build_rmw_first(program_builder p);
    prologue(p);
    for (int v = 0; v < RMW_FIRST_VARIANTS; v++) p.call($sformatf("rmw_first_%0d", v));
    epilogue(p);
    for (int v = 0; v < RMW_FIRST_VARIANTS; v++) begin
      string name;
      bit [31:0] word;
      name = $sformatf("rmw_first_%0d", v);
      word = rmw_first_word(v);
      race_chain(p, v, RMW_BYTE);
      evict_stubs(p, word, name);

      p.org(word - 32'h180);
      p.label(name);
      p.emit(addi(S4, RA, 0));
      p.li(S3, race_data(v) + 32);
      p.emit(addi(S5, ZERO, 2));
      p.label({name, "_loop"});
      p.li(A2, race_data(v));
      race_arm(p, {name, "_back"});
      p.jump(ZERO, {name, "_tail"});

      p.label({name, "_back"});
      race_result(p);
      p.emit(addi(S5, S5, -1));
      p.branch(beq(S5, ZERO, 0), {name, "_done"});
      evict_line(p, word, {name, "_evict"});
      checkpoint(p, v + 1);
      p.li(S3, word);
      p.jump(ZERO, {name, "_loop"});
      p.label({name, "_done"});
      filler(p, 10);
      race_arm(p, {name, "_again"});
      p.emit(jalr(RA, S3, 0));
      p.label({name, "_again"});
      race_result(p);
      p.emit(jalr(ZERO, S4, 0));

      race_tail(p, race_shape(v), word, sb(A3, S3, 3), {name, "_tail"});
      p.emit(addi(A6, ZERO, RMW_OLD_VALUE));
      p.emit(jalr(ZERO, S10, 0));
      p.emit(nop());
      p.emit(nop());
      p.corrupt_at_checkpoint(v + 1, word, rmw_double_error());
      p.evicted_at_checkpoint(v + 1, word);
    end
  endfunction

  // An access held in M2 while W waits, with another access in M1. Each round of the
  // store stage uses lines that no cache holds yet, and one warm-up round runs first so
  // that the routine's code is in the L1I.
  localparam int HELD_ROUNDS = 3;
  localparam int HELD_LOOP_TURNS = 16;
  localparam bit [31:0] HELD_LOAD_DATA = 32'h0002_1000;
  localparam bit [31:0] HELD_STORE_DATA = 32'h0006_1000;
  localparam bit [31:0] HELD_SET_DATA = 32'h0012_1000;
  localparam bit [31:0] HELD_STORE_WORD = 32'hABC0_000E;
  localparam bit [31:0] HELD_HALF = 32'h0000_5A5A;
  localparam bit [31:0] HELD_BYTE = 32'h0000_00C3;

  function automatic bit [31:0] held_load_line(int round);
    return HELD_LOAD_DATA + 32'h1_0000 * round;
  endfunction

  function automatic bit [31:0] held_store_line(int round);
    return HELD_STORE_DATA + 32'h1_0000 * round;
  endfunction

  function automatic void build_held_access(program_builder p);
    prologue(p);
    for (int round = 0; round <= HELD_ROUNDS; round++) begin
      fill_words(p, held_load_line(round) + 32'h380, 8, 1900 + 16 * round);
      fill_words(p, held_load_line(round) + 32'h750, 8, 1904 + 16 * round);
    end
    for (int line = 0; line < 3; line++) fill_words(p, HELD_SET_DATA + 4096 * line + 16, 4, 1980 + 4 * line);

    // a store behind a load miss, then a byte store behind a load hit
    for (int round = 0; round <= HELD_ROUNDS; round++) begin
      p.li(S2, held_load_line(round));
      p.li(S3, held_store_line(round));
      p.li(S0, pattern(1950 + round));
      p.li(S1, HELD_STORE_WORD + round);
      p.emit(lw(T2, S2, 32'h750));
      p.emit(lw(T2, S2, 32'h760));
      p.call("held_store");
      record(p, A0);
      record(p, A1);
      p.emit(addi(S3, S3, 32'h100));
      p.li(S1, HELD_BYTE + round);
      p.call("held_merge");
      record(p, A2);
      record(p, A3);
    end

    // lw held behind sh with lbu behind it, on three lines of one L1D set
    p.li(S4, HELD_SET_DATA);
    p.li(S5, HELD_SET_DATA + 4096);
    p.li(S6, HELD_SET_DATA + 8192);
    p.li(T1, HELD_HALF);
    p.emit(lw(T2, S4, 16));
    p.emit(lw(T2, S5, 16));
    p.emit(lw(T2, S6, 16));
    p.emit(addi(S7, ZERO, HELD_LOOP_TURNS));
    p.emit(addi(A4, ZERO, 0));
    p.emit(addi(A5, ZERO, 0));
    p.align(16);
    p.label("held_loop");
    p.emit(sh(T1, S5, 32'h1A));
    p.emit(lw(A0, S6, 32'h18));
    p.emit(lbu(A1, S4, 32'h15));
    p.emit(add(A4, A4, A0));
    p.emit(add(A5, A5, A1));
    p.emit(addi(S7, S7, -1));
    p.branch(bne(S7, ZERO, 0), "held_loop");
    record(p, A0);
    record(p, A1);
    record(p, A4);
    record(p, A5);
    epilogue(p);

    // W holds on the third store (both store port entries taken) with the access of
    // s2 in M2 and the store or load behind it in M1
    p.align(16);
    p.label("held_store");
    p.emit(lw(A0, S2, 32'h380));
    p.emit(sw(S0, S3, 0));
    p.emit(sw(S0, S3, 4));
    p.emit(sw(S0, S3, 8));
    p.emit(sw(S1, S2, 32'h384));
    p.emit(sw(S0, S3, 32'h7FC));
    p.emit(sw(S0, S3, 32'h7F8));
    p.emit(lw(A1, S2, 32'h384));
    p.ret();

    p.align(16);
    p.label("held_merge");
    p.emit(lw(A2, S2, 32'h390));
    p.emit(sw(S0, S3, 0));
    p.emit(sw(S0, S3, 16));
    p.emit(sw(S0, S3, 32));
    p.emit(sb(S1, S2, 32'h75D));
    p.emit(lw(T2, S2, 32'h768));
    p.emit(sw(S0, S3, 32'h7FC));
    p.emit(lw(A3, S2, 32'h75C));
    p.ret();
  endfunction

  // A call into a line that no cache holds, whose fill meets a transient double error in
  // word 2 on the bus. The handler resumes the fetch fault at s10, which is the call's own
  // target, so the retried fetch must refill the line and run.
  localparam bit [31:0] RETRY_CODE = 32'h0000_D000;
  localparam int RETRY_VALUE = 41;

  function automatic void build_fetch_retry(program_builder p);
    prologue(p);
    p.li(T0, RETRY_CODE);
    p.emit(addi(S10, T0, 0));
    p.emit(addi(A6, ZERO, RMW_SENTINEL));
    p.emit(jalr(RA, T0, 0));
    p.load_address(S10, "finish");
    record(p, A6);
    epilogue(p);

    p.org(RETRY_CODE);
    p.emit(addi(A6, ZERO, RETRY_VALUE - 3));
    p.emit(addi(A6, A6, 1));
    p.emit(addi(A6, A6, 1));
    p.emit(addi(A6, A6, 1));
    p.ret();
    p.upset_once(RETRY_CODE + 8, double_error(3, 17));
  endfunction

  // L2_STICKY on a word load from a line that no cache holds. Pass 0 rehearses without
  // injection so that pass 1 fetches nothing new; each pass has its own data line.
  localparam bit [31:0] STICKY_DATA = 32'h0004_0000;

  function automatic bit [31:0] sticky_line(int pass);
    return STICKY_DATA + 32'h400 * pass;
  endfunction

  function automatic void build_l2_sticky_refill(program_builder p);
    prologue(p);
    for (int pass = 0; pass < 2; pass++) fill_words(p, sticky_line(pass), 8, 2000 + 8 * pass);
    p.emit(addi(S9, ZERO, 0));
    p.label("sticky_pass");
    p.li(S8, STICKY_DATA);
    p.emit(slli(T0, S9, 10));
    p.emit(add(S8, S8, T0));
    p.emit(slli(S7, S9, 4));
    p.emit(addi(T6, S7, 1));
    p.call("checkpoint");
    p.emit(lw(A0, S8, 8));
    p.emit(addi(T6, S7, 2));
    p.call("checkpoint");
    p.emit(lw(A1, S8, 12));
    p.emit(lw(A2, S8, 20));
    p.emit(addi(T6, S7, 3));
    p.call("checkpoint");
    record(p, A0);
    record(p, A1);
    record(p, A2);
    p.emit(addi(S9, S9, 1));
    p.emit(addi(T0, ZERO, 2));
    p.branch(bne(S9, T0, 0), "sticky_pass");
    epilogue(p);
  endfunction

  // L1D_NEXT and L1I_NEXT armed over a fill that meets an uncorrectable word and installs
  // nothing, then a clean fill that must take the injection. Pass 0 rehearses without
  // injection on lines of its own.
  localparam bit [31:0] KEPT_DATA = 32'h0005_0000;
  localparam bit [31:0] KEPT_CODE = 32'h0000_E000;

  function automatic bit [31:0] kept_bad_data(int pass);
    return KEPT_DATA + 32'h400 * pass;
  endfunction

  function automatic bit [31:0] kept_good_data(int pass);
    return KEPT_DATA + 32'h400 * pass + 32'h100;
  endfunction

  function automatic bit [31:0] kept_bad_code(int pass);
    return KEPT_CODE + 32'h400 * pass;
  endfunction

  function automatic bit [31:0] kept_good_code(int pass);
    return KEPT_CODE + 32'h400 * pass + 32'h100;
  endfunction

  function automatic void build_inject_kept(program_builder p);
    prologue(p);
    p.emit(addi(S9, ZERO, 0));
    p.label("kept_pass");
    p.emit(slli(S8, S9, 10));
    p.li(T0, KEPT_DATA);
    p.emit(add(S2, S8, T0));
    p.li(T0, KEPT_CODE);
    p.emit(add(S3, S8, T0));
    p.emit(slli(S7, S9, 4));

    // L1D_NEXT over a load that faults, then a load that installs
    p.emit(addi(T6, S7, 1));
    p.call("checkpoint");
    p.emit(addi(A0, ZERO, 77));
    p.emit(lw(A0, S2, 12));
    p.emit(addi(T6, S7, 2));
    p.call("checkpoint");
    p.emit(lw(A1, S2, 32'h100));
    p.emit(addi(T6, S7, 3));
    p.call("checkpoint");

    // L1I_NEXT over a fetch that faults, then a call that installs
    p.load_address(S10, "kept_fetch_resume");
    p.emit(addi(A6, ZERO, RMW_SENTINEL));
    p.emit(jalr(RA, S3, 0));
    p.label("kept_fetch_resume");
    p.load_address(S10, "finish");
    p.emit(addi(T6, S7, 4));
    p.call("checkpoint");
    p.emit(jalr(RA, S3, 32'h100));
    p.emit(addi(T6, S7, 5));
    p.call("checkpoint");
    record(p, A0);
    record(p, A1);
    record(p, A6);
    record(p, A7);
    p.emit(addi(S9, S9, 1));
    p.emit(addi(T0, ZERO, 2));
    p.branch(bne(S9, T0, 0), "kept_pass");
    epilogue(p);

    for (int pass = 0; pass < 2; pass++) begin
      fill_words(p, kept_bad_data(pass), 8, 2100 + 16 * pass);
      fill_words(p, kept_good_data(pass), 8, 2108 + 16 * pass);
      p.corrupt(kept_bad_data(pass) + 12, double_error(4, 22));
      p.org(kept_bad_code(pass));
      for (int i = 0; i < 3; i++) p.emit(addi(A6, A6, 1));
      p.emit(addi(A6, A6, 2));
      p.ret();
      p.corrupt(kept_bad_code(pass) + 12, double_error(4, 22));
      p.org(kept_good_code(pass));
      p.emit(addi(A7, ZERO, 60 + pass));
      p.ret();
    end
  endfunction

  // Store stream through the L2: one load a line brings an 8 KB array into the L2, then
  // 64 turns of 32 word stores with an L1D load hit before every fourth store.
  localparam bit [31:0] STREAM_ARRAY = 32'h0003_8000;
  localparam bit [31:0] STREAM_TABLE = 32'h0001_0000;
  localparam int STREAM_TURNS = 64;
  localparam int STREAM_TURN_STORES = 32;
  localparam int STREAM_ARRAY_BYTES = 8192;

  // store_stream_shifted: the loop of store_stream with its label three nops past the
  // 16-byte boundary, 12 bytes into a code line instead of at its start, so that each
  // 16-byte line boundary of the code falls three instructions earlier within the turn, and
  // its table at 0x30000, in the L1D and L2 sets of the array's first line.
  // store_stream_shifted_11 puts the label 11 nops past the boundary, the other placement
  // where the line after the loop misses as its last branch redirects.
  localparam int STREAM_SHIFT_WORDS = 3;
  localparam int STREAM_FAR_SHIFT_WORDS = 11;
  localparam bit [31:0] STREAM_NEAR_TABLE = 32'h0003_0000;

  // store_stream_fetched and store_stream_fetched_loads store to a 1 KB region whose 64
  // lines of 16 bytes each hold a ret in their first word, so that calling each line once
  // leaves every line of the region in the L1I and the L2 before the stores. The program's
  // own code must fit in 1 KB, one L1I way, so that no fetch after the calls can push a
  // line of the region out of its two-way set.
  localparam bit [31:0] STREAM_CODE = 32'h0003_C000;
  localparam int STREAM_CODE_BYTES = 1024;

  // store_stream_fetched_lines stores to the same region from a loop of 14 lines at 0x1074
  // that the L1I keeps in way 1 of the sets whose way 0 holds lines of the region, with a
  // load of the table at 0x30000 before every fourth store and the loaded words summed. The
  // four known lines cannot hold the loop's ways, so the first fetches of each of its lines
  // read both ways. A refill takes way 0 while it is invalid, so the code that runs before
  // the calls, main at 0x1200 included, stays out of the loop's sets (7 to 20), and the loop
  // is first fetched after the calls. Lines of the region take way 1 in the sets of the code
  // before the calls (0 to 2 and 32 to 37).
  localparam bit [31:0] STREAM_LINES_MAIN = 32'h0000_1200;
  localparam bit [31:0] STREAM_LINES_TURN = 32'h0000_1074;

  // A loop named name that runs access once every step bytes from base to base + bytes,
  // with the address in the register pointer and the end in the register limit.
  function automatic void walk_region(program_builder p, int pointer, int limit, bit [31:0] base, int bytes, int step,
                                      bit [31:0] access, string name);
    p.li(pointer, base);
    p.li(limit, base + bytes);
    p.align(16);
    p.label(name);
    p.emit(access);
    p.emit(addi(pointer, pointer, step));
    p.branch(bne(pointer, limit, 0), name);
  endfunction

  function automatic void place_stream_code(program_builder p);
    for (int line = 0; line < STREAM_CODE_BYTES / 16; line++) begin
      p.org(STREAM_CODE + 16 * line);
      p.ret();
    end
  endfunction

  // one turn of word stores of a0 to a3 from the register address
  function automatic void stream_stores(program_builder p, int address, bit table_loads);
    for (int i = 0; i < STREAM_TURN_STORES; i++) begin
      if (table_loads && i % 4 == 0) p.emit(lw(T0 + i / 4 % 3, S2, 4 * (i / 4)));
      p.emit(sw(A0 + i % 4, address, 4 * i));
    end
  endfunction

  // The loop of the stream: STREAM_TURNS turns of STREAM_TURN_STORES word stores from
  // base, with a load of the table at s2 before every fourth store when table_loads is set.
  // The loop label lies shift_words words past a 16-byte boundary. When wrap_bytes is not
  // 0, s0 goes back to base after each wrap_bytes of stores; base must then be aligned to
  // twice wrap_bytes, a power of two of at most 1 KB.
  function automatic void stream_loop(program_builder p, bit [31:0] base, bit table_loads, int shift_words, int wrap_bytes);
    for (int r = 0; r < 4; r++) p.li(A0 + r, pattern(2210 + r));
    p.li(S0, base);
    p.emit(addi(S7, ZERO, STREAM_TURNS));
    p.emit(addi(A5, ZERO, 0));
    p.align(16);
    for (int i = 0; i < shift_words; i++) p.emit(nop());
    p.label("stream_turn");
    stream_stores(p, S0, table_loads);
    p.emit(addi(S0, S0, 4 * STREAM_TURN_STORES));
    if (wrap_bytes != 0) p.emit(andi(S0, S0, ~wrap_bytes));
    p.emit(addi(S7, S7, -1));
    p.branch(bne(S7, ZERO, 0), "stream_turn");
  endfunction

  // the table in the L1D, with its first word loaded into t0
  function automatic void stream_table(program_builder p, bit [31:0] table_base);
    p.li(S2, table_base);
    p.emit(lw(T0, S2, 0));
  endfunction

  // the sum of the last loads into t0 to t2, recorded
  function automatic void record_stream_loads(program_builder p);
    p.emit(add(A5, T0, T1));
    p.emit(add(A5, A5, T2));
    record(p, A5);
  endfunction

  function automatic void build_store_stream(program_builder p, bit [31:0] table_base, int shift_words);
    prologue(p);
    fill_words(p, table_base, 8, 2200);
    walk_region(p, S0, S1, STREAM_ARRAY, STREAM_ARRAY_BYTES, 32, lw(T0, S0, 0), "stream_preload");
    stream_table(p, table_base);
    stream_loop(p, STREAM_ARRAY, 1, shift_words, 0);
    record_stream_loads(p);
    epilogue(p);
  endfunction

  // three stored words loaded back through the L2, their sum recorded
  function automatic void load_stream_back(program_builder p);
    p.li(S3, STREAM_CODE);
    p.emit(lw(T0, S3, 0));
    p.emit(lw(T1, S3, STREAM_CODE_BYTES / 2 + 4));
    p.emit(lw(T2, S3, STREAM_CODE_BYTES - 8));
    record_stream_loads(p);
  endfunction

  // The stream of store_stream over the region of one-instruction code lines, which it
  // writes over eight times. With table_loads, a load of the L1D-resident table comes
  // before every fourth store, and the sum of the last table loads is recorded after the
  // stream. Then three stored words are loaded back through the L2 and their sum recorded.
  function automatic void build_store_stream_fetched(program_builder p, bit table_loads);
    prologue(p);
    if (table_loads) begin
      fill_words(p, STREAM_TABLE, 8, 2200);
      stream_table(p, STREAM_TABLE);
    end
    walk_region(p, S3, S4, STREAM_CODE, STREAM_CODE_BYTES, 16, jalr(RA, S3, 0), "stream_call");
    stream_loop(p, STREAM_CODE, table_loads, 0, STREAM_CODE_BYTES);
    if (table_loads) record_stream_loads(p);
    load_stream_back(p);
    epilogue(p);
    if (p.location > STREAM_CODE_BYTES) $fatal(1, "store stream code ends at 0x%08x, past one L1I way", p.location);
    place_stream_code(p);
  endfunction

  function automatic void build_store_stream_fetched_lines(program_builder p);
    prologue(p, STREAM_LINES_MAIN);
    for (int r = 0; r < 4; r++) p.li(A0 + r, pattern(2210 + r));
    p.li(S3, STREAM_CODE);
    p.li(S5, STREAM_CODE + STREAM_CODE_BYTES);
    p.li(S8, STREAM_CODE);
    p.emit(addi(S4, ZERO, STREAM_TURNS));
    p.emit(addi(S9, ZERO, 0));
    walk_region(p, S6, S7, STREAM_CODE, STREAM_CODE_BYTES, 16, jalr(RA, S6, 0), "stream_call");
    p.jump(ZERO, "stream_table_start");

    // The table loads run after the calls, from sets whose way 1 is still free, and fall
    // into the loop.
    fill_words(p, STREAM_NEAR_TABLE, 8, 2200);
    p.org(STREAM_LINES_TURN - 36);
    p.label("stream_table_start");
    walk_region(p, S0, S1, STREAM_NEAR_TABLE, 32, 4, lw(T0, S0, 0), "stream_table_load");
    p.li(S2, STREAM_NEAR_TABLE);
    if (p.location != STREAM_LINES_TURN)
      $fatal(1, "store_stream_fetched_lines loop starts at 0x%08x, not 0x%08x", p.location, STREAM_LINES_TURN);

    // the loop, back to the region's start every eight turns, with the table words summed
    p.label("stream_turn");
    for (int i = 0; i < STREAM_TURN_STORES; i++) begin
      if (i % 4 == 0) begin
        p.emit(add(S9, S9, T0 + (i / 4 + 2) % 3));
        p.emit(lw(T0 + i / 4 % 3, S2, 4 * (i / 4)));
      end
      p.emit(sw(A0 + i % 4, S3, 4 * i));
    end
    p.emit(addi(S3, S3, 4 * STREAM_TURN_STORES));
    p.branch(bne(S3, S5, 0), "stream_count");
    p.emit(addi(S3, S8, 0));
    p.label("stream_count");
    p.emit(addi(S4, S4, -1));
    p.branch(bne(S4, ZERO, 0), "stream_turn");
    record_stream_loads(p);
    record(p, S9);
    load_stream_back(p);
    epilogue(p);
    place_stream_code(p);
  endfunction

  // store_stream_cold_exit: the stream of store_stream over the 8 KB array, from the loop
  // of 43 instructions at 0x1074 that follows the table loads directly, with main at 0x1200
  // as in store_stream_fetched_lines. The loop branch lies at 0x111C, and the line at 0x1120
  // holds code that runs only after the loop. At the end of every turn the fetch past the
  // branch misses in that line while a store of the turn is snooped; the branch's flush must
  // drop the refill request, or the fetch of the loop start waits behind the buffered
  // stores. +stream_turn=ADDRESS moves the loop.
  localparam int STREAM_COLD_DELAY = 0;
  bit [31:0] cold_exit_after;

  function automatic void build_store_stream_cold_exit(program_builder p);
    bit [31:0] turn_address;
    int delay;
    if (!$value$plusargs("stream_turn=%h", turn_address)) turn_address = STREAM_LINES_TURN;
    if (!$value$plusargs("stream_delay=%d", delay)) delay = STREAM_COLD_DELAY;
    prologue(p, STREAM_LINES_MAIN);
    fill_words(p, STREAM_NEAR_TABLE, 8, 2200);
    for (int r = 0; r < 4; r++) p.li(A0 + r, pattern(2210 + r));
    p.li(S3, STREAM_ARRAY);
    p.emit(addi(S4, ZERO, STREAM_TURNS));
    walk_region(p, S0, S1, STREAM_ARRAY, STREAM_ARRAY_BYTES, 32, lw(T0, S0, 0), "stream_preload");
    if (delay > 0) begin
      p.li(S5, delay);
      p.label("stream_delay");
      p.emit(addi(S5, S5, -1));
      p.branch(bne(S5, ZERO, 0), "stream_delay");
    end
    p.jump(ZERO, "stream_table_start");

    p.org((turn_address - 36) & ~32'hF);
    p.label("stream_table_start");
    walk_region(p, S0, S1, STREAM_NEAR_TABLE, 32, 4, lw(T0, S0, 0), "stream_table_load");
    p.li(S2, STREAM_NEAR_TABLE);
    while (p.location < turn_address) p.emit(nop());
    if (p.location != turn_address)
      $fatal(1, "store_stream_cold_exit loop starts at 0x%08x, not 0x%08x", p.location, turn_address);

    p.label("stream_turn");
    stream_stores(p, S3, 1);
    p.emit(addi(S3, S3, 4 * STREAM_TURN_STORES));
    p.emit(addi(S4, S4, -1));
    p.branch(bne(S4, ZERO, 0), "stream_turn");
    cold_exit_after = p.location;
    record_stream_loads(p);
    epilogue(p);
  endfunction

  // A word store over a function that the L1I holds and no other cache does. The store
  // must update the L1I copy, so the call after it runs the stored instruction from the L1I
  // with no read of the function's L2 line. The line after the function is called as well,
  // so that a fetch past the return finds it in the L1I and reads nothing either. The
  // program's own code must stay below 0x3C0, clear of the L1I rows of both lines.
  localparam bit [31:0] UPDATE_CODE = 32'h0002_03C0;
  localparam int UPDATE_EVICT_LINES = 12;
  localparam int UPDATE_DELAY_TURNS = 100;

  function automatic void build_l1i_store_update(program_builder p);
    for (int k = 1; k <= UPDATE_EVICT_LINES; k++) fill_words(p, UPDATE_CODE + 4096 * k, 8, 2300 + 8 * k);
    prologue(p);
    p.emit(addi(A0, ZERO, 0));
    p.li(S3, UPDATE_CODE);
    p.emit(jalr(RA, S3, 0));
    p.emit(jalr(RA, S3, 16));
    record(p, A0);

    // push the line out of its L2 set, then run the function from the L1I
    p.li(S6, UPDATE_CODE + 4096);
    p.li(S4, 4096);
    p.emit(addi(S7, ZERO, UPDATE_EVICT_LINES));
    p.align(16);
    p.label("update_evict");
    p.emit(lw(T2, S6, 0));
    p.emit(add(S6, S6, S4));
    p.emit(addi(S7, S7, -1));
    p.branch(bne(S7, ZERO, 0), "update_evict");
    p.emit(jalr(RA, S3, 0));
    record(p, A0);

    // new instruction over the cached one
    p.li(T1, addi(A0, A0, 2));
    p.emit(sw(T1, S3, 0));
    p.emit(addi(S7, ZERO, UPDATE_DELAY_TURNS));
    p.align(16);
    p.label("update_delay");
    p.emit(addi(S7, S7, -1));
    p.branch(bne(S7, ZERO, 0), "update_delay");
    p.emit(jalr(RA, S3, 0));
    record(p, A0);
    epilogue(p);
    if (p.location > 32'h3C0) $fatal(1, "l1i_store_update code ends at 0x%08x, in the L1I rows of its function", p.location);

    p.org(UPDATE_CODE);
    p.emit(addi(A0, A0, 1));
    p.ret();
    p.org(UPDATE_CODE + 16);
    p.ret();
  endfunction

  // l1i_dropped_refill: X and Y share L1I set 16, X in way 0 and Y in way 1. Each turn of
  // the loop stores an instruction into word t of X and of Y, then waits on a load that
  // misses every cache, while the fetch past the loop branch misses on the line after the
  // loop, also in set 16, whose refill would evict Y. The branch's flush drops that refill
  // request before the ordering unit takes it, so Y's copy must take the stores. After the
  // loop and a FENCE.I each function is called with a0 = 0 and a0 is recorded.
  // Each turn starts with DROPPED_STORES word stores of zero to as many lines at
  // DROPPED_SCRATCH that no cache holds, which delay the snoops of X's and Y's stores until
  // the refill request for the line after the loop stands; the loop body of the turn proper
  // then starts at 0x808DC and its branch lies at 0x808FC. Variant 0 has X at 0xC0100 and Y at
  // 0xC0500. Variant v lies v * DROPPED_STRIDE higher, in the same L1I set, and stores Y's word
  // later in the turn: after one or two more instructions (1, 2), or after the load (3).
  // +dropped_stores=K sets the number of leading stores, and +dropped_delay=N runs a delay
  // loop of N turns before each loop.
  localparam bit [31:0] DROPPED_X = 32'h000C_0100;
  localparam bit [31:0] DROPPED_Y = 32'h000C_0500;
  localparam bit [31:0] DROPPED_MAIN = 32'h0008_0800;
  localparam bit [31:0] DROPPED_TURN = 32'h0008_08DC;
  localparam bit [31:0] DROPPED_FLAGS = 32'h000F_0000;
  localparam bit [31:0] DROPPED_STRIDE = 32'h0000_1000;
  localparam int DROPPED_VARIANTS = 4;
  localparam int DROPPED_DELAY = 0;
  localparam int DROPPED_STORES = 4;
  localparam bit [31:0] DROPPED_SCRATCH = 32'h000E_0000;
  localparam int DROPPED_TURNS = 3;
  localparam int DROPPED_X_STORED = 100;
  localparam int DROPPED_Y_STORED = 200;

  function automatic void build_l1i_dropped_refill(program_builder p);
    int delay;
    int extra;
    bit [31:0] start;
    if (!$value$plusargs("dropped_delay=%d", delay)) delay = DROPPED_DELAY;
    if (!$value$plusargs("dropped_stores=%d", extra)) extra = DROPPED_STORES;
    start = DROPPED_TURN - 4 * extra;
    for (int v = 0; v < DROPPED_VARIANTS; v++)
      for (int t = 0; t < DROPPED_TURNS; t++) p.data(DROPPED_FLAGS + DROPPED_STRIDE * v + 64 * t, DROPPED_TURNS - 1 - t);
    prologue(p, DROPPED_MAIN);
    p.emit(addi(S5, ZERO, 0));
    p.label("dropped_variant");
    p.li(S2, DROPPED_X);
    p.emit(add(S2, S2, S5));
    p.li(S4, DROPPED_Y);
    p.emit(add(S4, S4, S5));
    p.emit(jalr(RA, S2, 0));
    p.emit(jalr(RA, S2, 0));
    p.emit(jalr(RA, S4, 0));
    p.emit(jalr(RA, S4, 0));
    if (delay > 0) begin
      p.li(S6, delay);
      p.label("dropped_delay");
      p.emit(addi(S6, S6, -1));
      p.branch(bne(S6, ZERO, 0), "dropped_delay");
    end
    p.li(S6, start - 32);
    p.emit(add(S6, S6, S5));
    p.li(S7, DROPPED_SCRATCH);
    p.emit(add(S7, S7, S5));
    p.emit(jalr(ZERO, S6, 0));

    // after the loop: FENCE.I, then each function called with a0 = 0 and a0 recorded
    p.label("dropped_check");
    p.emit(fence_i());
    for (int f = 0; f < 2; f++) begin
      p.emit(addi(A0, ZERO, 0));
      p.li(S2, f == 0 ? DROPPED_X : DROPPED_Y);
      p.emit(add(S2, S2, S5));
      p.emit(jalr(RA, S2, 0));
      p.emit(sw(A0, TP, 0));
      p.emit(addi(TP, TP, 4));
    end
    p.li(T1, DROPPED_STRIDE);
    p.emit(add(S5, S5, T1));
    p.li(T1, DROPPED_STRIDE * DROPPED_VARIANTS);
    p.branch(bne(S5, T1, 0), "dropped_variant");
    epilogue(p);
    if (p.location > start - 32)
      $fatal(1, "l1i_dropped_refill: main ends at 0x%08x, past the first loop's setup", p.location);

    for (int v = 0; v < DROPPED_VARIANTS; v++) begin
      bit [31:0] turn;
      string label;
      turn = start + DROPPED_STRIDE * v;
      label = $sformatf("dropped_turn_%0d", v);
      // the stored words, their immediate step and the flag pointer
      p.org(turn - 32);
      p.li(A2, addi(A0, A0, DROPPED_X_STORED));
      p.li(A3, addi(A0, A0, DROPPED_Y_STORED));
      p.li(T3, 32'h0010_0000);
      p.li(S10, DROPPED_FLAGS + DROPPED_STRIDE * v);
      while (p.location < turn) p.emit(nop());
      if (p.location != turn)
        $fatal(1, "l1i_dropped_refill: loop %0d starts at 0x%08x, not 0x%08x", v, p.location, turn);

      p.label(label);
      for (int k = 0; k < extra; k++) p.emit(sw(ZERO, S7, 16 * k));
      p.emit(sw(A2, S2, 0));
      if (v == 0) p.emit(sw(A3, S4, 0));
      p.emit(add(A2, A2, T3));
      if (v == 1) p.emit(sw(A3, S4, 0));
      if (v < 2) p.emit(add(A3, A3, T3));
      p.emit(addi(S2, S2, 4));
      if (v == 2) begin
        p.emit(sw(A3, S4, 0));
        p.emit(add(A3, A3, T3));
      end
      if (v < 3) p.emit(addi(S4, S4, 4));
      p.emit(lw(T5, S10, 0));
      if (v == 3) begin
        p.emit(sw(A3, S4, 0));
        p.emit(add(A3, A3, T3));
        p.emit(addi(S4, S4, 4));
      end
      p.emit(addi(S10, S10, 64));
      p.branch(bne(T5, ZERO, 0), label);
      if (p.location != DROPPED_TURN + DROPPED_STRIDE * v + 36)
        $fatal(1, "l1i_dropped_refill: the line after loop %0d starts at 0x%08x, not 0x%08x", v, p.location,
               DROPPED_TURN + DROPPED_STRIDE * v + 36);
      p.jump(ZERO, "dropped_check");
    end

    for (int v = 0; v < DROPPED_VARIANTS; v++) begin
      p.org(DROPPED_X + DROPPED_STRIDE * v);
      p.emit(addi(A0, A0, 1));
      p.emit(addi(A0, A0, 2));
      p.emit(addi(A0, A0, 3));
      p.ret();
      p.org(DROPPED_Y + DROPPED_STRIDE * v);
      p.emit(addi(A0, A0, 10));
      p.emit(addi(A0, A0, 20));
      p.emit(addi(A0, A0, 30));
      p.ret();
    end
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
      "bist_cache_empty": build_bist_cache_empty(p);
      "l2_replacement": build_l2_replacement(p);
      "core_reset": build_core_reset(p);
      "bus_reset": build_bus_reset(p);
      "isa": build_isa(p);
      "rmw_poison", "rmw_core_reset": build_rmw_poison(p, rmw_double_error());
      "rmw_corrected": build_rmw_poison(p, rmw_single_error());
      "rmw_refill": build_rmw_refill(p);
      "rmw_buffer": build_rmw_buffer(p);
      "rmw_bus_reset": build_rmw_bus_reset(p);
      "rmw_refill_first": build_rmw_first(p);
      "l1i_race_victim": build_race_victim(p);
      "l1i_race_buffer": build_race_buffer(p);
      "held_access": build_held_access(p);
      "fetch_retry": build_fetch_retry(p);
      "l2_sticky_refill": build_l2_sticky_refill(p);
      "inject_kept": build_inject_kept(p);
      "l1i_store_update": build_l1i_store_update(p);
      "store_stream": build_store_stream(p, STREAM_TABLE, 0);
      "store_stream_shifted": build_store_stream(p, STREAM_NEAR_TABLE, STREAM_SHIFT_WORDS);
      "store_stream_shifted_11": build_store_stream(p, STREAM_NEAR_TABLE, STREAM_FAR_SHIFT_WORDS);
      "store_stream_fetched": build_store_stream_fetched(p, 0);
      "store_stream_fetched_loads": build_store_stream_fetched(p, 1);
      "store_stream_fetched_lines": build_store_stream_fetched_lines(p);
      "store_stream_cold_exit": build_store_stream_cold_exit(p);
      "l1i_dropped_refill": build_l1i_dropped_refill(p);
      default: $fatal(1, "unknown test %s", name);
    endcase
    p.finish();
  endfunction

endpackage
