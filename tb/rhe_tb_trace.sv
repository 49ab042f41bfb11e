// Pass-through driver and checker, both on the falling edge: a word driven before rising
// edge k is captured there and must be at the output after rising edge k + 1
module rhe_tb_trace (
  input  logic        clk,
  input  logic        trace_rst_n,
  output logic        trace_in_valid,
  output logic [95:0] trace_in_data,
  input  logic        trace_out_valid,
  input  logic [95:0] trace_out_data
);

  // After a trace reset the synchronizer holds the stages a few edges longer.
  localparam int RELEASE_EDGES = 4;

  int     errors = 0;
  longint compared = 0;
  longint matched_nonzero = 0;
  int     since_release = 0;
  bit     reset_seen = 0;
  logic [96:0] seen_high = '0;
  logic [96:0] seen_low = '0;
  logic [96:0] history [$];

  initial begin
    trace_in_valid = 0;
    trace_in_data = '0;
  end

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR %0t trace: %s", $realtime, message);
  endfunction

  always @(negedge clk) begin
    logic [96:0] observed;
    logic [96:0] expected;
    observed = {trace_out_valid, trace_out_data};
    history.push_back({trace_in_valid, trace_in_data});
    if (history.size() > 2) begin
      void'(history.pop_front());
    end

    if (trace_rst_n !== 1'b1) begin
      since_release = 0;
      reset_seen = 1;
      if (observed !== '0) fail("pass-through output is not 0 during its reset");
    end else begin
      since_release++;
      // A design from a random start is judged only once its reset has acted.
      if (reset_seen && history.size() == 2) begin
        expected = history[0];
        compared++;
        if (observed === expected) begin
          if (expected != '0) matched_nonzero++;
          seen_high |= observed;
          seen_low |= ~observed;
        end else if (!(since_release <= RELEASE_EDGES && observed === '0)) begin
          fail($sformatf("pass-through gave %h, expected %h", observed, expected));
        end
      end
    end

    // Every bit toggles, and valid is low now and then.
    trace_in_valid = $urandom_range(7) != 0;
    trace_in_data = {$urandom, $urandom, $urandom};
  end

  // The reset clears the stages at once.
  always @(negedge trace_rst_n) begin
    #0.1;
    if ({trace_out_valid, trace_out_data} !== '0) fail("pass-through output not cleared by trace_rst_n");
  end

endmodule
