// Self-checking top-level testbench of turriff_rhe; +test=NAME picks the run
`timescale 1ns/1ps

`define RHE_TB_CHANNEL_PORTS(n) \
    .ch``n``_dfi_address        (dfi_address[n]), \
    .ch``n``_dfi_bank           (dfi_bank[n]), \
    .ch``n``_dfi_cs_n           (dfi_cs_n[n]), \
    .ch``n``_dfi_ras_n          (dfi_ras_n[n]), \
    .ch``n``_dfi_cas_n          (dfi_cas_n[n]), \
    .ch``n``_dfi_we_n           (dfi_we_n[n]), \
    .ch``n``_dfi_cke            (dfi_cke[n]), \
    .ch``n``_dfi_odt            (dfi_odt[n]), \
    .ch``n``_dfi_reset_n        (dfi_reset_n[n]), \
    .ch``n``_dfi_wrdata_en      (dfi_wrdata_en[n]), \
    .ch``n``_dfi_wrdata         (dfi_wrdata[n]), \
    .ch``n``_dfi_wrdata_mask    (dfi_wrdata_mask[n]), \
    .ch``n``_dfi_rddata_en      (dfi_rddata_en[n]), \
    .ch``n``_dfi_init_start     (dfi_init_start[n]), \
    .ch``n``_dfi_rddata         (dfi_rddata[n]), \
    .ch``n``_dfi_rddata_valid   (dfi_rddata_valid[n]), \
    .ch``n``_dfi_init_complete  (dfi_init_complete[n])

`define RHE_TB_DRAM(n) \
  rhe_tb_dram #(.CHANNEL(n)) u_dram``n ( \
    .clk               (dfi_clk), \
    .dfi_address       (dfi_address[n]), \
    .dfi_bank          (dfi_bank[n]), \
    .dfi_cs_n          (dfi_cs_n[n]), \
    .dfi_ras_n         (dfi_ras_n[n]), \
    .dfi_cas_n         (dfi_cas_n[n]), \
    .dfi_we_n          (dfi_we_n[n]), \
    .dfi_cke           (dfi_cke[n]), \
    .dfi_odt           (dfi_odt[n]), \
    .dfi_reset_n       (dfi_reset_n[n]), \
    .dfi_wrdata_en     (dfi_wrdata_en[n]), \
    .dfi_wrdata        (dfi_wrdata[n]), \
    .dfi_wrdata_mask   (dfi_wrdata_mask[n]), \
    .dfi_rddata_en     (dfi_rddata_en[n]), \
    .dfi_init_start    (dfi_init_start[n]), \
    .dfi_rddata        (dfi_rddata[n]), \
    .dfi_rddata_valid  (dfi_rddata_valid[n]), \
    .dfi_init_complete (dfi_init_complete[n]) \
  )

// one call on the device model of a channel chosen at run time
`define RHE_TB_ON_DRAM(ch, call) \
  case (ch) \
    0: u_dram0.call; \
    1: u_dram1.call; \
    2: u_dram2.call; \
    default: u_dram3.call; \
  endcase

module turriff_rhe_tb;
  import rhe_tb_pkg::*;

  // clocks
  logic dfi_clk;
  logic host_clk;
  logic trace_clk;
  logic scan_clk;

  rhe_tb_clock #(.PERIOD_NS(7.272), .OFFSET_NS(0.9)) u_dfi_clock   (.clk(dfi_clk));
  rhe_tb_clock #(.PERIOD_NS(10.0),  .OFFSET_NS(2.3)) u_host_clock  (.clk(host_clk));
  rhe_tb_clock #(.PERIOD_NS(8.0),   .OFFSET_NS(1.1)) u_trace_clock (.clk(trace_clk));
  rhe_tb_clock #(.PERIOD_NS(40.0),  .OFFSET_NS(0.0)) u_scan_clock  (.clk(scan_clk));

  // resets
  logic dfi_rst_n = 1;
  logic host_rst_n = 1;
  logic trace_rst_n = 1;

  // host stream and pass-through
  logic        host_in_valid;
  logic        host_in_ready;
  logic [31:0] host_in_data;
  logic        host_out_valid;
  logic        host_out_ready;
  logic [31:0] host_out_data;
  logic        trace_in_valid;
  logic [95:0] trace_in_data;
  logic        trace_out_valid;
  logic [95:0] trace_out_data;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // DFI of the four channels
  logic [63:0]  dfi_address [4];
  logic [11:0]  dfi_bank [4];
  logic [3:0]   dfi_cs_n [4];
  logic [3:0]   dfi_ras_n [4];
  logic [3:0]   dfi_cas_n [4];
  logic [3:0]   dfi_we_n [4];
  logic [3:0]   dfi_cke [4];
  logic [3:0]   dfi_odt [4];
  logic [3:0]   dfi_reset_n [4];
  logic [3:0]   dfi_wrdata_en [4];
  logic [127:0] dfi_wrdata [4];
  logic [15:0]  dfi_wrdata_mask [4];
  logic [3:0]   dfi_rddata_en [4];
  logic         dfi_init_start [4];
  logic [127:0] dfi_rddata [4];
  logic [3:0]   dfi_rddata_valid [4];
  logic         dfi_init_complete [4];

  turriff_rhe dut (
    .dfi_clk         (dfi_clk),
    .host_clk        (host_clk),
    .trace_clk       (trace_clk),
    .scan_clk        (scan_clk),
    .dfi_rst_n       (dfi_rst_n),
    .host_rst_n      (host_rst_n),
    .trace_rst_n     (trace_rst_n),
    .host_in_valid   (host_in_valid),
    .host_in_ready   (host_in_ready),
    .host_in_data    (host_in_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .host_out_data   (host_out_data),
    .trace_in_valid  (trace_in_valid),
    .trace_in_data   (trace_in_data),
    .trace_out_valid (trace_out_valid),
    .trace_out_data  (trace_out_data),
    `RHE_TB_CHANNEL_PORTS(0),
    `RHE_TB_CHANNEL_PORTS(1),
    `RHE_TB_CHANNEL_PORTS(2),
    `RHE_TB_CHANNEL_PORTS(3),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  `RHE_TB_DRAM(0);
  `RHE_TB_DRAM(1);
  `RHE_TB_DRAM(2);
  `RHE_TB_DRAM(3);

  rhe_tb_host u_host (
    .clk            (host_clk),
    .host_rst_n     (host_rst_n),
    .dfi_rst_n      (dfi_rst_n),
    .scan_mode      (scan_mode),
    .host_in_valid  (host_in_valid),
    .host_in_ready  (host_in_ready),
    .host_in_data   (host_in_data),
    .host_out_valid (host_out_valid),
    .host_out_ready (host_out_ready),
    .host_out_data  (host_out_data)
  );

  // The pass-through shifts on scan_clk in shift mode, where nothing at its ports is defined, so its
  // checker pauses. It sees the reset as the design does, held inactive while scan_mode is 1.
  wire trace_check_clk = trace_clk & !scan_mode;
  wire trace_check_rst_n = trace_rst_n | scan_mode;

  rhe_tb_trace u_trace (
    .clk             (trace_check_clk),
    .trace_rst_n     (trace_check_rst_n),
    .trace_in_valid  (trace_in_valid),
    .trace_in_data   (trace_in_data),
    .trace_out_valid (trace_out_valid),
    .trace_out_data  (trace_out_data)
  );

  rhe_tb_scoreboard u_scoreboard ();

  int    errors = 0;
  string test_name;
  bit    records_lost = 0;

  // The dfi_clk period picks the speed grade, and with it the DRAM timings and case files.
  int    grade = GRADE_1100;

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + u_host.errors + u_trace.errors + u_scoreboard.errors
         + u_dram0.errors + u_dram1.errors + u_dram2.errors + u_dram3.errors;
  endfunction

  task automatic dfi_cycles(int count);
    repeat (count) @(posedge dfi_clk);
  endtask

  // Sustained ACTs per 1,000 DFI cycles: 16 per tFAW window of 28 nCK, and at DDR3-1333 of 30
  function automatic int activates_goal();
    return grade == GRADE_1333 ? 533 : 571;
  endfunction

  task automatic host_cycles(int count);
    repeat (count) @(posedge host_clk);
  endtask

  // device model access by channel number
  function automatic longint dram_acts(int ch);
    case (ch)
      0: return u_dram0.act_total;
      1: return u_dram1.act_total;
      2: return u_dram2.act_total;
      default: return u_dram3.act_total;
    endcase
  endfunction

  function automatic longint dram_refs(int ch);
    case (ch)
      0: return u_dram0.ref_total;
      1: return u_dram1.ref_total;
      2: return u_dram2.ref_total;
      default: return u_dram3.ref_total;
    endcase
  endfunction

  function automatic longint dram_commands(int ch);
    case (ch)
      0: return u_dram0.command_total;
      1: return u_dram1.command_total;
      2: return u_dram2.command_total;
      default: return u_dram3.command_total;
    endcase
  endfunction

  function automatic longint dram_mrs(int ch);
    case (ch)
      0: return u_dram0.mrs_total;
      1: return u_dram1.mrs_total;
      2: return u_dram2.mrs_total;
      default: return u_dram3.mrs_total;
    endcase
  endfunction

  function automatic bit dram_reopened(int ch, int bank, int row, int column);
    case (ch)
      0: return u_dram0.reopened(bank, row, column);
      1: return u_dram1.reopened(bank, row, column);
      2: return u_dram2.reopened(bank, row, column);
      default: return u_dram3.reopened(bank, row, column);
    endcase
  endfunction

  function automatic int dram_act_count(int ch, int bank, int row);
    case (ch)
      0: return u_dram0.act_count(bank, row);
      1: return u_dram1.act_count(bank, row);
      2: return u_dram2.act_count(bank, row);
      default: return u_dram3.act_count(bank, row);
    endcase
  endfunction

  function automatic int dram_rows(int ch);
    case (ch)
      0: return u_dram0.rows_activated();
      1: return u_dram1.rows_activated();
      2: return u_dram2.rows_activated();
      default: return u_dram3.rows_activated();
    endcase
  endfunction

  function automatic logic [31:0] dram_reg(int ch, int address);
    case (ch)
      0: return u_dram0.regs[address];
      1: return u_dram1.regs[address];
      2: return u_dram2.regs[address];
      default: return u_dram3.regs[address];
    endcase
  endfunction

  function automatic void dram_set_reg(int ch, int address, logic [31:0] value);
    `RHE_TB_ON_DRAM(ch, set_reg(address, value))
  endfunction

  function automatic void dram_reset_regs(int ch);
    for (int a = 0; a < 128; a++) begin
      dram_set_reg(ch, a, reset_value(a));
    end
  endfunction

  function automatic void dram_expect_raw(int ch, logic [2:0] code, int bank, logic [15:0] address);
    `RHE_TB_ON_DRAM(ch, expect_raw(code, bank, address))
  endfunction

  function automatic int dram_raw_left(int ch);
    case (ch)
      0: return u_dram0.raw_left();
      1: return u_dram1.raw_left();
      2: return u_dram2.raw_left();
      default: return u_dram3.raw_left();
    endcase
  endfunction

  // host packets
  task automatic expect_framing_lost(string where);
    logic [31:0] head;
    logic [31:0] payload [$];
    bit ok;
    u_host.wait_response(head, payload, ok, 2000);
    if (!ok) begin
      fail($sformatf("%s: no framing-lost response", where));
    end else if (head[23:21] != OP_FRAMING_LOST || head[16:11] != 0) begin
      fail($sformatf("%s: response %h instead of framing lost", where, head));
    end
  endtask

  task automatic request(logic [31:0] head, logic [31:0] payload [$], output logic [31:0] response [$]);
    logic [31:0] response_head;
    bit ok;
    u_host.send_word(head);
    foreach (payload[i]) u_host.send_word(payload[i]);
    u_host.wait_response(response_head, response, ok);
    if (!ok) begin
      if (!u_host.abort) fail($sformatf("no response to request %h", head));
    end else if (response_head[23:21] != head[23:21] || response_head[10:3] != head[10:3]
                 || response_head[20:17] != head[20:17]) begin
      fail($sformatf("response header %h does not echo request %h", response_head, head));
    end
  endtask

  // Register writes go to every channel of the mask; the device models keep the same image.
  task automatic reg_write(logic [3:0] mask, int address, logic [31:0] values [$], bit shadow = 1);
    int done = 0;
    while (done < values.size()) begin
      int length = values.size() - done > 63 ? 63 : values.size() - done;
      int first = address + done;
      logic [31:0] head;
      head = first >= LIST_BASE ? header(OP_LIST_WRITE, mask, length, first - LIST_BASE)
                                : header(OP_REG_WRITE, mask, length, first);
      u_host.send_word(head);
      for (int i = 0; i < length; i++) begin
        u_host.send_word(values[done + i]);
        if (shadow && first + i < 'h80) begin
          for (int ch = 0; ch < 4; ch++) begin
            if (mask[ch]) dram_set_reg(ch, first + i, values[done + i]);
          end
        end
      end
      done += length;
    end
  endtask

  task automatic reg_write1(logic [3:0] mask, int address, logic [31:0] value, bit shadow = 1);
    logic [31:0] values [$];
    values.push_back(value);
    reg_write(mask, address, values, shadow);
  endtask

  task automatic reg_read(int ch, int address, int count, output logic [31:0] values [$]);
    logic [31:0] empty [$];
    request(header(OP_REG_READ, 4'(1 << ch), count, address), empty, values);
    if (values.size() != count) begin
      fail($sformatf("REG_READ of %0d registers at %h gave %0d words", count, address, values.size()));
    end
  endtask

  task automatic reg_read1(int ch, int address, output logic [31:0] value);
    logic [31:0] values [$];
    reg_read(ch, address, 1, values);
    value = values.size() > 0 ? values[0] : 'x;
  endtask

  task automatic expect_reg(int ch, int address, logic [31:0] value, logic [31:0] mask = '1);
    logic [31:0] actual;
    reg_read1(ch, address, actual);
    if ((actual & mask) !== (value & mask)) begin
      fail($sformatf("ch%0d register %h reads %h, expected %h (mask %h)", ch, address, actual, value, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic [31:0] values [$];
    logic [31:0] empty [$];
    request(header(OP_STATUS, 4'hF, 0, 0), empty, values);
    status = values.size() == 1 ? values[0] : 'x;
    if (values.size() != 1) fail("STATUS response without exactly one word");
  endtask

  // Up to limit records from the result buffer into the scoreboard.
  task automatic read_results(int limit, output int count);
    logic [31:0] values [$];
    logic [31:0] empty [$];
    request(header(OP_READ_RESULTS, 4'hF, 0, limit), empty, values);
    count = values.size() / 2;
    if (values.size() % 2 != 0) fail("READ_RESULTS payload with an odd word count");
    if (count > (limit == 0 ? 31 : limit)) fail($sformatf("READ_RESULTS gave %0d records for %0d", count, limit));
    for (int i = 0; i < count; i++) begin
      logic [63:0] record = {values[2*i], values[2*i+1]};
      u_scoreboard.receive(record, dram_reopened(record[63:62], record[61:59], record[58:43], record[42:33]));
    end
  endtask

  function automatic logic [31:0] raw_word(logic [2:0] code, int bank, logic [15:0] address);
    return {address, 9'd0, 3'(bank), 1'b0, code};
  endfunction

  // Waits until every device of the mask has seen the RAW_CMD writes sent to it.
  task automatic wait_raw_done(logic [3:0] mask, string what, int limit = 400);
    for (int ch = 0; ch < 4; ch++) begin
      int waited = 0;
      if (!mask[ch]) continue;
      while (dram_raw_left(ch) > 0 && waited < limit) begin
        @(posedge dfi_clk);
        waited++;
      end
      if (dram_raw_left(ch) > 0) begin
        fail($sformatf("ch%0d: %0d of the RAW_CMD writes of %s never reached the DFI bus", ch, dram_raw_left(ch), what));
        `RHE_TB_ON_DRAM(ch, raw_queue.delete())
      end
    end
  endtask

  // RAW_CMD in each channel of the mask; waits until every device saw it.
  task automatic raw_command(logic [3:0] mask, logic [2:0] code, int bank, logic [15:0] address);
    for (int ch = 0; ch < 4; ch++) begin
      if (mask[ch]) dram_expect_raw(ch, code, bank, address);
    end
    reg_write1(mask, RAW_CMD, raw_word(code, bank, address), 0);
    wait_raw_done(mask, $sformatf("command %b", code));
  endtask

  // Bring-up after a dfi reset: resync, DRAM levels and mode registers.
  // At DDR3-1333 the timing registers are written here, so that the run that asks for it reads their
  // reset values first; at 1,100 MT/s the packet run reads them after bring-up, as in release 1.1.
  task automatic bring_up(bit precharge = 0, bit resync = 1, bit check_reset_timings = 0);
    logic [31:0] value;
    logic [31:0] values [$];
    if (resync) u_host.send_resync();
    for (int ch = 0; ch < 4; ch++) dram_reset_regs(ch);
    if (grade == GRADE_1333 && check_reset_timings) begin
      for (int ch = 0; ch < 4; ch++) begin
        reg_read(ch, TIMING0, 3, values);
        for (int i = 0; i < values.size(); i++) begin
          if (values[i] !== reset_value(TIMING0 + i)) begin
            fail($sformatf("ch%0d TIMING%0d reads %h after reset, expected %h", ch, i, values[i], reset_value(TIMING0 + i)));
          end
        end
      end
    end
    if (grade == GRADE_1333) begin
      for (int a = TIMING0; a <= TIMING2; a++) reg_write1(4'hF, a, grade_value(grade, a));
    end
    reg_write1(4'hF, INIT, 32'h0000_000D);
    if (precharge) raw_command(4'hF, 3'b010, 0, 16'h0400);
    raw_command(4'hF, 3'b000, 2, mode_register(grade, 2));
    raw_command(4'hF, 3'b000, 3, mode_register(grade, 3));
    raw_command(4'hF, 3'b000, 1, mode_register(grade, 1));
    raw_command(4'hF, 3'b000, 0, mode_register(grade, 0));
    for (int ch = 0; ch < 4; ch++) begin
      expect_reg(ch, INIT, 32'h0000_000F, 32'h0000_001F);
    end
  endtask

  // After reset and before any INIT write the DFI controls sit at their reset levels.
  task automatic check_dfi_reset_levels(string where);
    for (int ch = 0; ch < 4; ch++) begin
      if (dfi_cs_n[ch] !== 4'hF || dfi_cke[ch] !== 4'hF || dfi_reset_n[ch] !== 4'hF || dfi_odt[ch] !== 4'h0
          || dfi_wrdata_en[ch] !== 4'h0 || dfi_rddata_en[ch] !== 4'h0 || dfi_init_start[ch] !== 1'b0) begin
        fail($sformatf("%s: ch%0d DFI controls cs_n %b cke %b reset_n %b odt %b wrdata_en %b rddata_en %b init_start %b",
                       where, ch, dfi_cs_n[ch], dfi_cke[ch], dfi_reset_n[ch], dfi_odt[ch], dfi_wrdata_en[ch],
                       dfi_rddata_en[ch], dfi_init_start[ch]));
      end
    end
  endtask

  // phase run with result draining
  int pause_delay = 0;
  int pause_length = 0;
  int read_gap = 4;
  bit host_reset_in_phase = 0;
  longint figure_activates = -1;
  longint figure_reads = -1;
  longint activate_rates [4];
  int     background = 0;

  task automatic measure_activates(int ch, output longint rate);
    longint base = dram_acts(ch);
    longint start_acts;
    int waited = 0;
    while (dram_acts(ch) - base < 200 && waited < 20000) begin
      @(posedge dfi_clk);
      waited++;
    end
    start_acts = dram_acts(ch);
    dfi_cycles(5600);
    rate = (dram_acts(ch) - start_acts) * 1000 / 5600;
    $display("ch%0d: %0d ACTs in 5600 DFI cycles of hammer", ch, dram_acts(ch) - start_acts);
  endtask

  task automatic inject_host_reset();
    int waited = 0;
    while (u_scoreboard.received < 40 && waited < 200000) begin
      @(posedge host_clk);
      waited++;
    end
    while (!(host_out_valid && host_out_ready)) @(posedge host_clk);
    #1.3;
    $display("host reset at %0t with %0d records received", $realtime, u_scoreboard.received);
    records_lost = 1;
    host_rst_n = 0;
    u_host.abort = 1;
    host_cycles(20);
    #2.1;
    host_rst_n = 1;
  endtask

  task automatic run_phase(logic [3:0] mask, int kind, logic [3:0] refused = 4'h0,
                           bit measure_acts = 0, bit measure_writes = 0, bit measure_reads = 0);
    longint commands_before [4];
    logic [31:0] status;
    int count;
    int idle_polls = 0;
    int loops = 0;
    realtime started;

    for (int ch = 0; ch < 4; ch++) begin
      commands_before[ch] = dram_commands(ch);
      if (mask[ch] && !refused[ch]) begin
        `RHE_TB_ON_DRAM(ch, begin_phase(kind))
      end
    end
    if (kind == PHASE_READ) u_scoreboard.new_phase();

    u_host.send_word(header(OP_START, mask, 0, kind));
    started = $realtime;
    if (measure_acts) begin
      for (int ch = 0; ch < 4; ch++) begin
        background++;
        fork
          automatic int c = ch;
          begin
            measure_activates(c, activate_rates[c]);
            background--;
          end
        join_none
      end
    end
    if (host_reset_in_phase) begin
      background++;
      fork
        begin
          inject_host_reset();
          background--;
        end
      join_none
    end
    host_cycles(100);

    forever begin
      loops++;
      if (pause_length > 0 && $realtime - started >= pause_delay * 10.0) begin
        $display("host pauses for %0d cycles at %0t", pause_length, $realtime);
        host_cycles(pause_length);
        pause_length = 0;
      end
      if (u_host.abort) begin
        wait (host_rst_n === 1'b1);
        host_cycles(30);
        u_host.received.delete();
        u_host.abort = 0;
        u_host.send_resync();
        continue;
      end
      read_results(31, count);
      if (u_host.abort) continue;
      if (count > 0) begin
        idle_polls = 0;
        host_cycles(read_gap);
        continue;
      end
      read_status(status);
      if (u_host.abort) continue;
      if (status[4:0] == 0 && status[15:6] == 0) begin
        idle_polls++;
        if (kind != PHASE_READ || u_scoreboard.expected_left == 0 || idle_polls > 40) break;
      end
      host_cycles(read_gap + 20);
      if (loops > 200000) begin
        fail("phase never finished");
        break;
      end
    end
    while (background > 0) @(posedge dfi_clk);
    host_reset_in_phase = 0;

    for (int ch = 0; ch < 4; ch++) begin
      if (mask[ch] && !refused[ch]) begin
        `RHE_TB_ON_DRAM(ch, end_phase())
      end
      if (refused[ch] && dram_commands(ch) != commands_before[ch]) begin
        fail($sformatf("ch%0d issued commands after a refused start", ch));
      end
    end
    if (kind == PHASE_READ) u_scoreboard.check_complete($sformatf("read phase at %0t", started));

    if (measure_acts) begin
      figure_activates = activate_rates[0];
      for (int ch = 1; ch < 4; ch++) begin
        if (activate_rates[ch] < figure_activates) figure_activates = activate_rates[ch];
      end
      $display("FIGURE activates_per_kcycle %0d", figure_activates);
      if (figure_activates < activates_goal()) begin
        fail($sformatf("sustained hammer gives %0d ACTs per 1,000 cycles, under %0d", figure_activates, activates_goal()));
      end
    end
    if (measure_writes) begin
      for (int ch = 0; ch < 4; ch++) begin
        longint run;
        int rows_bursts = int'(dram_reg(ch, GEOMETRY)[22:16]) + 1;
        case (ch)
          0: run = u_dram0.write_run_max;
          1: run = u_dram1.write_run_max;
          2: run = u_dram2.write_run_max;
          default: run = u_dram3.write_run_max;
        endcase
        $display("ch%0d: wrlat %0d, longest run of back-to-back WRs %0d", ch, dram_reg(ch, TIMING2)[26:24], run);
        if (mask[ch] && run < rows_bursts) fail($sformatf("ch%0d: no row written at one WR per cycle", ch));
      end
    end
    if (measure_reads) begin
      figure_reads = 1000;
      for (int ch = 0; ch < 4; ch++) begin
        longint first, last, reads, rate;
        case (ch)
          0: begin first = u_dram0.phase_first_read; last = u_dram0.phase_last_read; reads = u_dram0.phase_reads; end
          1: begin first = u_dram1.phase_first_read; last = u_dram1.phase_last_read; reads = u_dram1.phase_reads; end
          2: begin first = u_dram2.phase_first_read; last = u_dram2.phase_last_read; reads = u_dram2.phase_reads; end
          default: begin first = u_dram3.phase_first_read; last = u_dram3.phase_last_read; reads = u_dram3.phase_reads; end
        endcase
        if (!mask[ch]) continue;
        rate = reads * 1000 / (last - first + 1);
        $display("ch%0d: %0d RDs in %0d DFI cycles of the read phase", ch, reads, last - first + 1);
        if (rate < figure_reads) figure_reads = rate;
      end
      $display("FIGURE reads_per_kcycle %0d", figure_reads);
      if (figure_reads < 900) fail($sformatf("read phase compares %0d beats per 1,000 cycles, under 900", figure_reads));
    end
  endtask

  // cases from the reference model
  logic [31:0] script [0:65535];

  task automatic check_counters(string where);
    logic [31:0] values [$];
    logic [31:0] refs;
    longint refs_before;
    for (int ch = 0; ch < 4; ch++) begin
      reg_read(ch, ACT_COUNT, 2, values);
      if (values.size() == 2) begin
        if (values[0] != 32'(dram_acts(ch))) begin
          fail($sformatf("%s: ch%0d ACT_COUNT %0d, the device saw %0d", where, ch, values[0], dram_acts(ch)));
        end
        if (records_lost ? values[1] < 32'(u_scoreboard.received_per_channel[ch])
                         : values[1] != 32'(u_scoreboard.received_per_channel[ch])) begin
          fail($sformatf("%s: ch%0d FLIP_COUNT %0d, the host got %0d", where, ch, values[1],
                         u_scoreboard.received_per_channel[ch]));
        end
      end

      // REFs may still fall due. The channel counts a REF when it decides it, a few cycles before
      // the device sees it, so one may be counted between the request and the response.
      refs_before = dram_refs(ch);
      reg_read1(ch, REF_COUNT, refs);
      if (refs < 32'(refs_before) || refs > 32'(dram_refs(ch))) begin
        fail($sformatf("%s: ch%0d REF_COUNT %0d, the device saw %0d to %0d", where, ch, refs, refs_before, dram_refs(ch)));
      end
    end
  endtask

  logic [15:0] skip_base [4][2];
  logic [31:0] noted [4];

  task automatic run_script(string name);
    int pc = 0;
    string path = {"tests/cases/", grade == GRADE_1333 ? "ddr3_1333/" : "", name, ".hex"};
    for (int i = 0; i < $size(script); i++) script[i] = 32'hFFFF_FFFF;
    $readmemh(path, script);
    $display("case %s", name);
    for (int ch = 0; ch < 4; ch++) begin
      `RHE_TB_ON_DRAM(ch, clear_data())
    end

    forever begin
      logic [31:0] op = script[pc];
      int ch = int'(op[21:20]);
      int bank = int'(op[18:16]);
      int row = int'(op[15:0]);
      pc++;
      case (op[31:24])
        8'h01: begin
          reg_write1(op[23:20], int'(op[8:0]), script[pc]);
          pc++;
        end
        8'h02: begin
          `RHE_TB_ON_DRAM(ch, program_flip(bank, row, int'(script[pc][16:7]), int'(script[pc][6:0])))
          pc++;
        end
        8'h03: begin
          u_dram0.threshold = int'(op[19:0]);
          u_dram1.threshold = int'(op[19:0]);
          u_dram2.threshold = int'(op[19:0]);
          u_dram3.threshold = int'(op[19:0]);
        end
        8'h04: run_phase(op[23:20], int'(op[1:0]), op[15:12], op[9], op[10], op[11]);
        8'h05: begin
          for (int i = 0; i < int'(op[15:0]); i++) begin
            u_scoreboard.add({script[pc], script[pc+1]});
            pc += 2;
          end
        end
        8'h06: begin
          expect_reg(ch, int'(op[8:0]), script[pc], script[pc+1]);
          pc += 2;
        end
        8'h07: begin
          if (dram_act_count(ch, bank, row) != int'(script[pc])) begin
            fail($sformatf("%s: ch%0d bank %0d row %h activated %0d times, expected %0d", name, ch, bank, row,
                           dram_act_count(ch, bank, row), script[pc]));
          end
          pc++;
        end
        8'h08: begin
          u_dram0.clear_acts();
          u_dram1.clear_acts();
          u_dram2.clear_acts();
          u_dram3.clear_acts();
        end
        8'h09: begin
          u_host.ready_percent = int'(op[7:0]);
          read_gap = int'(op[23:8]);
        end
        8'h0A: begin
          pause_delay = int'(script[pc]);
          pause_length = int'(script[pc+1]);
          pc += 2;
        end
        8'h0B: begin
          u_dram0.round_trip = int'(op[3:0]);
          u_dram1.round_trip = int'(op[7:4]);
          u_dram2.round_trip = int'(op[11:8]);
          u_dram3.round_trip = int'(op[15:12]);
        end
        8'h0C: begin
          if (dram_rows(ch) != int'(script[pc])) begin
            fail($sformatf("%s: ch%0d activated %0d distinct rows, expected %0d", name, ch, dram_rows(ch), script[pc]));
          end
          pc++;
        end
        8'h0D: begin
          logic [31:0] value;
          reg_read1(ch, int'(op[8:0]), value);
          if ((value != 0) != script[pc][0]) begin
            fail($sformatf("%s: ch%0d register %h reads %0d, expected %s", name, ch, op[8:0], value,
                           script[pc][0] ? "nonzero" : "zero"));
          end
          pc++;
        end
        8'h0E: begin
          `RHE_TB_ON_DRAM(ch, program_flip_row(bank, row))
        end
        8'h0F: host_reset_in_phase = 1;
        8'h10: begin
          for (int c = 0; c < 4; c++) begin
            logic [31:0] values [$];
            reg_read(c, SKIP_EDGE, 2, values);
            if (values.size() == 2) skip_base[c] = '{values[0][15:0], values[1][15:0]};
          end
        end
        8'h11: begin
          logic [31:0] values [$];
          reg_read(ch, SKIP_EDGE, 2, values);
          if (values.size() == 2) begin
            logic [15:0] edge_count = values[0][15:0] - skip_base[ch][0];
            logic [15:0] repaired_count = values[1][15:0] - skip_base[ch][1];
            if (edge_count != script[pc][15:0] || repaired_count != script[pc+1][15:0]) begin
              fail($sformatf("%s: ch%0d skipped %0d edge and %0d repaired neighbors, expected %0d and %0d", name, ch,
                             edge_count, repaired_count, script[pc], script[pc+1]));
            end
          end
          pc += 2;
        end
        8'h12: reg_read1(ch, int'(op[8:0]), noted[ch]);
        8'h13: begin
          logic [31:0] value;
          longint rise;
          reg_read1(ch, int'(op[8:0]), value);
          rise = longint'(value) - longint'(noted[ch]);
          $display("%s: ch%0d register %h rose by %0d", name, ch, op[8:0], rise);
          if (rise < longint'(script[pc]) || rise > longint'(script[pc+1])) begin
            fail($sformatf("%s: ch%0d register %h rose by %0d, expected %0d to %0d", name, ch, op[8:0], rise,
                           script[pc], script[pc+1]));
          end
          pc += 2;
        end
        8'hFF: break;
        default: begin
          fail($sformatf("%s: bad case word %h at %0d", name, op, pc - 1));
          break;
        end
      endcase
    end
    check_counters(name);
  endtask

  // tests

  task automatic test_workload();
    bring_up();
    run_script("workload");
  endtask

  // Channel 0 alone reads two rows of four bursts back inverted, 1,024 records. The host leaves
  // them in the result buffer and polls the status word, whose record count must rise by at
  // least half a record a DFI cycle. Then the records are read and checked as usual.
  task automatic flip_drain_rate();
    logic [31:0] values [$];
    logic [31:0] status;
    logic [31:0] seed = 32'h2468_ACE1;
    int victims [2][2] = '{'{2, 16'h1357}, '{5, 16'h2468}};
    int count;
    int first_count = -1;
    int last_count = -1;
    longint first_cycle;
    longint last_cycle;
    int polls = 0;
    int loops = 0;
    real rate;

    reg_write1(4'h1, REFRESH, 32'h0);
    reg_write1(4'h1, OPEN_LIMIT, reset_value(OPEN_LIMIT));
    reg_write1(4'h1, GEOMETRY, (32'd3 << 16) | 32'd16);
    reg_write1(4'h1, PATTERN, 32'd3);
    reg_write1(4'h1, SEED, seed);
    for (int a = REMAP_XOR; a <= SWIZZLE_HI; a++) reg_write1(4'h1, a, reset_value(a));
    for (int k = 0; k < 16; k++) values.push_back(32'h0);
    reg_write(4'h1, OVERRIDE_LOG, values);
    values.delete();
    foreach (victims[v]) values.push_back(list_entry(victims[v][0], victims[v][1], 1));
    reg_write(4'h1, LIST_BASE, values);
    reg_write1(4'h1, LIST, 32'h0000_0100);
    u_dram0.clear_data();
    run_phase(4'h1, PHASE_WRITE);
    reg_write1(4'h1, PATTERN, 32'h13);

    foreach (victims[v]) begin
      for (int column = 0; column < 32; column += 8) begin
        logic [127:0] beat = ~pattern_beat(3, seed, victims[v][1], column);
        for (int b = 0; b < 128; b++) begin
          u_scoreboard.add({2'd0, 3'(victims[v][0]), 16'(victims[v][1]), 10'(column), 7'(b), beat[b], 25'd0});
        end
      end
    end

    u_dram0.begin_phase(PHASE_READ);
    u_scoreboard.new_phase();
    u_host.send_word(header(OP_START, 4'h1, 0, PHASE_READ));
    do begin
      read_status(status);
      count = int'(status[15:6]);
      polls++;
      if (first_count < 0 && count >= 32) begin
        first_count = count;
        first_cycle = u_dram0.cycle;
      end
      if (first_count >= 0 && count <= 480) begin
        last_count = count;
        last_cycle = u_dram0.cycle;
      end
    end while (count < 480 && polls < 2000);
    if (last_count - first_count < 200) begin
      fail($sformatf("ch0 flip records: the result buffer rose only from %0d to %0d records", first_count, last_count));
    end else begin
      rate = real'(last_count - first_count) / real'(last_cycle - first_cycle);
      $display("ch0 flip records reach the result buffer at %0.3f a DFI cycle (%0d in %0d cycles)", rate,
               last_count - first_count, last_cycle - first_cycle);
      if (rate < 0.5) fail($sformatf("ch0 flip records reach the result buffer at %0.3f a DFI cycle, under 0.5", rate));
    end

    // drain
    forever begin
      loops++;
      read_results(31, count);
      if (count > 0) continue;
      read_status(status);
      if (status[4:0] == 0 && status[15:6] == 0 && u_scoreboard.expected_left == 0) break;
      if (loops > 5000) begin
        fail("read phase of the drain test never finished");
        break;
      end
      host_cycles(20);
    end
    u_dram0.end_phase();
    u_scoreboard.check_complete("drain rate read phase");
    check_counters("drain rate");
  endtask

  // Both runs overrun the mismatch buffer in channel 0, so some restart there must have been timed
  task automatic report_restarts();
    $display("restarts after a rewind timed: %0d %0d %0d %0d", u_dram0.restarts_checked, u_dram1.restarts_checked,
             u_dram2.restarts_checked, u_dram3.restarts_checked);
    if (u_dram0.restarts_checked == 0) fail("no restart after a rewind was timed in ch0");
  endtask

  task automatic test_flips();
    bring_up();
    run_script("flips");
    flip_drain_rate();
    report_restarts();
  endtask

  task automatic test_invert();
    bring_up();
    run_script("invert");
    report_restarts();
  endtask

  // With row_bits 11, neighbors in the upper half of the rows (bit 10 set) are ordinary rows, and
  // only those past row 0x7FF are edges. Victim 0x400 of bank 1 has all four neighbors, victim
  // 0x7FF of bank 2 only the two below it.
  task automatic odd_row_bits();
    logic [31:0] entries [$];
    logic [31:0] values [$];
    logic [15:0] edge_base [4];
    int rows [6] = '{'h3FE, 'h3FF, 'h401, 'h402, 'h7FD, 'h7FE};
    restore_registers();
    reg_write1(4'hF, GEOMETRY, 32'h0000_010B);
    entries = '{{3'd1, 16'h0400, 13'd2}, {3'd2, 16'h07FF, 13'd2}};
    reg_write(4'hF, LIST_BASE, entries);
    reg_write1(4'hF, LIST, 32'h0000_0100);
    for (int ch = 0; ch < 4; ch++) begin
      reg_read(ch, SKIP_EDGE, 1, values);
      edge_base[ch] = values.size() == 1 ? values[0][15:0] : 16'd0;
      `RHE_TB_ON_DRAM(ch, clear_acts())
    end
    run_phase(4'hF, PHASE_HAMMER);
    for (int ch = 0; ch < 4; ch++) begin
      foreach (rows[i]) begin
        int bank = i < 4 ? 1 : 2;
        if (dram_act_count(ch, bank, rows[i]) != 2) begin
          fail($sformatf("row_bits 11: ch%0d bank %0d row %h activated %0d times, expected 2", ch, bank, rows[i],
                         dram_act_count(ch, bank, rows[i])));
        end
      end
      if (dram_rows(ch) != 6) fail($sformatf("row_bits 11: ch%0d activated %0d distinct rows, expected 6", ch, dram_rows(ch)));
      reg_read(ch, SKIP_EDGE, 1, values);
      if (values.size() == 1 && values[0][15:0] - edge_base[ch] != 16'd2) begin
        fail($sformatf("row_bits 11: ch%0d skipped %0d edge neighbors, expected 2", ch, values[0][15:0] - edge_base[ch]));
      end
    end
    check_counters("row_bits 11");
  endtask

  task automatic test_remap();
    bring_up();
    run_script("remap");
    run_script("repair");
    odd_row_bits();
  endtask

  task automatic wait_own_ref(output longint at);
    longint previous = dram_refs(0);
    int waited = 0;
    while (dram_refs(0) == previous && waited < 1000) begin
      @(posedge dfi_clk);
      waited++;
    end
    if (dram_refs(0) == previous) fail($sformatf("ch0 issued no REF in 1,000 cycles with tREFI %0d", dram_reg(0, REFRESH)[15:0]));
    at = u_dram0.last_ref_cycle;
  endtask

  // The mode register set of a bring-up and a ZQCL, sent back to back while REFs fall due every 60
  // to 120 cycles. Each write must reach the DFI bus once and in order, even when a REF and its
  // tRFC hold the first one back.
  task automatic raw_sequence_under_refresh();
    int order [4] = '{2, 3, 1, 0};
    int failed = 0;
    for (int round = 0; round < 12; round++) begin
      int errors_before = total_errors();
      for (int ch = 0; ch < 4; ch++) begin
        reg_write1(4'(1 << ch), REFRESH, 32'(60 + (round * 17 + ch * 29) % 61));
      end
      dfi_cycles((round * 37) % 120);
      for (int ch = 0; ch < 4; ch++) begin
        foreach (order[i]) dram_expect_raw(ch, 3'b000, order[i], mode_register(grade, order[i]));
        dram_expect_raw(ch, 3'b110, 0, 16'h0400);
      end
      foreach (order[i]) reg_write1(4'hF, RAW_CMD, raw_word(3'b000, order[i], mode_register(grade, order[i])), 0);
      reg_write1(4'hF, RAW_CMD, raw_word(3'b110, 0, 16'h0400), 0);
      wait_raw_done(4'hF, "a mode register sequence", 2000);
      dfi_cycles(70);
      if (total_errors() != errors_before) failed++;
    end
    $display("mode register sequences under refresh: errors in %0d of 12 rounds", failed);
  endtask

  // Raw MRS, ZQCS, ZQCL and REF, each landing 1 to 24 cycles before a REF of channel 0 falls due,
  // then raw ACT and PRE pairs around that REF. The other channels start their REF timers a few
  // cycles apart, so the same writes land elsewhere in their periods. The channel must hold its
  // REF for each command's wait, and while a raw ACT's row is open.
  task automatic raw_commands_near_refresh();
    int refi = int'(dram_reg(0, TIMING2)[8:0]) / 4 + 60;
    int ras_cycles = (int'(dram_reg(0, TIMING0)[21:16]) + 3) / 4;
    logic [2:0] codes [4] = '{3'b000, 3'b110, 3'b110, 3'b001};
    int banks [4] = '{1, 0, 0, 0};
    logic [15:0] addresses [4];
    longint last_ref;
    longint start;
    int latency;
    int pairs_failed = 0;
    addresses = '{mode_register(grade, 1), 16'h0000, 16'h0400, 16'h0ABC};
    for (int ch = 0; ch < 4; ch++) begin
      reg_write1(4'(1 << ch), REFRESH, 32'(refi));
      dfi_cycles(5);
    end

    // write-to-bus latency of a raw NOP, clear of any REF and its tRFC
    wait_own_ref(last_ref);
    dfi_cycles(int'(dram_reg(0, TIMING2)[8:0]) / 4 + 4);
    dram_expect_raw(0, 3'b111, 0, 16'h0000);
    start = u_dram0.cycle;
    reg_write1(4'h1, RAW_CMD, raw_word(3'b111, 0, 16'h0000), 0);
    wait_raw_done(4'h1, "a NOP");
    latency = int'(u_dram0.cycle - start);
    $display("RAW_CMD reaches the DFI bus %0d cycles after its write, tREFI %0d", latency, refi);

    wait_own_ref(last_ref);
    foreach (codes[k]) begin
      int failed = 0;
      for (int lead = 1; lead <= 24; lead++) begin
        int errors_before = total_errors();
        while (u_dram0.cycle < last_ref + refi - lead - latency) @(posedge dfi_clk);
        for (int ch = 0; ch < 4; ch++) dram_expect_raw(ch, codes[k], banks[k], addresses[k]);
        reg_write1(4'hF, RAW_CMD, raw_word(codes[k], banks[k], addresses[k]), 0);
        wait_raw_done(4'hF, "a command near a REF");
        dfi_cycles(80);
        wait_own_ref(last_ref);
        if (total_errors() != errors_before) failed++;
      end
      $display("raw %s near a REF: errors in %0d of 24 cases", u_dram0.describe({codes[k], 3'(banks[k]), addresses[k]}), failed);
    end

    for (int lead = 1; lead <= 24; lead++) begin
      int errors_before = total_errors();
      int bank = lead % 8;
      logic [15:0] row = 16'h0100 + 16'(lead);
      logic [15:0] close = lead % 3 == 0 ? 16'h0400 : 16'h0000;
      while (u_dram0.cycle < last_ref + refi - lead - latency) @(posedge dfi_clk);
      for (int ch = 0; ch < 4; ch++) dram_expect_raw(ch, 3'b011, bank, row);
      reg_write1(4'hF, RAW_CMD, raw_word(3'b011, bank, row), 0);
      wait_raw_done(4'hF, "an ACT near a REF");
      dfi_cycles(ras_cycles);
      for (int ch = 0; ch < 4; ch++) dram_expect_raw(ch, 3'b010, bank, close);
      reg_write1(4'hF, RAW_CMD, raw_word(3'b010, bank, close), 0);
      wait_raw_done(4'hF, "a PRE near a REF");
      dfi_cycles(40);
      wait_own_ref(last_ref);
      if (total_errors() != errors_before) pairs_failed++;
    end
    $display("raw ACT and PRE around a REF: errors in %0d of 24 pairs", pairs_failed);
  endtask

  // Three ZQCLs to channel 1 keep both of its cfg credits for a tZQoper each. A REG_READ of
  // channel 0 sent behind them waits for no credit of channel 1, so it must be answered while
  // channel 1 still holds its second ZQCL.
  task automatic read_beside_raw_queue();
    logic [31:0] value;
    for (int i = 0; i < 3; i++) begin
      dram_expect_raw(1, 3'b110, 0, 16'h0400);
      reg_write1(4'h2, RAW_CMD, raw_word(3'b110, 0, 16'h0400), 0);
    end
    reg_read1(0, PARAMS, value);
    $display("REG_READ of ch0 answered with %0d of ch1's three ZQCLs still to come", dram_raw_left(1));
    if (dram_raw_left(1) < 2) fail("a REG_READ of ch0 waited for the RAW_CMD writes queued in ch1");
    wait_raw_done(4'h2, "three ZQCLs", 600);
  endtask

  task automatic test_refresh();
    bring_up();
    run_script("refresh");
    raw_sequence_under_refresh();
    raw_commands_near_refresh();
    reg_write1(4'hF, REFRESH, 32'h0);
    dfi_cycles(100);
    read_beside_raw_queue();
    check_counters("raw commands");
  endtask

  task automatic test_wrlat();
    bring_up();
    run_script("wrlat");
  endtask

  // Status word fields: channel busy, sequencer busy, refused, records, dropped, refused count
  task automatic expect_dropped(int count, string where);
    logic [31:0] status;
    read_status(status);
    if (int'(status[23:16]) != count) fail($sformatf("%s: status counts %0d dropped headers, expected %0d", where, status[23:16], count));
  endtask

  task automatic test_packet();
    logic [31:0] empty [$];
    logic [31:0] values [$];
    logic [31:0] value;
    int dropped = 0;
    bring_up(.check_reset_timings(1));
    u_host.gap_percent = 30;
    u_host.ready_percent = 60;
    reg_write1(4'hF, SEED, 32'h0000_0001);
    expect_reg(2, SEED, 32'h0000_0001);

    // register block read
    reg_read(1, TIMING0, 3, values);
    for (int i = 0; i < values.size(); i++) begin
      if (values[i] != grade_value(grade, TIMING0 + i)) fail($sformatf("TIMING%0d reads %h", i, values[i]));
    end

    // bad sync byte: the header is dropped and its payload is hunted away
    value = header(OP_REG_WRITE, 4'hF, 1, SEED);
    value[31:24] = 8'hA4;
    value[2:0] = header_check(value);
    u_host.send_word(value);
    u_host.send_word(32'h1111_1111);
    expect_framing_lost("bad sync");
    dropped++;
    u_host.send_resync();
    expect_reg(0, SEED, 32'h0000_0001);

    // bad check bits
    for (int i = 0; i < 3; i++) begin
      value = header(OP_REG_WRITE, 4'hF, 1, SEED);
      value[i] = ~value[i];
      u_host.send_word(value);
      u_host.send_word(32'h2222_2222);
      expect_framing_lost("bad check bit");
      dropped++;
      u_host.send_resync();
    end
    expect_reg(3, SEED, 32'h0000_0001);

    // invalid opcodes and an invalid register read
    u_host.send_word(header(3'd6, 4'h1, 0, 0));
    expect_framing_lost("opcode 6");
    dropped++;
    u_host.send_resync();
    u_host.send_word(header(3'd7, 4'h1, 0, 0));
    expect_framing_lost("opcode 7");
    dropped++;
    u_host.send_resync();
    u_host.send_word(header(OP_REG_READ, 4'h3, 1, SEED));
    expect_framing_lost("register read of two channels");
    dropped++;
    u_host.send_resync();
    u_host.send_word(header(OP_REG_READ, 4'h1, 0, SEED));
    expect_framing_lost("register read of length 0");
    dropped++;
    u_host.send_resync();
    expect_dropped(dropped, "after invalid headers");

    // Wrong length: the second payload word is dropped, and the word after it is a valid
    // header (a list entry of bank 5, row 0x2800 to 0x2FFF) that the hunt must discard.
    u_host.send_word(header(OP_REG_WRITE, 4'hF, 1, SEED));
    u_host.send_word(32'h0000_1234);
    u_host.send_word(32'h1234_5678);
    u_host.send_word(header(OP_REG_WRITE, 4'hF, 1, SEED));
    u_host.send_word(32'hDEAD_0001);
    u_host.send_word(header(OP_START, 4'hF, 0, PHASE_HAMMER));
    expect_framing_lost("word after a short packet");
    dropped++;
    host_cycles(200);
    if (u_host.received.size() != 0) fail("a discarded header produced a response");
    u_host.send_resync();
    for (int ch = 0; ch < 4; ch++) expect_reg(ch, SEED, 32'h0000_1234);
    expect_dropped(dropped, "after a short packet");

    // Hunt: 63 resync words and a header are discarded, 64 then frame the next header.
    u_host.send_word(32'h0BAD_0BAD);
    expect_framing_lost("bad word before a short resync run");
    dropped++;
    repeat (RESYNC_RUN - 1) u_host.send_word(RESYNC_WORD);
    u_host.send_word(header(OP_REG_WRITE, 4'hF, 1, SEED));
    u_host.send_word(32'h5555_5555);
    u_host.send_resync();
    expect_reg(0, SEED, 32'h0000_1234);

    // A 65th resync word stands where a header is expected.
    u_host.send_word(32'h0BAD_0BAD);
    expect_framing_lost("bad word");
    dropped++;
    repeat (RESYNC_RUN + 1) u_host.send_word(RESYNC_WORD);
    expect_framing_lost("resync word in place of a header");
    dropped++;
    u_host.send_resync();
    expect_dropped(dropped, "after hunting");
    for (int ch = 0; ch < 4; ch++) begin
      if (dram_acts(ch) != 0) fail($sformatf("ch%0d issued ACTs although no start was accepted", ch));
    end

    // a long write in one packet, and a status word
    values.delete();
    for (int i = 0; i < 63; i++) values.push_back(list_entry(i % 8, 16'h0400 + i, i + 1));
    reg_write(4'hF, LIST_BASE, values);
    reg_write1(4'h4, SEED, 32'hCAFE_0002);
    expect_reg(2, SEED, 32'hCAFE_0002);
    expect_reg(1, SEED, 32'h0000_1234);
    check_counters("packet");
  endtask

  task automatic test_victims();
    logic [31:0] values [$];
    logic [31:0] params;
    logic [31:0] status;
    int victims;
    longint commands;
    bring_up();
    reg_write1(4'hF, GEOMETRY, (32'd3 << 16) | (32'd1 << 8) | 32'd16);

    reg_read1(0, PARAMS, params);
    victims = int'(params[7:0]);
    $display("PARAMS %h: %0d victims per bank", params, victims);
    if (victims < 4 || victims > 12) fail($sformatf("VICTIMS_PER_BANK %0d outside 4 to 12", victims));
    if (params[11:8] != 4 || params[27:16] != 256) fail($sformatf("PARAMS reads %h", params));
    for (int ch = 1; ch < 4; ch++) expect_reg(ch, PARAMS, params);

    // one victim too many in bank 0
    values.delete();
    for (int i = 0; i <= victims; i++) values.push_back(list_entry(0, 16'h0800 * i + 16'h0100, 2));
    values.push_back(list_entry(1, 16'h0100, 2));
    reg_write(4'h1, LIST_BASE, values);
    reg_write1(4'h1, LIST, {16'd0, 8'(victims + 1), 8'd0});
    run_phase(4'h1, PHASE_WRITE, 4'h1);
    expect_reg(0, ERROR, 32'h1 << TOO_MANY_VICTIMS);
    expect_reg(0, STATUS, 32'h0, 32'h1);
    reg_write1(4'h1, ERROR, 32'h3F);
    expect_reg(0, ERROR, 32'h0);

    // exactly V victims, one listed twice
    values.delete();
    for (int i = 0; i < victims; i++) values.push_back(list_entry(0, 16'h0800 * i + 16'h0100, 2));
    values.push_back(list_entry(0, 16'h0100, 2));
    values.push_back(list_entry(1, 16'h0100, 2));
    reg_write(4'h1, LIST_BASE, values);
    reg_write1(4'h1, LIST, {16'd0, 8'(victims + 1), 8'd0});
    commands = dram_commands(0);
    run_phase(4'h1, PHASE_WRITE);
    if (dram_commands(0) == commands) fail("write phase with V victims in a bank issued no commands");
    expect_reg(0, STATUS, {16'd0, 8'(victims + 1), 8'd0}, 32'h0000_FF01);
    expect_reg(0, ERROR, 32'h0);

    // reserved kind
    commands = dram_commands(0);
    u_host.send_word(header(OP_START, 4'h1, 0, 3));
    host_cycles(200);
    if (dram_commands(0) != commands) fail("kind 3 issued commands");
    expect_reg(0, ERROR, 32'h1 << BAD_KIND);
    reg_write1(4'h1, ERROR, 32'h3F);

    // conflicts while a long hammer phase runs in channel 1
    values.delete();
    for (int bank = 0; bank < 8; bank++) values.push_back(list_entry(bank, 16'h2000 + bank, 400));
    reg_write(4'h2, LIST_BASE, values);
    reg_write1(4'h2, LIST, 32'h0000_0700);
    reg_write1(4'h2, SEED, 32'h0000_0077);
    u_host.send_word(header(OP_START, 4'h2, 0, PHASE_HAMMER));
    u_dram1.begin_phase(PHASE_HAMMER);
    host_cycles(100);
    u_host.send_word(header(OP_START, 4'h1, 0, PHASE_READ));
    host_cycles(50);
    read_status(status);
    if (!status[4] || !status[1]) fail($sformatf("status %h does not show channel 1 busy", status));
    if (!status[5] || status[31:24] != 1) fail($sformatf("status %h does not show one refused start", status));
    reg_write1(4'h2, SEED, 32'h0000_0099, 0);
    reg_write1(4'h2, RAW_CMD, {16'h0000, 9'd0, 3'd0, 1'b0, 3'b000}, 0);
    expect_reg(1, SEED, 32'h0000_0077);
    expect_reg(1, ERROR, (32'h1 << WRITE_WHILE_BUSY) | (32'h1 << RAW_WHILE_BUSY));
    reg_write1(4'h2, ERROR, 32'h3F);
    expect_reg(1, ERROR, 32'h0);
    if (dram_acts(0) != 0 && u_dram0.phase_reads != 0) fail("the refused read phase ran in channel 0");
    do begin
      host_cycles(200);
      read_status(status);
    end while (status[4]);
    u_dram1.end_phase();
    read_status(status);
    check_counters("victims");
    run_script("slots");
  endtask

  // Readable fields of each rw register
  function automatic logic [31:0] register_fields(int address);
    case (address)
      TIMING0, TIMING1: return 32'h3F3F_3F3F;
      TIMING2:          return 32'h070F_01FF;
      REFRESH:          return 32'h0001_FFFF;
      OPEN_LIMIT:       return 32'h0000_FFFF;
      GEOMETRY:         return 32'h007F_011F;
      PATTERN:          return 32'h0000_0013;
      LIST:             return 32'h000F_FFFF;
      REMAP_XOR:        return 32'h0000_FFFF;
      INIT:             return 32'h0000_001F;
      default: begin
        if (address >= OVERRIDE_PHY) return 32'h0001_FFFF;
        if (address >= OVERRIDE_LOG) return 32'h8000_FFFF;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  function automatic logic [31:0] register_value(int ch, int address, int round);
    logic [31:0] value = xorshift(32'h9E37_79B9 ^ 32'((round * 4 + ch) * 128 + address + 1));
    if (address == INIT) return 32'h0000_000D | (32'(ch[0] ^ round[0]) << 4);

    // tREFI stays above the length of the test, so that no REF falls due with these timings
    if (address == REFRESH) return value | 32'h0000_8000;
    return value;
  endfunction

  // every rw register of a channel, ascending, then each one read back
  task automatic check_register_file(int ch, int round);
    logic [31:0] values [$];
    logic [31:0] written [int];
    logic [31:0] expected;
    int blocks [3][2] = '{'{TIMING0, SWIZZLE_HI}, '{INIT, INIT}, '{OVERRIDE_LOG, OVERRIDE_PHY + 15}};
    foreach (blocks[i]) begin
      values.delete();
      for (int a = blocks[i][0]; a <= blocks[i][1]; a++) begin
        written[a] = register_value(ch, a, round);
        values.push_back(written[a]);
      end
      reg_write(4'(1 << ch), blocks[i][0], values);
    end
    foreach (blocks[i]) begin
      reg_read(ch, blocks[i][0], blocks[i][1] - blocks[i][0] + 1, values);
      foreach (values[k]) begin
        int a = blocks[i][0] + k;
        expected = written[a] & register_fields(a);
        if (a == INIT) expected[1] = 1'b1;
        if (values[k] !== expected) begin
          fail($sformatf("ch%0d register %h reads %h after a write of %h, expected %h", ch, a, values[k], written[a], expected));
        end
      end
    end
  endtask

  // Back to reset values and the grade's timings, so that later phases see a valid remap and sane timing.
  task automatic restore_registers();
    for (int a = TIMING0; a <= SWIZZLE_HI; a++) reg_write1(4'hF, a, grade_value(grade, a));
    reg_write1(4'hF, INIT, 32'h0000_000D);
    for (int a = OVERRIDE_LOG; a < OVERRIDE_PHY + 16; a++) reg_write1(4'hF, a, 32'h0);
  endtask

  task automatic test_registers();
    logic [31:0] values [$];
    logic [31:0] status;
    bring_up();

    // register file of each channel, twice with other values
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < 4; ch++) check_register_file(ch, round);
    end

    // A long write to one channel and a read right behind it, each queued behind a read that
    // waits for the host: the write then leaves at the rate of that channel's credits, and the
    // read must wait for them too. The neighbor's read follows the same way.
    for (int ch = 0; ch < 4; ch++) begin
      for (int round = 2; round < 4; round++) begin
        int target = round == 2 ? ch : ch ^ 1;
        logic [31:0] written [$];
        logic [31:0] head;
        logic [31:0] payload [$];
        bit ok;
        for (int a = OVERRIDE_LOG; a < OVERRIDE_PHY + 16; a++) written.push_back(register_value(ch, a, round));
        u_host.reading_paused = 1;
        u_host.send_word(header(OP_REG_READ, 4'(1 << (ch ^ 2)), 32, OVERRIDE_LOG));
        background++;
        fork
          begin
            reg_write(4'(1 << ch), OVERRIDE_LOG, written);
            u_host.send_word(header(OP_REG_READ, 4'(1 << target), 32, OVERRIDE_LOG));
            background--;
          end
        join_none
        host_cycles(200);
        u_host.reading_paused = 0;
        while (background > 0) @(posedge host_clk);
        u_host.wait_response(head, payload, ok);
        if (!ok || payload.size() != 32) fail($sformatf("ch%0d: no full response to the waiting read", ch ^ 2));
        u_host.wait_response(head, payload, ok);
        if (!ok || payload.size() != 32) begin
          fail($sformatf("ch%0d: no full response to a read behind a long write to ch%0d", target, ch));
        end else begin
          foreach (payload[k]) begin
            logic [31:0] expected = register_value(target, OVERRIDE_LOG + k, target == ch ? round : target < ch ? 3 : 1);
            expected &= register_fields(OVERRIDE_LOG + k);
            if (payload[k] !== expected) begin
              fail($sformatf("ch%0d register %h reads %h behind a long write to ch%0d, expected %h", target,
                             OVERRIDE_LOG + k, payload[k], ch, expected));
            end
          end
        end
      end
    end

    // ERROR is served while a phase runs and sets no error itself, nor does a read-only register.
    restore_registers();
    reg_write1(4'hF, GEOMETRY, (32'd1 << 16) | (32'd1 << 8) | 32'd16);
    values.delete();
    for (int bank = 0; bank < 8; bank++) values.push_back(list_entry(bank, 16'h2400 + 16'h11 * bank, 300));
    reg_write(4'hF, LIST_BASE, values);
    reg_write1(4'hF, LIST, 32'h0000_0700);
    for (int ch = 0; ch < 4; ch++) begin
      `RHE_TB_ON_DRAM(ch, begin_phase(PHASE_HAMMER))
    end
    u_host.send_word(header(OP_START, 4'hF, 0, PHASE_HAMMER));
    host_cycles(100);
    for (int ch = 0; ch < 4; ch++) begin
      reg_write1(4'(1 << ch), ERROR, 32'h0000_003F, 0);
      reg_write1(4'(1 << ch), STATUS, 32'hFFFF_FFFF, 0);
      reg_write1(4'(1 << ch), PARAMS, 32'hFFFF_FFFF, 0);
      expect_reg(ch, ERROR, 32'h0);
      expect_reg(ch, STATUS, 32'h1, 32'h1);
    end
    reg_write1(4'h5, OVERRIDE_PHY + 15, 32'h0000_1234, 0);
    values.delete();
    values.push_back(list_entry(7, 16'h0100, 1));
    reg_write(4'hA, LIST_BASE + 200, values, 0);
    for (int ch = 0; ch < 4; ch++) begin
      expect_reg(ch, ERROR, 32'h1 << WRITE_WHILE_BUSY);
      reg_write1(4'(1 << ch), ERROR, 32'h1 << WRITE_WHILE_BUSY, 0);
      expect_reg(ch, ERROR, 32'h0);
      expect_reg(ch, OVERRIDE_PHY + 15, 32'h0);
    end
    do begin
      host_cycles(200);
      read_status(status);
    end while (status[4]);
    for (int ch = 0; ch < 4; ch++) begin
      `RHE_TB_ON_DRAM(ch, end_phase())
      expect_reg(ch, STATUS, {16'd0, 8'd8, 5'd0, 2'(PHASE_HAMMER), 1'b0}, 32'h0000_FF07);
      expect_reg(ch, ERROR, 32'h0);
    end
    check_counters("registers");
  endtask

  // Stream status requests while a long hammer phase runs, then reset one domain.
  task automatic start_long_hammer();
    logic [31:0] values [$];
    for (int bank = 0; bank < 8; bank++) values.push_back(list_entry(bank, 16'h3000 + 16'h10 * bank, 3000));
    reg_write(4'hF, LIST_BASE, values);
    reg_write1(4'hF, LIST, 32'h0000_0700);
    for (int ch = 0; ch < 4; ch++) begin
      `RHE_TB_ON_DRAM(ch, begin_phase(PHASE_HAMMER))
    end
    u_host.send_word(header(OP_START, 4'hF, 0, PHASE_HAMMER));
    dfi_cycles(1500);
  endtask

  task automatic reset_counts();
    u_dram0.act_total = 0;
    u_dram1.act_total = 0;
    u_dram2.act_total = 0;
    u_dram3.act_total = 0;
    u_dram0.ref_total = 0;
    u_dram1.ref_total = 0;
    u_dram2.ref_total = 0;
    u_dram3.ref_total = 0;
    u_scoreboard.received_per_channel = '{0, 0, 0, 0};
  endtask

  // A scan shift that begins while a hammer phase runs in every channel. The DFI controls must
  // stay clamped through the shift. Every domain's reset follows it, and the block must then come
  // up again and run a case cleanly.
  task automatic scan_during_hammer();
    int shift_cycles = $urandom_range(1200, 20);
    logic [31:0] values [$];
    start_long_hammer();
    u_host.reading_paused = 1;

    // A register write that the channels refuse while the phase runs is still reaching them when
    // the shift begins, so their input registers change during the shift.
    for (int i = 0; i < 32; i++) values.push_back($urandom);
    reg_write(4'hF, OVERRIDE_LOG, values, 0);

    // scan_mode changes while scan_clk is low, so that no clock mux makes an extra rising edge, and
    // while trace_clk is low, so that the pass-through checker's gated clock makes none either
    do begin
      @(negedge trace_clk);
      #0.5;
    end while (scan_clk);
    scan_mode = 1;
    scan_en = 1;
    $display("scan shift of %0d cycles at %0t", shift_cycles, $realtime);
    repeat (shift_cycles) begin
      @(negedge scan_clk);
      scan_in = 24'($urandom);
      check_dfi_reset_levels("scan shift");
    end
    @(negedge scan_clk);
    scan_en = 0;

    dfi_rst_n = 0;
    host_rst_n = 0;
    trace_rst_n = 0;
    u_host.abort = 1;
    for (int ch = 0; ch < 4; ch++) begin
      `RHE_TB_ON_DRAM(ch, end_phase())
      dram_reset_regs(ch);
    end
    #100;

    // Here scan_clk must be high for the same reason.
    do begin
      @(negedge trace_clk);
      #0.5;
    end while (!scan_clk);
    scan_mode = 0;
    scan_in = '0;
    #60;
    dfi_rst_n = 1;
    #7.1;
    host_rst_n = 1;
    #3.9;
    trace_rst_n = 1;
    dfi_cycles(8);
    check_dfi_reset_levels("after the scan shift and the resets");

    u_host.abort = 0;
    u_host.reading_paused = 0;
    u_host.received.delete();
    reset_counts();
    bring_up(1);
    reset_counts();
    run_script("small");
  endtask

  task automatic test_reset_dfi();
    logic [31:0] status;
    longint trace_before;
    realtime released;
    bring_up();
    start_long_hammer();

    // dfi_rst_n falls 0.2 ns before a host_clk edge while request words stream in
    fork
      forever u_host.send_word(header(OP_STATUS, 4'hF, 0, 0));
    join_none
    host_cycles(7);
    #9.8;
    trace_before = u_trace.compared;
    dfi_rst_n = 0;
    $display("dfi reset at %0t", $realtime);
    dfi_cycles(6);
    for (int i = 0; i < 40; i++) begin
      for (int ch = 0; ch < 4; ch++) begin
        if (dfi_cs_n[ch] !== 4'hF || dfi_wrdata_en[ch] !== 4'h0 || dfi_rddata_en[ch] !== 4'h0) begin
          fail($sformatf("ch%0d DFI command bus not deselected during the dfi reset", ch));
        end
      end
      @(posedge dfi_clk);
    end
    disable fork;
    u_host.host_in_valid = 0;
    u_host.abort = 1;
    for (int ch = 0; ch < 4; ch++) begin
      `RHE_TB_ON_DRAM(ch, end_phase())
    end
    reset_counts();
    #3.3;
    dfi_rst_n = 1;
    released = $realtime;

    // an access from the first host cycle after the release
    u_host.abort = 0;
    u_host.received.delete();
    u_host.send_word(RESYNC_WORD);
    $display("first word taken %0.1f ns after the dfi reset ended", $realtime - released);
    repeat (RESYNC_RUN - 1) u_host.send_word(RESYNC_WORD);
    host_cycles(20);
    u_host.received.delete();
    if (u_trace.compared - trace_before < 40) fail("pass-through stopped during the dfi reset");

    read_status(status);
    if (status[4:0] != 0 || status[15:6] != 0) fail($sformatf("status %h after the dfi reset", status));
    for (int ch = 0; ch < 4; ch++) begin
      expect_reg(ch, TIMING0, reset_value(TIMING0));
      expect_reg(ch, ACT_COUNT, 32'h0);
      expect_reg(ch, STATUS, 32'h0, 32'h1);
    end
    u_host.gap_percent = 0;
    bring_up(1, 0);
    reset_counts();
    run_script("small");
    scan_during_hammer();
  endtask

  task automatic test_reset_host();
    logic [31:0] status;
    logic [31:0] values [$];
    longint commands [4];
    bring_up();

    // host reset while records stream out during a read phase
    u_scoreboard.lenient = 1;
    run_script("hostreset");
    $display("%0d records reached the host around the host reset", u_scoreboard.received);
    if (u_scoreboard.received < 100) fail("record stream did not resume after the host reset");
    u_scoreboard.lenient = 0;

    // Host reset inside a hammer-list write. The rest of the packet arrives after the reset and
    // holds list entries that are valid headers; the hunt must discard all of them.
    for (int ch = 0; ch < 4; ch++) commands[ch] = dram_commands(ch);
    reg_write1(4'hF, SEED, 32'h0000_4444);
    values.delete();
    values.push_back(list_entry(1, 16'h0100, 5));
    values.push_back(list_entry(2, 16'h0200, 5));
    values.push_back(list_entry(3, 16'h0300, 5));
    values.push_back(header(OP_REG_WRITE, 4'hF, 1, SEED));
    values.push_back(list_entry(6, 16'h0600, 5));
    values.push_back(header(OP_START, 4'hF, 0, PHASE_HAMMER));
    values.push_back(header(OP_LIST_WRITE, 4'hF, 2, 0));
    values.push_back(list_entry(7, 16'h0700, 5));
    u_host.send_word(header(OP_LIST_WRITE, 4'hF, values.size(), 16));
    for (int i = 0; i < 3; i++) u_host.send_word(values[i]);
    #1.7;
    host_rst_n = 0;
    host_cycles(5);
    #0.9;
    host_rst_n = 1;
    for (int i = 3; i < values.size(); i++) u_host.send_word(values[i]);
    host_cycles(300);
    if (u_host.received.size() != 0) fail("list entries after a host reset produced a response");
    u_host.send_resync();
    for (int ch = 0; ch < 4; ch++) expect_reg(ch, SEED, 32'h0000_4444);
    read_status(status);
    if (status[4:0] != 0) fail($sformatf("status %h: a list entry started a phase", status));
    for (int ch = 0; ch < 4; ch++) begin
      if (dram_commands(ch) != commands[ch]) fail($sformatf("ch%0d issued commands after the host reset", ch));
    end
    check_counters("reset_host");
  endtask

  task automatic test_trace();
    bring_up();
    fork
      run_script("small");
      begin
        dfi_cycles(700);
        @(posedge trace_clk);
        #3.1;
        $display("trace reset at %0t", $realtime);
        trace_rst_n = 0;
        repeat (6) @(posedge trace_clk);
        #2.2;
        trace_rst_n = 1;
      end
    join
    if (u_trace.compared < 1000) fail("pass-through compared fewer than 1,000 cycles");
    if (u_trace.seen_high !== '1 || u_trace.seen_low !== '1) begin
      fail($sformatf("pass-through bits never high %h or never low %h", ~u_trace.seen_high, ~u_trace.seen_low));
    end
  endtask

  // One victim's exposure past 2**20 - 1, a long run outside sign-off that needs a larger +watchdog_us
  task automatic test_saturation();
    logic [31:0] acts;
    bring_up();
    run_script("saturation");
    reg_read1(0, ACT_COUNT, acts);
    $display("saturation: ch0 ACT_COUNT %0d, %0d record(s) received", acts, u_scoreboard.received);
  endtask

  // watchdog
  initial begin
    real watchdog_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    $display("BENCH ERROR watchdog expired after %0.0f us", watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // Tests
  // Each test runs in a process of its own, so that the simulator compiles it as a function of its
  // own. With every test in the main process, all their expanded task calls landed in one function
  // whose compile took most of the build time.
  bit test_start = 0;
  bit test_finished = 0;

  `define RHE_TB_TEST(name) \
    initial begin \
      wait (test_start); \
      if (test_name == `"name`") begin \
        test_``name(); \
        test_finished = 1; \
      end \
    end

  `RHE_TB_TEST(workload)
  `RHE_TB_TEST(flips)
  `RHE_TB_TEST(invert)
  `RHE_TB_TEST(remap)
  `RHE_TB_TEST(packet)
  `RHE_TB_TEST(reset_dfi)
  `RHE_TB_TEST(reset_host)
  `RHE_TB_TEST(trace)
  `RHE_TB_TEST(refresh)
  `RHE_TB_TEST(wrlat)
  `RHE_TB_TEST(victims)
  `RHE_TB_TEST(registers)
  `RHE_TB_TEST(saturation)

  initial begin
    wait (test_start);
    if (!(test_name inside {"workload", "flips", "invert", "remap", "packet", "reset_dfi", "reset_host",
                            "trace", "refresh", "wrlat", "victims", "registers", "saturation"})) begin
      fail($sformatf("unknown test %s", test_name));
      test_finished = 1;
    end
  end

  // main
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      u_dfi_clock.period = period;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    $display("test %s, dfi_clk period %0.3f ns", test_name, u_dfi_clock.period);
    grade = grade_of(u_dfi_clock.period);
    if (grade < 0) begin
      $display("BENCH ERROR no speed grade has a dfi_clk period of %0.3f ns", u_dfi_clock.period);
      $display("BENCH FAIL");
      $finish;
    end
    if (grade == GRADE_1333) $display("speed grade DDR3-1333: DDR3-1333 timings and cases");
    u_dram0.grade = grade;
    u_dram1.grade = grade;
    u_dram2.grade = grade;
    u_dram3.grade = grade;

    // The resets are released first and asserted later with the clocks running. The reset
    // synchronizers and the partition's reset register start at 0 in a two-state simulator,
    // and only a rising and then a falling reset gives every asynchronous clear an edge.
    #200;
    dfi_rst_n = 0;
    host_rst_n = 0;
    trace_rst_n = 0;
    #50;
    // Words that a design from a random start put out before its reset are not responses.
    u_host.received.delete();
    check_dfi_reset_levels("in reset");
    #33.7;
    dfi_rst_n = 1;
    #11.1;
    host_rst_n = 1;
    #5.3;
    trace_rst_n = 1;
    dfi_cycles(8);
    check_dfi_reset_levels("after reset");
    u_dram0.enabled = 1;
    u_dram1.enabled = 1;
    u_dram2.enabled = 1;
    u_dram3.enabled = 1;

    test_start = 1;
    wait (test_finished);

    if (u_trace.compared < 100) fail("pass-through checker compared too few cycles");
    $display("errors: bench %0d host %0d trace %0d scoreboard %0d devices %0d %0d %0d %0d",
             errors, u_host.errors, u_trace.errors, u_scoreboard.errors,
             u_dram0.errors, u_dram1.errors, u_dram2.errors, u_dram3.errors);
    $display("records received %0d, DFI cycles %0d", u_scoreboard.received, u_dram0.cycle);
    $display("FIGURE cycles %0d", u_dram0.cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
