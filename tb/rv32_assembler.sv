package rv32_assembler;

  // abi register names
  localparam int ZERO = 0;
  localparam int RA = 1;
  localparam int SP = 2;
  localparam int GP = 3;
  localparam int TP = 4;
  localparam int T0 = 5;
  localparam int T1 = 6;
  localparam int T2 = 7;
  localparam int S0 = 8;
  localparam int S1 = 9;
  localparam int A0 = 10;
  localparam int A1 = 11;
  localparam int A2 = 12;
  localparam int A3 = 13;
  localparam int A4 = 14;
  localparam int A5 = 15;
  localparam int A6 = 16;
  localparam int A7 = 17;
  localparam int S2 = 18;
  localparam int S3 = 19;
  localparam int S4 = 20;
  localparam int S5 = 21;
  localparam int S6 = 22;
  localparam int S7 = 23;
  localparam int S8 = 24;
  localparam int S9 = 25;
  localparam int S10 = 26;
  localparam int S11 = 27;
  localparam int T3 = 28;
  localparam int T4 = 29;
  localparam int T5 = 30;
  localparam int T6 = 31;

  // csr numbers
  localparam bit [11:0] CSR_MSTATUS = 12'h300;
  localparam bit [11:0] CSR_MISA = 12'h301;
  localparam bit [11:0] CSR_MIE = 12'h304;
  localparam bit [11:0] CSR_MTVEC = 12'h305;
  localparam bit [11:0] CSR_MSCRATCH = 12'h340;
  localparam bit [11:0] CSR_MEPC = 12'h341;
  localparam bit [11:0] CSR_MCAUSE = 12'h342;
  localparam bit [11:0] CSR_MTVAL = 12'h343;
  localparam bit [11:0] CSR_MIP = 12'h344;
  localparam bit [11:0] CSR_MCYCLE = 12'hB00;
  localparam bit [11:0] CSR_MINSTRET = 12'hB02;
  localparam bit [11:0] CSR_MCYCLEH = 12'hB80;
  localparam bit [11:0] CSR_MINSTRETH = 12'hB82;
  localparam bit [11:0] CSR_CYCLE = 12'hC00;
  localparam bit [11:0] CSR_INSTRET = 12'hC02;
  localparam bit [11:0] CSR_MVENDORID = 12'hF11;
  localparam bit [11:0] CSR_MARCHID = 12'hF12;
  localparam bit [11:0] CSR_MIMPID = 12'hF13;
  localparam bit [11:0] CSR_MHARTID = 12'hF14;

  localparam bit [31:0] MSTATUS_MIE = 32'h0000_0008;
  localparam bit [31:0] MIE_MEIE = 32'h0000_0800;

  // formats
  function automatic bit [31:0] r_type(bit [6:0] funct7, int rs2, int rs1, bit [2:0] funct3, int rd, bit [6:0] opcode);
    return {funct7, 5'(rs2), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic bit [31:0] i_type(int immediate, int rs1, bit [2:0] funct3, int rd, bit [6:0] opcode);
    if (immediate < -2048 || immediate > 2047) $fatal(1, "immediate %0d out of range", immediate);
    return {12'(immediate), 5'(rs1), funct3, 5'(rd), opcode};
  endfunction

  function automatic bit [31:0] s_type(int immediate, int rs2, int rs1, bit [2:0] funct3, bit [6:0] opcode);
    bit [11:0] field;
    if (immediate < -2048 || immediate > 2047) $fatal(1, "store offset %0d out of range", immediate);
    field = 12'(immediate);
    return {field[11:5], 5'(rs2), 5'(rs1), funct3, field[4:0], opcode};
  endfunction

  function automatic bit [31:0] b_type(int offset, int rs2, int rs1, bit [2:0] funct3);
    bit [12:0] field;
    if (offset < -4096 || offset > 4094 || offset[0]) $fatal(1, "branch offset %0d out of range", offset);
    field = 13'(offset);
    return {field[12], field[10:5], 5'(rs2), 5'(rs1), funct3, field[4:1], field[11], 7'b1100011};
  endfunction

  function automatic bit [31:0] u_type(bit [19:0] upper, int rd, bit [6:0] opcode);
    return {upper, 5'(rd), opcode};
  endfunction

  function automatic bit [31:0] j_type(int offset, int rd);
    bit [20:0] field;
    if (offset < -(1 << 20) || offset >= (1 << 20) || offset[0]) $fatal(1, "jump offset %0d out of range", offset);
    field = 21'(offset);
    return {field[20], field[10:1], field[11], field[19:12], 5'(rd), 7'b1101111};
  endfunction

  // rv32i
  function automatic bit [31:0] lui(int rd, bit [19:0] upper); return u_type(upper, rd, 7'b0110111); endfunction
  function automatic bit [31:0] auipc(int rd, bit [19:0] upper); return u_type(upper, rd, 7'b0010111); endfunction
  function automatic bit [31:0] jal(int rd, int offset); return j_type(offset, rd); endfunction
  function automatic bit [31:0] jalr(int rd, int rs1, int offset); return i_type(offset, rs1, 3'b000, rd, 7'b1100111); endfunction

  function automatic bit [31:0] beq(int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 3'b000); endfunction
  function automatic bit [31:0] bne(int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 3'b001); endfunction
  function automatic bit [31:0] blt(int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 3'b100); endfunction
  function automatic bit [31:0] bge(int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 3'b101); endfunction
  function automatic bit [31:0] bltu(int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 3'b110); endfunction
  function automatic bit [31:0] bgeu(int rs1, int rs2, int offset); return b_type(offset, rs2, rs1, 3'b111); endfunction

  function automatic bit [31:0] lb(int rd, int rs1, int offset); return i_type(offset, rs1, 3'b000, rd, 7'b0000011); endfunction
  function automatic bit [31:0] lh(int rd, int rs1, int offset); return i_type(offset, rs1, 3'b001, rd, 7'b0000011); endfunction
  function automatic bit [31:0] lw(int rd, int rs1, int offset); return i_type(offset, rs1, 3'b010, rd, 7'b0000011); endfunction
  function automatic bit [31:0] lbu(int rd, int rs1, int offset); return i_type(offset, rs1, 3'b100, rd, 7'b0000011); endfunction
  function automatic bit [31:0] lhu(int rd, int rs1, int offset); return i_type(offset, rs1, 3'b101, rd, 7'b0000011); endfunction

  function automatic bit [31:0] sb(int rs2, int rs1, int offset); return s_type(offset, rs2, rs1, 3'b000, 7'b0100011); endfunction
  function automatic bit [31:0] sh(int rs2, int rs1, int offset); return s_type(offset, rs2, rs1, 3'b001, 7'b0100011); endfunction
  function automatic bit [31:0] sw(int rs2, int rs1, int offset); return s_type(offset, rs2, rs1, 3'b010, 7'b0100011); endfunction

  function automatic bit [31:0] addi(int rd, int rs1, int immediate); return i_type(immediate, rs1, 3'b000, rd, 7'b0010011); endfunction
  function automatic bit [31:0] slti(int rd, int rs1, int immediate); return i_type(immediate, rs1, 3'b010, rd, 7'b0010011); endfunction
  function automatic bit [31:0] sltiu(int rd, int rs1, int immediate); return i_type(immediate, rs1, 3'b011, rd, 7'b0010011); endfunction
  function automatic bit [31:0] xori(int rd, int rs1, int immediate); return i_type(immediate, rs1, 3'b100, rd, 7'b0010011); endfunction
  function automatic bit [31:0] ori(int rd, int rs1, int immediate); return i_type(immediate, rs1, 3'b110, rd, 7'b0010011); endfunction
  function automatic bit [31:0] andi(int rd, int rs1, int immediate); return i_type(immediate, rs1, 3'b111, rd, 7'b0010011); endfunction
  function automatic bit [31:0] slli(int rd, int rs1, int shift); return r_type(7'b0000000, shift, rs1, 3'b001, rd, 7'b0010011); endfunction
  function automatic bit [31:0] srli(int rd, int rs1, int shift); return r_type(7'b0000000, shift, rs1, 3'b101, rd, 7'b0010011); endfunction
  function automatic bit [31:0] srai(int rd, int rs1, int shift); return r_type(7'b0100000, shift, rs1, 3'b101, rd, 7'b0010011); endfunction

  function automatic bit [31:0] add(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b000, rd, 7'b0110011); endfunction
  function automatic bit [31:0] sub(int rd, int rs1, int rs2); return r_type(7'b0100000, rs2, rs1, 3'b000, rd, 7'b0110011); endfunction
  function automatic bit [31:0] sll(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b001, rd, 7'b0110011); endfunction
  function automatic bit [31:0] slt(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b010, rd, 7'b0110011); endfunction
  function automatic bit [31:0] sltu(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b011, rd, 7'b0110011); endfunction
  function automatic bit [31:0] xor_(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b100, rd, 7'b0110011); endfunction
  function automatic bit [31:0] srl(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b101, rd, 7'b0110011); endfunction
  function automatic bit [31:0] sra(int rd, int rs1, int rs2); return r_type(7'b0100000, rs2, rs1, 3'b101, rd, 7'b0110011); endfunction
  function automatic bit [31:0] or_(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b110, rd, 7'b0110011); endfunction
  function automatic bit [31:0] and_(int rd, int rs1, int rs2); return r_type(7'b0000000, rs2, rs1, 3'b111, rd, 7'b0110011); endfunction

  function automatic bit [31:0] fence(); return 32'h0ff0_000f; endfunction
  function automatic bit [31:0] fence_i(); return 32'h0000_100f; endfunction
  function automatic bit [31:0] ecall(); return 32'h0000_0073; endfunction
  function automatic bit [31:0] ebreak(); return 32'h0010_0073; endfunction
  function automatic bit [31:0] mret(); return 32'h3020_0073; endfunction
  function automatic bit [31:0] wfi(); return 32'h1050_0073; endfunction
  function automatic bit [31:0] nop(); return addi(ZERO, ZERO, 0); endfunction

  // zicsr
  function automatic bit [31:0] csr_type(bit [11:0] csr, int rs1, bit [2:0] funct3, int rd);
    return {csr, 5'(rs1), funct3, 5'(rd), 7'b1110011};
  endfunction
  function automatic bit [31:0] csrrw(int rd, bit [11:0] csr, int rs1); return csr_type(csr, rs1, 3'b001, rd); endfunction
  function automatic bit [31:0] csrrs(int rd, bit [11:0] csr, int rs1); return csr_type(csr, rs1, 3'b010, rd); endfunction
  function automatic bit [31:0] csrrc(int rd, bit [11:0] csr, int rs1); return csr_type(csr, rs1, 3'b011, rd); endfunction
  function automatic bit [31:0] csrrwi(int rd, bit [11:0] csr, int value); return csr_type(csr, value, 3'b101, rd); endfunction
  function automatic bit [31:0] csrrsi(int rd, bit [11:0] csr, int value); return csr_type(csr, value, 3'b110, rd); endfunction
  function automatic bit [31:0] csrrci(int rd, bit [11:0] csr, int value); return csr_type(csr, value, 3'b111, rd); endfunction
  function automatic bit [31:0] rdcycle(int rd); return csrrs(rd, CSR_CYCLE, ZERO); endfunction

  typedef enum int { FIX_BRANCH, FIX_JAL, FIX_UPPER, FIX_LOWER } fixup_kind_t;

  typedef struct {
    int unsigned address;
    fixup_kind_t kind;
    bit [31:0] template_word;
    string target;
  } fixup_t;

  // program image with labels; branches and address loads are patched by finish()
  class program_builder;
    bit [31:0] words[int unsigned];
    bit [38:0] flips[int unsigned];
    bit [38:0] checkpoint_flips[int][int unsigned];
    bit checkpoint_evictions[int][int unsigned];
    bit [38:0] upsets[int unsigned];
    int unsigned location;
    int unsigned labels[string];
    fixup_t fixups[$];

    function new();
      location = 0;
    endfunction

    function void org(int unsigned address);
      location = address;
    endfunction

    function void align(int unsigned bytes);
      while (location % bytes != 0) emit(nop());
    endfunction

    function void emit(bit [31:0] word);
      if (words.exists(location)) $fatal(1, "program overlap at 0x%08x", location);
      words[location] = word;
      location += 4;
    endfunction

    function void data(int unsigned address, bit [31:0] value);
      words[address] = value;
    endfunction

    // bits to invert in the stored 39-bit word, to make ECC errors
    function void corrupt(int unsigned address, bit [38:0] mask);
      if (flips.exists(address)) flips[address] ^= mask;
      else flips[address] = mask;
    endfunction

    // Bits that the bench inverts in memory while the program sleeps at checkpoint id,
    // so that a word can go bad after its line has been cached.
    function void corrupt_at_checkpoint(int id, int unsigned address, bit [38:0] mask);
      if (checkpoint_flips.exists(id) && checkpoint_flips[id].exists(address)) checkpoint_flips[id][address] ^= mask;
      else checkpoint_flips[id][address] = mask;
    endfunction

    // Bits inverted on the bus in the first read of the word only, while memory keeps the
    // good word, as a transient upset would.
    function void upset_once(int unsigned address, bit [38:0] mask);
      upsets[address] = mask;
    endfunction

    // L2 line that the program has pushed out of its set by the time it reaches checkpoint id
    function void evicted_at_checkpoint(int id, int unsigned address);
      checkpoint_evictions[id][address & ~32'h1F] = 1;
    endfunction

    function void label(string name);
      if (labels.exists(name)) $fatal(1, "label %s defined twice", name);
      labels[name] = location;
    endfunction

    function int unsigned address_of(string name);
      if (!labels.exists(name)) $fatal(1, "label %s undefined", name);
      return labels[name];
    endfunction

    function void add_fixup(fixup_kind_t kind, bit [31:0] template_word, string target);
      fixup_t entry;
      entry.address = location;
      entry.kind = kind;
      entry.template_word = template_word;
      entry.target = target;
      fixups.push_back(entry);
      emit(template_word);
    endfunction

    // branch to a label: kind is one of the branch encoders with offset 0
    function void branch(bit [31:0] template_word, string target);
      add_fixup(FIX_BRANCH, template_word, target);
    endfunction

    function void jump(int rd, string target);
      add_fixup(FIX_JAL, jal(rd, 0), target);
    endfunction

    function void call(string target);
      jump(RA, target);
    endfunction

    function void ret();
      emit(jalr(ZERO, RA, 0));
    endfunction

    function void load_address(int rd, string target);
      add_fixup(FIX_UPPER, lui(rd, 0), target);
      add_fixup(FIX_LOWER, addi(rd, rd, 0), target);
    endfunction

    // always two words, so that layouts do not depend on the value
    function void li(int rd, bit [31:0] value);
      bit [31:0] upper;
      upper = value + 32'h800;
      emit(lui(rd, upper[31:12]));
      emit(addi(rd, rd, int'($signed(value[11:0]))));
    endfunction

    function void finish();
      foreach (fixups[i]) begin
        int unsigned target;
        int offset;
        bit [31:0] word;
        bit [31:0] upper;
        target = address_of(fixups[i].target);
        offset = int'(target) - int'(fixups[i].address);
        word = fixups[i].template_word;
        case (fixups[i].kind)
          FIX_BRANCH: word = b_type(offset, int'(word[24:20]), int'(word[19:15]), word[14:12]);
          FIX_JAL: word = jal(int'(word[11:7]), offset);
          FIX_UPPER: begin
            upper = target + 32'h800;
            word = lui(int'(word[11:7]), upper[31:12]);
          end
          FIX_LOWER: word = addi(int'(word[11:7]), int'(word[19:15]), int'($signed(target[11:0])));
        endcase
        words[fixups[i].address] = word;
      end
    endfunction
  endclass

endpackage
