// Partition-level testbench of rhe_channel, on the partition's own ports; +test=NAME picks the run
`timescale 1ns/1ps

module rhe_channel_tb;

  // register addresses
  localparam int TIMING0   = 'h00;
  localparam int TIMING1   = 'h01;
  localparam int TIMING2   = 'h02;
  localparam int REFRESH   = 'h03;
  localparam int GEOMETRY  = 'h05;
  localparam int LIST      = 'h08;
  localparam int RAW_CMD   = 'h0C;
  localparam int STATUS    = 'h40;
  localparam int ERROR     = 'h41;
  localparam int PARAMS    = 'h49;
  localparam int LIST_BASE = 'h100;

  localparam int KIND_WRITE  = 0;
  localparam int KIND_HAMMER = 1;

  localparam logic [31:0] TOO_MANY_VICTIMS = 32'h01;
  localparam logic [31:0] START_WHILE_BUSY = 32'h04;

  // DDR3-1333 timings in nCK, written at either period because every check here counts cycles
  localparam int T_RP     = 9;
  localparam int T_RAS    = 24;
  localparam int T_RFC    = 234;
  localparam int T_MOD    = 12;
  localparam int T_ZQCS   = 64;
  localparam int T_ZQOPER = 256;

  localparam logic [31:0] TIMING0_1333 = {8'd33, 8'd24, 8'd9, 8'd9};
  localparam logic [31:0] TIMING1_1333 = {8'd5, 8'd10, 8'd30, 8'd5};
  localparam logic [31:0] TIMING2_1333 = {8'd2, 8'd7, 16'(T_RFC)};

  // row_bits 16, blast_radius 0, 128 bursts
  localparam logic [31:0] GEOMETRY_RADIUS0 = 32'h007F_0010;

  // {ras_n, cas_n, we_n}, as in bits 2:0 of RAW_CMD
  localparam logic [2:0] CMD_MRS = 3'b000;
  localparam logic [2:0] CMD_REF = 3'b001;
  localparam logic [2:0] CMD_PRE = 3'b010;
  localparam logic [2:0] CMD_ACT = 3'b011;
  localparam logic [2:0] CMD_ZQ  = 3'b110;
  localparam logic [2:0] CMD_NOP = 3'b111;

  // An idle channel puts a due REF on the bus four cycles after it falls due
  localparam int REF_LATENCY = 4;

  localparam int T_REFI_LONG  = 5000;
  localparam int T_REFI_SHORT = T_RFC / 4 + 60;

  // clock and reset
  logic clk = 0;
  logic rst_n = 1;
  real  period = 7.272;

  initial begin
    void'($value$plusargs("period_ns=%f", period));
    #0.9;
    forever begin
      #(period / 2.0) clk = 1;
      #(period / 2.0) clk = 0;
    end
  end

  // partition ports
  logic         cfg_req_valid = 0;
  logic         cfg_req_write = 0;
  logic [8:0]   cfg_req_addr = '0;
  logic [31:0]  cfg_req_wdata = '0;
  logic         cfg_req_ready;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data;
  logic         phase_start = 0;
  logic [1:0]   phase_kind = '0;
  logic         phase_busy;
  logic         phase_done;
  logic         flip_valid;
  logic [63:0]  flip_data;
  logic         flip_ready = 0;
  logic [63:0]  dfi_address;
  logic [11:0]  dfi_bank;
  logic [3:0]   dfi_cs_n;
  logic [3:0]   dfi_ras_n;
  logic [3:0]   dfi_cas_n;
  logic [3:0]   dfi_we_n;
  logic [3:0]   dfi_cke;
  logic [3:0]   dfi_odt;
  logic [3:0]   dfi_reset_n;
  logic [3:0]   dfi_wrdata_en;
  logic [127:0] dfi_wrdata;
  logic [15:0]  dfi_wrdata_mask;
  logic [3:0]   dfi_rddata_en;
  logic         dfi_init_start;
  logic [127:0] dfi_rddata = '0;
  logic [3:0]   dfi_rddata_valid = '0;
  logic         dfi_init_complete = 1;
  logic [4:0]   scan_out;

  rhe_channel dut (
    .dfi_clk           (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
    .scan_out          (scan_out),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_write     (cfg_req_write),
    .cfg_req_addr      (cfg_req_addr),
    .cfg_req_wdata     (cfg_req_wdata),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_data      (cfg_rsp_data),
    .phase_start       (phase_start),
    .phase_kind        (phase_kind),
    .phase_busy        (phase_busy),
    .phase_done        (phase_done),
    .flip_valid        (flip_valid),
    .flip_data         (flip_data),
    .flip_ready        (flip_ready),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_odt           (dfi_odt),
    .dfi_reset_n       (dfi_reset_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_init_start    (dfi_init_start),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_init_complete (dfi_init_complete)
  );

  int    errors = 0;
  string test_name;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic string command_name(logic [2:0] code, logic [15:0] address);
    case (code)
      CMD_MRS: return "MRS";
      CMD_REF: return "REF";
      CMD_PRE: return address[10] ? "PRE all" : "PRE";
      CMD_ACT: return "ACT";
      CMD_ZQ:  return address[10] ? "ZQCL" : "ZQCS";
      CMD_NOP: return "NOP";
      default: return $sformatf("command %b", code);
    endcase
  endfunction

  function automatic string raw_name(logic [31:0] word);
    return $sformatf("%s bank %0d address %h", command_name(word[2:0], word[31:16]), word[6:4], word[31:16]);
  endfunction

  function automatic logic [31:0] raw_word(logic [2:0] code, int bank, logic [15:0] address);
    return {address, 9'd0, 3'(bank), 1'b0, code};
  endfunction

  // Monitor. Every port is sampled on the falling edge, and the stimulus waits on
  // tick, which comes after the sample, so it always sees this cycle's events.
  event   tick;
  longint cycle = 0;
  int     credits = 2;
  longint done_at [$];
  int     busy_rises = 0;
  logic   busy_before = 0;
  int     acts = 0;
  longint last_act = -1;
  int     own_refs = 0;
  longint last_own_ref = -1;
  logic [31:0] responses [$];

  // Raw command checks of the raw run
  bit          check_raw = 0;
  logic [31:0] raw_expected [$];
  longint      raw_seen_at = -1;
  longint      hold_until = 0;
  string       hold_reason = "";
  logic [7:0]  raw_open = '0;
  string       case_label = "";
  bit          case_too_soon = 0;
  bit          case_ref_open = 0;

  function automatic string in_case();
    return case_label == "" ? "" : {case_label, ": "};
  endfunction

  function automatic void hold_after(longint nck, int spacing, string what);
    if (nck + longint'(spacing) > hold_until) begin
      hold_until = nck + longint'(spacing);
      hold_reason = $sformatf("%s at nCK %0d (%0d nCK)", what, nck, spacing);
    end
  endfunction

  function automatic void observe(longint nck, int phase, logic [2:0] code, logic [2:0] bank, logic [15:0] address);
    string name = command_name(code, address);

    if (code == CMD_ACT) begin
      acts++;
      last_act = cycle;
    end
    if (!check_raw) return;

    if (nck < hold_until) begin
      fail($sformatf("%s%s at nCK %0d comes %0d nCK too soon after %s", in_case(), name, nck, hold_until - nck,
                     hold_reason));
      case_too_soon = 1;
    end

    if (phase == 0 && raw_expected.size() > 0 && raw_expected[0][2:0] == code
        && raw_expected[0][6:4] == bank && raw_expected[0][31:16] == address) begin
      void'(raw_expected.pop_front());
      raw_seen_at = cycle;
    end else if (phase == 0 && code == CMD_REF && bank == 0 && address == 0) begin
      own_refs++;
      last_own_ref = cycle;
    end else begin
      fail($sformatf("unexpected %s bank %0d address %h on phase %0d at nCK %0d (next raw command expected: %s)",
                     name, bank, address, phase, nck, raw_expected.size() > 0 ? raw_name(raw_expected[0]) : "none"));
    end

    if (code == CMD_REF && raw_open != 0) begin
      fail($sformatf("%sREF at nCK %0d while banks %b are open after a raw ACT", in_case(), nck, raw_open));
      case_ref_open = 1;
    end
    if (code == CMD_ACT) raw_open[bank] = 1;
    if (code == CMD_PRE) begin
      if (address[10]) raw_open = '0;
      else raw_open[bank] = 0;
    end

    case (code)
      CMD_MRS: hold_after(nck, T_MOD, "MRS");
      CMD_ZQ:  hold_after(nck, address[10] ? T_ZQOPER : T_ZQCS, name);
      CMD_REF: hold_after(nck, T_RFC, (bank == 0 && address == 0) ? "own REF" : "raw REF");
      CMD_PRE: hold_after(nck, T_RP, name);
      default: ;
    endcase
  endfunction

  bit started = 0;

  always @(negedge clk) begin
    cycle++;
    if (started && rst_n) begin
      if (cfg_req_ready) begin
        if (credits >= 2) fail("cfg credit returned with none outstanding");
        else credits++;
      end
      if (cfg_rsp_valid) responses.push_back(cfg_rsp_data);
      if (phase_done) done_at.push_back(cycle);
      if (phase_busy && !busy_before) busy_rises++;
      busy_before = phase_busy;
      if (flip_valid) fail($sformatf("flip record %h outside a read phase", flip_data));
      for (int p = 0; p < 4; p++) begin
        if (!dfi_cs_n[p]) begin
          observe(cycle * 4 + longint'(p), p, {dfi_ras_n[p], dfi_cas_n[p], dfi_we_n[p]}, dfi_bank[3*p +: 3], dfi_address[16*p +: 16]);
        end
      end
    end
    // the flip credit goes straight back
    flip_ready = flip_valid;
    -> tick;
  end

  task automatic cycles(int count);
    repeat (count) @(tick);
  endtask

  task automatic until_cycle(longint target);
    while (cycle < target) @(tick);
  endtask

  // cfg port: one request a cycle while a credit is held
  task automatic cfg_send(bit write, int address, logic [31:0] data);
    int waited = 0;
    while (credits == 0 && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (credits == 0) begin
      fail($sformatf("no cfg credit back for %0d cycles", waited));
      return;
    end
    cfg_req_valid = 1;
    cfg_req_write = write;
    cfg_req_addr = 9'(address);
    cfg_req_wdata = data;
    credits--;
    @(tick);
    cfg_req_valid = 0;
  endtask

  task automatic cfg_write(int address, logic [31:0] data);
    cfg_send(1, address, data);
  endtask

  task automatic collect(output logic [31:0] data);
    int waited = 0;
    while (responses.size() == 0 && waited < 100) begin
      @(tick);
      waited++;
    end
    if (responses.size() == 0) begin
      fail("no cfg response");
      data = 'x;
    end else begin
      data = responses.pop_front();
    end
  endtask

  task automatic cfg_read(int address, output logic [31:0] data);
    cfg_send(0, address, 0);
    collect(data);
  endtask

  task automatic expect_reg(int address, logic [31:0] value, string where);
    logic [31:0] actual;
    cfg_read(address, actual);
    if (actual !== value) fail($sformatf("%s: register %h reads %h, expected %h", where, address, actual, value));
  endtask

  task automatic all_credits();
    int waited = 0;
    while (credits < 2 && waited < 2000) begin
      @(tick);
      waited++;
    end
    if (credits < 2) fail($sformatf("cfg credits still out after %0d cycles", waited));
  endtask

  task automatic setup(logic [31:0] geometry);
    cfg_write(TIMING0, TIMING0_1333);
    cfg_write(TIMING1, TIMING1_1333);
    cfg_write(TIMING2, TIMING2_1333);
    cfg_write(GEOMETRY, geometry);
    expect_reg(TIMING2, TIMING2_1333, "setup");
    expect_reg(ERROR, 0, "setup");
  endtask

  // The top sends a start only with both cfg credits back, so every write has taken effect
  task automatic start_phase(int kind);
    all_credits();
    phase_start = 1;
    phase_kind = 2'(kind);
    @(tick);
    phase_start = 0;
  endtask

  // No phase running and no phase_done for a while
  task automatic settle(string where);
    int quiet = 0;
    int waited = 0;
    while (quiet < 32 && waited < 5000) begin
      @(tick);
      waited++;
      quiet = (phase_busy || phase_done) ? 0 : quiet + 1;
    end
    if (quiet < 32) fail($sformatf("%s: the channel is still busy after %0d cycles", where, waited));
  endtask

  task automatic wait_acts(int count, string where);
    int waited = 0;
    while (acts < count && waited < 5000) begin
      @(tick);
      waited++;
    end
    if (acts < count) fail($sformatf("%s: %0d ACTs after %0d cycles, expected %0d", where, acts, waited, count));
  endtask

  // the second start of a sweep, always a hammer phase
  task automatic second_start(output longint second);
    second = cycle;
    phase_start = 1;
    phase_kind = 2'(KIND_HAMMER);
    @(tick);
    phase_start = 0;
  endtask

  function automatic string done_list(longint base);
    string text = "";
    foreach (done_at[i]) text = {text, $sformatf(" %0d", done_at[i] - base)};
    return text;
  endfunction

  // phase_done accounting. Each start is one event: the end of its phase, the
  // refusal of its load, or its own refusal. Counting the cycles in which
  // phase_done is high must give the number of starts, also when two events
  // fall in one cycle. A second start is swept over the cycles around the end
  // of the first, and the sweep must take in the cycle in which they coincide.
  task automatic done_sweep(string what, int kind, logic [31:0] expected_error, longint expected_status);
    string  first = kind == KIND_HAMMER ? "phase end" : "refused load";
    string  anchor = kind == KIND_HAMMER ? "last ACT" : "start";
    int     reference;
    int     refusal;
    int     coincide_offset;
    int     first_offset;
    bit     coincide_seen = 0;
    longint base;
    longint second;

    // the first start alone
    done_at.delete();
    acts = 0;
    start_phase(kind);
    base = cycle - 1;
    if (kind == KIND_HAMMER) begin
      wait_acts(4, what);
      base = last_act;
    end
    settle(what);
    if (done_at.size() != 1) fail($sformatf("%s: phase_done high in %0d cycles for one start", what, done_at.size()));
    reference = done_at.size() > 0 ? int'(done_at[0] - base) : 0;
    expect_reg(ERROR, expected_error, what);
    cfg_write(ERROR, 32'h3F);

    // a second start refused early, for the time from phase_start to its phase_done
    done_at.delete();
    acts = 0;
    start_phase(kind);
    if (kind == KIND_HAMMER) wait_acts(1, what);
    else cycles(1);
    second_start(second);
    settle(what);
    if (done_at.size() != 2) fail($sformatf("%s: phase_done high in %0d cycles for two starts", what, done_at.size()));
    refusal = done_at.size() > 0 ? int'(done_at[0] - second) : 0;
    expect_reg(ERROR, expected_error | START_WHILE_BUSY, what);
    cfg_write(ERROR, 32'h3F);

    coincide_offset = reference - refusal;
    first_offset = coincide_offset > 4 ? coincide_offset - 4 : 1;
    $display("%s: phase_done %0d cycles after the %s and %0d after a refused start, sweep %0d to %0d",
             what, reference, anchor, refusal, first_offset, coincide_offset + 2);

    for (int offset = first_offset; offset <= coincide_offset + 2; offset++) begin
      bit refused;
      string outcome;
      logic [31:0] error_now;

      done_at.delete();
      busy_rises = 0;
      acts = 0;
      start_phase(kind);
      base = cycle - 1;
      if (kind == KIND_HAMMER) begin
        wait_acts(4, what);
        base = last_act;
      end
      until_cycle(base + longint'(offset));
      second_start(second);
      settle(what);

      refused = busy_rises < 2;
      outcome = refused ? "refused" : "accepted";
      if (refused && second + longint'(refusal) == base + longint'(reference)) coincide_seen = 1;
      if (kind == KIND_HAMMER && acts != (refused ? 4 : 8)) begin
        fail($sformatf("%s, offset %0d: %0d ACTs for %0d phase(s) run", what, offset, acts, refused ? 1 : 2));
      end
      cfg_read(ERROR, error_now);
      if (error_now !== (expected_error | (refused ? START_WHILE_BUSY : 32'd0))) begin
        fail($sformatf("%s, offset %0d: ERROR %h after a start %s", what, offset, error_now, outcome));
      end
      if (done_at.size() != 2) begin
        fail($sformatf("%s, offset %0d: phase_done high in %0d cycle(s) for 2 events (%s, start %s)",
                       what, offset, done_at.size(), first, outcome));
      end
      $display("%s, offset %0d: second start %s, phase_done high at%s, ERROR %h", what, offset, outcome,
               done_list(base), error_now);
      cfg_write(ERROR, 32'h3F);
      if (expected_status >= 0) expect_reg(STATUS, 32'(expected_status), what);
    end
    if (!coincide_seen) fail($sformatf("%s: no start was refused in the cycle of the first event", what));
  endtask

  // Hammer-list reads during a hammer phase. The loader's two passes and the banks' list scans
  // read the same SRAM, and a cfg read takes it from them for its cycle. A read goes out every
  // one to three cycles until the phase ends, 16 entries of one round give 32 ACTs.
  task automatic list_reads();
    logic [31:0] entries [16];
    logic [31:0] expected [$];
    logic [31:0] actual;
    int reads = 0;
    int mismatches = 0;

    for (int i = 0; i < 16; i++) begin
      entries[i] = {3'(i % 8), 16'h0200 + 16'(i * 16), 13'd1};
      cfg_write(LIST_BASE + i, entries[i]);
    end
    cfg_write(LIST, {16'd0, 8'd15, 8'd0});

    done_at.delete();
    acts = 0;
    start_phase(KIND_HAMMER);
    while (done_at.size() == 0 && reads < 2000) begin
      cfg_send(0, LIST_BASE + reads % 16, 0);
      expected.push_back(entries[reads % 16]);
      reads++;
      cycles(reads % 3);
      while (responses.size() > 0) begin
        actual = responses.pop_front();
        if (actual !== expected[0]) mismatches++;
        if (actual !== expected[0] && mismatches <= 4) fail($sformatf("list read gave %h, entry %h", actual, expected[0]));
        void'(expected.pop_front());
      end
    end
    while (expected.size() > 0) begin
      collect(actual);
      if (actual !== expected[0]) mismatches++;
      if (actual !== expected[0] && mismatches <= 4) fail($sformatf("list read gave %h, entry %h", actual, expected[0]));
      void'(expected.pop_front());
    end
    settle("list reads");
    $display("%0d list reads during a hammer phase of %0d ACTs", reads, acts);

    if (done_at.size() != 1) fail($sformatf("phase_done high in %0d cycles for one hammer phase", done_at.size()));
    if (acts != 32) fail($sformatf("%0d ACTs for 16 entries of one round, expected 32", acts));
    expect_reg(ERROR, 0, "list reads");
  endtask

  task automatic test_done();
    setup(GEOMETRY_RADIUS0);

    // one hammer entry of 2 rounds, with one aggressor on each side
    cfg_write(LIST, 0);
    cfg_write(LIST_BASE + 0, {3'd6, 16'h0245, 13'd2});
    done_sweep("hammer end", KIND_HAMMER, 0, 'h102);

    // five victims in bank 2, one more than a bank holds
    cfg_write(LIST, {16'd0, 8'd5, 8'd1});
    for (int i = 1; i <= 5; i++) cfg_write(LIST_BASE + i, {3'd2, 16'(i * 'h100), 13'd1});
    done_sweep("refused load", KIND_WRITE, TOO_MANY_VICTIMS, -1);

    list_reads();
  endtask

  // raw commands
  task automatic raw_send(logic [31:0] word);
    raw_expected.push_back(word);
    cfg_write(RAW_CMD, word);
  endtask

  task automatic raw_wait(string where, int limit = 400);
    int waited = 0;
    while (raw_expected.size() > 0 && waited < limit) begin
      @(tick);
      waited++;
    end
    if (raw_expected.size() > 0) begin
      fail($sformatf("%s: %0d raw command(s) not on the bus after %0d cycles, first %s", where,
                     raw_expected.size(), waited, raw_name(raw_expected[0])));
      raw_expected.delete();
    end
  endtask

  task automatic own_ref_wait(string where, int limit);
    int refs_before = own_refs;
    int waited = 0;
    while (own_refs == refs_before && waited < limit) begin
      @(tick);
      waited++;
    end
    if (own_refs == refs_before) fail($sformatf("%s: no REF after %0d cycles", where, waited));
  endtask

  // Two RAW_CMD writes, the second being the gap-th request after the first
  task automatic raw_pair(int gap);
    logic [31:0] params;
    raw_send(32'h1111_0027);
    repeat (gap - 1) cfg_send(0, PARAMS, 0);
    raw_send(32'h2222_0057);
    repeat (gap - 1) begin
      collect(params);
      if (params !== 32'h0100_0404) fail($sformatf("PARAMS reads %h", params));
    end
  endtask

  task automatic test_raw();
    logic [31:0] mode [4] = '{32'h0B50, 32'h0004, 32'h0010, 32'h0000};
    string       kinds [4] = '{"MRS", "ZQCS", "ZQCL", "REF"};
    int          too_soon [4] = '{0, 0, 0, 0};
    int          too_soon_cases = 0;
    int          ref_open_pairs = 0;
    longint      due;

    setup(GEOMETRY_RADIUS0);
    check_raw = 1;

    // two writes in successive cycles while idle
    raw_pair(1);
    raw_wait("idle");
    cycles(40);
    all_credits();

    // the same while the tRFC of the channel's own REF runs
    cfg_write(REFRESH, T_REFI_LONG);
    for (int gap = 1; gap <= 6; gap++) begin
      own_ref_wait("tREFI 5000", T_REFI_LONG + 100);
      raw_pair(gap);
      raw_wait($sformatf("after REF, %0d request(s) apart", gap));
    end
    cfg_write(REFRESH, 0);
    cycles(80);

    // A raw command 1 to 24 cycles before a REF falls due, in every second tREFI so
    // that the channel is idle again before the next one
    cfg_write(REFRESH, T_REFI_SHORT);
    own_ref_wait("first REF", T_REFI_SHORT + 100);
    due = last_own_ref - longint'(REF_LATENCY);
    for (int i = 0; i < 96; i++) begin
      longint offset = longint'(i / 4 + 1);
      int kind = i % 4;
      logic [31:0] word;
      case (kind)
        0: word = raw_word(CMD_MRS, int'(offset % 4), 16'(mode[offset % 4]));
        1: word = 32'h0000_0006;
        2: word = 32'h0400_0006;
        default: word = 32'h0ABC_0001;
      endcase
      due += longint'(2 * T_REFI_SHORT);
      if (cycle > due - offset) fail($sformatf("%s %0d cycles before due: schedule missed", kinds[kind], offset));
      until_cycle(due - offset);
      case_label = $sformatf("%s at due - %0d", kinds[kind], offset);
      case_too_soon = 0;
      raw_send(word);
      raw_wait(case_label);
      until_cycle(due + longint'(T_REFI_SHORT));
      if (case_too_soon) begin
        too_soon_cases++;
        too_soon[kind]++;
      end
    end
    case_label = "";
    $display("raw command before a due REF: the next command too soon in %0d of 96 cases (MRS %0d, ZQCS %0d, ZQCL %0d, REF %0d)",
             too_soon_cases, too_soon[0], too_soon[1], too_soon[2], too_soon[3]);

    // a raw ACT 1 to 24 cycles before a REF falls due, and its PRE after tRAS
    too_soon_cases = 0;
    for (int i = 0; i < 24; i++) begin
      longint offset = longint'(i + 1);
      int bank = i % 8;
      due += longint'(2 * T_REFI_SHORT);
      until_cycle(due - offset);
      case_label = $sformatf("ACT at due - %0d", offset);
      case_too_soon = 0;
      case_ref_open = 0;
      raw_send(raw_word(CMD_ACT, bank, 16'h1000 + 16'(i)));
      raw_wait(case_label);
      until_cycle(raw_seen_at + longint'((T_RAS + 3) / 4));
      raw_send(raw_word(CMD_PRE, bank, (i % 2 != 0) ? 16'h0400 : 16'h0000));
      raw_wait(case_label);
      until_cycle(due + longint'(T_REFI_SHORT));
      if (case_ref_open) ref_open_pairs++;
      if (case_too_soon) too_soon_cases++;
    end
    case_label = "";
    $display("raw ACT and PRE around a due REF: REF between them in %0d of 24 pairs, a command too soon in %0d",
             ref_open_pairs, too_soon_cases);

    cfg_write(REFRESH, 0);
    cycles(80);
    all_credits();
    expect_reg(ERROR, 0, "raw run");
    check_raw = 0;
  endtask

  // watchdog
  real watchdog_us = 1000.0;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH ERROR watchdog expired after %0.0f us", watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // main
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "done";
    $display("test %s, dfi_clk period %0.3f ns", test_name, period);

    // Released first and asserted later with the clock running: the partition's reset
    // register starts at 0 in a two-state simulator and needs a falling edge.
    #200;
    rst_n = 0;
    #50;
    rst_n = 1;
    started = 1;
    cycles(8);
    if (dfi_cs_n !== 4'hF || phase_busy || phase_done || cfg_rsp_valid) fail("ports not at their reset levels");

    case (test_name)
      "done": test_done();
      "raw":  test_raw();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("errors %0d, DFI cycles %0d", errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
