// Shared constants and functions of the top-level testbench
package rhe_tb_pkg;

  // register addresses
  localparam int TIMING0       = 'h00;
  localparam int TIMING1       = 'h01;
  localparam int TIMING2       = 'h02;
  localparam int REFRESH       = 'h03;
  localparam int OPEN_LIMIT    = 'h04;
  localparam int GEOMETRY      = 'h05;
  localparam int PATTERN       = 'h06;
  localparam int SEED          = 'h07;
  localparam int LIST          = 'h08;
  localparam int REMAP_XOR     = 'h09;
  localparam int SWIZZLE_LO    = 'h0A;
  localparam int SWIZZLE_HI    = 'h0B;
  localparam int RAW_CMD       = 'h0C;
  localparam int INIT          = 'h0D;
  localparam int OVERRIDE_LOG  = 'h10;
  localparam int OVERRIDE_PHY  = 'h20;
  localparam int STATUS        = 'h40;
  localparam int ERROR         = 'h41;
  localparam int ACT_COUNT     = 'h42;
  localparam int FLIP_COUNT    = 'h43;
  localparam int SKIP_EDGE     = 'h44;
  localparam int SKIP_REPAIRED = 'h45;
  localparam int REWIND_COUNT  = 'h46;
  localparam int REOPEN_COUNT  = 'h47;
  localparam int REF_COUNT     = 'h48;
  localparam int PARAMS        = 'h49;
  localparam int LIST_BASE     = 'h100;

  // ERROR bits
  localparam int TOO_MANY_VICTIMS = 0;
  localparam int BAD_SWIZZLE      = 1;
  localparam int START_WHILE_BUSY = 2;
  localparam int BAD_KIND         = 3;
  localparam int WRITE_WHILE_BUSY = 4;
  localparam int RAW_WHILE_BUSY   = 5;

  // packet opcodes
  localparam bit [2:0] OP_REG_WRITE    = 3'd0;
  localparam bit [2:0] OP_REG_READ     = 3'd1;
  localparam bit [2:0] OP_LIST_WRITE   = 3'd2;
  localparam bit [2:0] OP_START        = 3'd3;
  localparam bit [2:0] OP_STATUS       = 3'd4;
  localparam bit [2:0] OP_READ_RESULTS = 3'd5;
  localparam bit [2:0] OP_FRAMING_LOST = 3'd7;

  localparam logic [31:0] RESYNC_WORD = 32'h5A5A5A5A;
  localparam int          RESYNC_RUN  = 64;

  // phase kinds, and the bench's idle marker
  localparam int PHASE_WRITE  = 0;
  localparam int PHASE_HAMMER = 1;
  localparam int PHASE_READ   = 2;
  localparam int PHASE_IDLE   = -1;

  localparam int EXPOSURE_MAX = (1 << 20) - 1;

  // Speed grades, told apart by the dfi_clk period of the run
  localparam int GRADE_1100 = 0;
  localparam int GRADE_1333 = 1;

  // DDR3-1333 x16, speed bin 9-9-9, 8 Gb device, in nCK (JEDEC DDR3 SDRAM standard, speed bins
  // and AC timing parameters)
  localparam int DDR3_1333_TRCD = 9;
  localparam int DDR3_1333_TRP  = 9;
  localparam int DDR3_1333_TRAS = 24;
  localparam int DDR3_1333_TRC  = 33;
  localparam int DDR3_1333_TRRD = 5;
  localparam int DDR3_1333_TFAW = 30;
  localparam int DDR3_1333_TWR  = 10;
  localparam int DDR3_1333_TRTP = 5;
  localparam int DDR3_1333_TRFC = 234;
  localparam int DDR3_1333_CWL  = 7;

  function automatic int grade_of(real period_ns);
    if (period_ns > 5.94 && period_ns < 6.06) return GRADE_1333;
    if (period_ns > 7.19 && period_ns < 7.35) return GRADE_1100;
    return -1;
  endfunction

  // The longest a row may stay open, 70 us, in DFI cycles
  function automatic longint tras_max_cycles(int grade);
    return grade == GRADE_1333 ? 64'd11666 : 64'd9625;
  endfunction

  // Mode register values: CL 6, CWL 6 and WR 6 at 1,100 MT/s as before; CL 9, CWL 7 and WR 10 at DDR3-1333
  function automatic logic [15:0] mode_register(int grade, int index);
    case (index)
      0:       return grade == GRADE_1333 ? 16'h0B50 : 16'h0520;
      1:       return 16'h0004;
      2:       return grade == GRADE_1333 ? 16'h0010 : 16'h0008;
      default: return 16'h0000;
    endcase
  endfunction

  // What the bench programs after a reset: the reset values, and at DDR3-1333 that grade's timings
  function automatic logic [31:0] grade_value(int grade, int address);
    if (grade == GRADE_1333) begin
      case (address)
        TIMING0: return {8'(DDR3_1333_TRC), 8'(DDR3_1333_TRAS), 8'(DDR3_1333_TRP), 8'(DDR3_1333_TRCD)};
        TIMING1: return {8'(DDR3_1333_TRTP), 8'(DDR3_1333_TWR), 8'(DDR3_1333_TFAW), 8'(DDR3_1333_TRRD)};
        TIMING2: return {8'd2, 8'(DDR3_1333_CWL), 16'(DDR3_1333_TRFC)};
        default: ;
      endcase
    end
    return reset_value(address);
  endfunction

  function automatic logic [31:0] reset_value(int address);
    case (address)
      TIMING0:    return {8'd29, 8'd21, 8'd8, 8'd8};
      TIMING1:    return {8'd5, 8'd9, 8'd28, 8'd6};
      TIMING2:    return {8'd2, 8'd7, 16'd193};
      OPEN_LIMIT: return 32'd9000;
      GEOMETRY:   return {8'd0, 8'd127, 8'd1, 8'd16};
      SWIZZLE_LO: return 32'h76543210;
      SWIZZLE_HI: return 32'hFEDCBA98;
      default:    return 32'd0;
    endcase
  endfunction

  // Header check bit i covers header bits 3 to 23 with j mod 3 = i. The masks stand for a loop
  // over j, which the simulator would unroll at each of the bench's several hundred calls.
  function automatic logic [2:0] header_check(logic [31:0] word);
    return {^(word & 32'h0092_4920), ^(word & 32'h0049_2490), ^(word & 32'h0024_9248)};
  endfunction

  function automatic logic [31:0] header(logic [2:0] opcode, logic [3:0] mask, int length, int address);
    logic [31:0] word;
    word = {8'hA5, opcode, mask, 6'(length), 8'(address), 3'b000};
    word[2:0] = header_check(word);
    return word;
  endfunction

  function automatic bit header_ok(logic [31:0] word);
    return word[31:24] == 8'hA5 && word[2:0] == header_check(word);
  endfunction

  function automatic logic [31:0] list_entry(int bank, int row, int repeat_count);
    return {3'(bank), 16'(row), 13'(repeat_count)};
  endfunction

  function automatic logic [31:0] xorshift(logic [31:0] x);
    for (int i = 0; i < 3; i++) begin
      x ^= x << 13;
      x ^= x >> 17;
      x ^= x << 5;
    end
    return x;
  endfunction

  function automatic logic [127:0] pattern_beat(int kind, logic [31:0] seed, int row, int column);
    logic [127:0] beat;
    logic [31:0]  word;
    for (int k = 0; k < 4; k++) begin
      case (kind)
        0: word = seed;
        1: word = row[0] ? 32'hAAAAAAAA : 32'h55555555;
        2: word = row[0] ? 32'h00000000 : 32'hFFFFFFFF;
        default: word = xorshift(seed ^ {row[15:0], 4'b0000, column[9:0], 2'(k)});
      endcase
      beat[32*k +: 32] = word;
    end
    return beat;
  endfunction

  // logical to physical row, from a channel's register image
  function automatic int row_physical(logic [31:0] regs [0:127], int logical);
    logic [63:0] swizzle;
    logic [15:0] home;
    for (int k = 0; k < 16; k++) begin
      if (regs[OVERRIDE_LOG + k][31] && regs[OVERRIDE_LOG + k][15:0] == logical[15:0]) begin
        return int'(regs[OVERRIDE_PHY + k][16:0]);
      end
    end
    swizzle = {regs[SWIZZLE_HI], regs[SWIZZLE_LO]};
    for (int j = 0; j < 16; j++) begin
      home[j] = logical[swizzle[4*j +: 4]];
    end
    return int'(home ^ regs[REMAP_XOR][15:0]);
  endfunction

endpackage
