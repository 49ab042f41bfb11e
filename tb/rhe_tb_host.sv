// Host stream driver and monitor: sends packet words, collects response words
module rhe_tb_host
  import rhe_tb_pkg::*;
(
  input  logic        clk,
  input  logic        host_rst_n,
  input  logic        dfi_rst_n,
  input  logic        scan_mode,
  output logic        host_in_valid,
  input  logic        host_in_ready,
  output logic [31:0] host_in_data,
  input  logic        host_out_valid,
  output logic        host_out_ready,
  input  logic [31:0] host_out_data
);

  int errors = 0;
  int gap_percent = 0;
  int ready_percent = 100;
  bit reading_paused = 0;
  bit abort = 0;
  longint words_sent = 0;
  longint words_received = 0;
  logic [31:0] received [$];

  realtime last_edge = 0;
  realtime host_reset_fall = -1;
  realtime scan_end = -1;
  int      dfi_reset_edges = 0;

  initial begin
    host_in_valid = 0;
    host_in_data = '0;
    host_out_ready = 0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t host: %s", $realtime, message);
  endfunction

  // Everything is driven and sampled at the falling edge: the port flops change only at the
  // rising edge, so a value seen there is the one the design samples at the next rising edge.
  task automatic send_word(logic [31:0] word);
    @(negedge clk);
    while (gap_percent > 0 && $urandom_range(99) < gap_percent) begin
      host_in_valid = 0;
      @(negedge clk);
    end
    host_in_valid = 1;
    host_in_data = word;
    while (host_in_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(posedge clk);
    #0.5;
    host_in_valid = 0;
    words_sent++;
    if (trace_words) $display("%0t host in  %h", $realtime, word);
  endtask

  task automatic send_resync();
    repeat (RESYNC_RUN) send_word(RESYNC_WORD);
  endtask

  task automatic wait_word(output logic [31:0] word, output bit ok, input int timeout_cycles = 20000);
    int waited = 0;
    ok = 0;
    while (received.size() == 0) begin
      @(posedge clk);
      waited++;
      if (abort || waited > timeout_cycles) return;
    end
    word = received.pop_front();
    ok = 1;
  endtask

  // one response: header and payload
  task automatic wait_response(output logic [31:0] head, output logic [31:0] payload [$], output bit ok,
                               input int timeout_cycles = 20000);
    logic [31:0] word;
    payload.delete();
    wait_word(head, ok, timeout_cycles);
    if (!ok) begin
      if (!abort) fail("no response");
      return;
    end
    if (!header_ok(head)) begin
      fail($sformatf("response header %h has a bad sync byte or check bits", head));
      ok = 0;
      return;
    end
    for (int i = 0; i < int'(head[16:11]); i++) begin
      wait_word(word, ok, timeout_cycles);
      if (!ok) begin
        if (!abort) fail($sformatf("response %h ended after %0d payload words", head, i));
        return;
      end
      payload.push_back(word);
    end
  endtask

  bit trace_words = 0;
  initial trace_words = $test$plusargs("trace_host");

  // Response stream. Ready is chosen first, because the rising edge after this falling edge
  // moves a word exactly when valid and the new ready are both 1. A held word must stay until
  // it is taken, unless a reset empties the stream.
  logic        held_valid = 0;
  logic [31:0] held_data;
  always @(negedge clk) begin
    if (held_valid && host_rst_n && dfi_rst_n && !scan_mode) begin
      if (host_out_valid !== 1'b1 || host_out_data !== held_data) begin
        fail("host_out_valid or host_out_data changed while host_out_ready was 0");
      end
    end
    host_out_ready = !reading_paused && $urandom_range(99) < ready_percent;
    if (host_out_valid === 1'b1 && host_out_ready === 1'b1) begin
      received.push_back(host_out_data);
      words_received++;
      if (trace_words) $display("%0t host out %h", $realtime, host_out_data);
    end
    held_valid = host_out_valid === 1'b1 && host_out_ready !== 1'b1 && host_rst_n && dfi_rst_n && !scan_mode;
    held_data = host_out_data;
  end

  // Ports stay closed during a reset of either domain. The host half learns of a dfi reset
  // through a two-flop synchronizer, so it gets three edges before it must close. While
  // scan_mode is 1 the design holds every reset inactive and its host side runs on scan_clk, so
  // nothing is checked, and a reset asserted then takes effect when scan_mode falls.
  always @(posedge clk) begin
    last_edge = $realtime;
  end

  always @(negedge scan_mode) begin
    scan_end = $realtime;
  end

  always @(negedge clk) begin
    dfi_reset_edges = dfi_rst_n || scan_mode ? 0 : dfi_reset_edges + 1;
    if (!scan_mode && (host_rst_n === 1'b0 || dfi_reset_edges > 3)) begin
      if (host_in_ready !== 1'b0) fail("host_in_ready is not 0 during a reset");
      if (host_out_valid !== 1'b0) fail("host_out_valid is not 0 during a reset");
    end
  end

  always @(negedge host_rst_n) begin
    host_reset_fall = $realtime;
  end

  // Host-side outputs move only on host_clk, or at once on the host reset. The check waits a
  // picosecond so that the edge bookkeeping of the same time step has run.
  always @(host_in_ready or host_out_valid or host_out_data) begin
    realtime changed = $realtime;
    bit in_scan = scan_mode;
    #0.001;
    if (changed > 100.0 && changed != last_edge && changed != host_reset_fall && changed != scan_end && !in_scan) begin
      fail($sformatf("host-side output changed at %0t, away from a host_clk edge", changed));
    end
  end

endmodule
