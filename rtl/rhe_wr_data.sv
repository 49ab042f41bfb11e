// Write data. Each WR's row and column enter an address queue when the WR is
// decided and leave it wrlat cycles later into the pattern generator, whose
// output register is the dfi_wrdata port register. With the command two plan
// cycles and the port register behind its decision, every beat lands exactly
// wrlat DFI cycles after its WR. Only addresses are queued, never beats.
module rhe_wr_data (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  input  logic         write_phase,
  input  logic [2:0]   wrlat,
  input  logic [1:0]   pattern_kind,
  input  logic [31:0]  seed,

  input  logic         wr_valid,
  input  logic [15:0]  wr_row,
  input  logic [9:0]   wr_col,

  output logic         wrdata_valid,
  output logic [127:0] wrdata,
  output logic         busy
);

  localparam int QUEUE_DEPTH = 5;
  localparam int DRAIN_DEPTH = QUEUE_DEPTH + 3;

  // Clock gate, held open until the last beat has left
  logic [3:0] drain;
  logic       gate_enable;
  logic       data_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (wr_valid) begin
      drain <= 4'(DRAIN_DEPTH);
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
    end
  end

  assign busy = drain != 4'd0;
  assign gate_enable = write_phase || busy;

  rhe_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Address queue, holding the burst of each column
  logic [2:0] unused_wr_col;

  assign unused_wr_col = wr_col[2:0];

  logic        queue_valid [QUEUE_DEPTH];
  logic [15:0] queue_row [QUEUE_DEPTH];
  logic [6:0]  queue_burst [QUEUE_DEPTH];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= 1'b0;
        queue_row[i] <= '0;
        queue_burst[i] <= '0;
      end
    end else begin
      queue_valid[0] <= wr_valid;
      queue_row[0] <= wr_row;
      queue_burst[0] <= wr_col[9:3];
      for (int i = 1; i < QUEUE_DEPTH; i++) begin
        queue_valid[i] <= queue_valid[i-1];
        queue_row[i] <= queue_row[i-1];
        queue_burst[i] <= queue_burst[i-1];
      end
    end
  end

  // Tap at wrlat; values above 4 act as 4
  logic [2:0]  tap;
  logic        tap_valid;
  logic [15:0] tap_row;
  logic [6:0]  tap_burst;

  assign tap = (wrlat > 3'd4) ? 3'd4 : wrlat;

  always_comb begin
    case (tap)
      3'd0: begin
        tap_valid = queue_valid[0];
        tap_row = queue_row[0];
        tap_burst = queue_burst[0];
      end
      3'd1: begin
        tap_valid = queue_valid[1];
        tap_row = queue_row[1];
        tap_burst = queue_burst[1];
      end
      3'd2: begin
        tap_valid = queue_valid[2];
        tap_row = queue_row[2];
        tap_burst = queue_burst[2];
      end
      3'd3: begin
        tap_valid = queue_valid[3];
        tap_row = queue_row[3];
        tap_burst = queue_burst[3];
      end
      default: begin
        tap_valid = queue_valid[4];
        tap_row = queue_row[4];
        tap_burst = queue_burst[4];
      end
    endcase
  end

  // Pattern, one stage behind the tap and ending in the port register
  logic        beat_valid;
  logic [15:0] beat_row;
  logic [6:0]  beat_burst;
  logic [31:0] beat_random;
  logic [127:0] beat;
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_row <= '0;
      beat_burst <= '0;
    end else begin
      beat_valid <= tap_valid;
      beat_row <= tap_row;
      beat_burst <= tap_burst;
    end
  end

  rhe_pattern_random u_random (
    .seed   (seed),
    .row    (beat_row),
    .burst  (beat_burst),
    .random (beat_random)
  );

  rhe_pattern_gen u_pattern (
    .kind    (pattern_kind),
    .seed    (seed),
    .invert  (1'b0),
    .row_odd (beat_row[0]),
    .random  (beat_random),
    .beat    (beat)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      wrdata_valid <= 1'b0;
      wrdata <= '0;
    end else begin
      wrdata_valid <= beat_valid;
      wrdata <= beat;
    end
  end

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_drained: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !gate_enable |-> !wrdata_valid);
`endif

endmodule
