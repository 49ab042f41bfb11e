// Activate loop. Every cycle we pick at most one bank for an ACT and place it on
// the earliest DRAM clock phase that its own tRC/tRP, the channel's tRRD/tFAW
// window, the hold after a REF or raw command and the phases already taken by
// column commands, PREs and REF allow. Banks tied on the earliest phase are served round robin from
// the bank after the last pick. The window (last ACT for tRRD, last four for
// tFAW) and the round-robin pointer are updated in the same cycle.
//
// Every countdown here is in nCK relative to phase 0 of the current cycle and
// falls by 4 each cycle, so a value below 4 is the first legal phase.
module rhe_act_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic [5:0]  t_rrd,
  input  logic [5:0]  t_faw,
  input  logic [8:0]  t_rfc,
  input  logic [5:0]  t_rc,
  input  logic [5:0]  t_ras,
  input  logic [5:0]  t_rcd,

  input  logic [7:0]  act_request,
  input  logic [15:0] act_earliest,
  input  logic [7:0]  act_block,
  input  logic [3:0]  phase_taken,
  input  logic        ref_issue,
  input  logic [8:0]  raw_hold,
  output logic        rfc_done,

  output logic        act_valid,
  output logic [7:0]  act_grant,
  output logic [1:0]  act_phase,
  output logic [6:0]  act_rc_wait,
  output logic [6:0]  act_ras_wait,
  output logic [6:0]  act_rcd_wait
);

  function automatic logic [6:0] count_down(input logic [6:0] value);
    return (value > 7'd3) ? value - 7'd4 : 7'd0;
  endfunction

  function automatic logic [6:0] after_act(input logic [5:0] spacing, input logic [1:0] phase);
    logic [7:0] sum;
    sum = {2'b00, spacing} + {6'd0, phase};
    return (sum > 8'd4) ? 7'(sum - 8'd4) : 7'd0;
  endfunction

  function automatic logic [1:0] later_phase(input logic [1:0] a, input logic [1:0] b);
    return (a > b) ? a : b;
  endfunction

  // Window state
  logic [6:0] rrd_wait;
  logic [6:0] faw_wait [4];
  logic [9:0] ref_wait;
  logic       window_open;
  logic [1:0] window_phase;
  logic [7:0] above_last;

  // First free phase at or after each phase
  logic [3:0] free_valid;
  logic [1:0] free_phase [4];

  assign free_valid[3] = !phase_taken[3];
  assign free_valid[2] = !phase_taken[2] || free_valid[3];
  assign free_valid[1] = !phase_taken[1] || free_valid[2];
  assign free_valid[0] = !phase_taken[0] || free_valid[1];
  assign free_phase[3] = 2'd3;
  assign free_phase[2] = !phase_taken[2] ? 2'd2 : free_phase[3];
  assign free_phase[1] = !phase_taken[1] ? 2'd1 : free_phase[2];
  assign free_phase[0] = !phase_taken[0] ? 2'd0 : free_phase[1];

  // Candidate phase of each bank
  logic [7:0] candidate;
  logic [1:0] candidate_phase [8];
  logic [1:0] start_phase [8];
  logic [7:0] at_phase [4];
  logic [3:0] any_at_phase;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      start_phase[b] = later_phase(act_earliest[2*b +: 2], window_phase);
      candidate[b] = act_request[b] && !act_block[b] && window_open && !ref_issue && free_valid[start_phase[b]];
      candidate_phase[b] = free_phase[start_phase[b]];
    end
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 8; b++) begin
        at_phase[p][b] = candidate[b] && candidate_phase[b] == 2'(p);
      end
      any_at_phase[p] = |at_phase[p];
    end
  end

  // Earliest phase
  logic [1:0] pick_phase;

  always_comb begin
    if (any_at_phase[0]) begin
      pick_phase = 2'd0;
    end else if (any_at_phase[1]) begin
      pick_phase = 2'd1;
    end else if (any_at_phase[2]) begin
      pick_phase = 2'd2;
    end else begin
      pick_phase = 2'd3;
    end
  end

  // Round robin within each phase, then select by the earliest phase
  function automatic logic [7:0] lowest(input logic [7:0] request);
    logic [7:0] result;
    logic       seen;
    seen = 1'b0;
    for (int b = 0; b < 8; b++) begin
      result[b] = request[b] && !seen;
      seen = seen || request[b];
    end
    return result;
  endfunction

  logic [7:0] grant_at_phase [4];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      if (|(at_phase[p] & above_last)) begin
        grant_at_phase[p] = lowest(at_phase[p] & above_last);
      end else begin
        grant_at_phase[p] = lowest(at_phase[p]);
      end
    end
  end

  assign act_valid = |any_at_phase;
  assign act_grant = grant_at_phase[pick_phase];
  assign act_phase = pick_phase;

  // Bank timers after the ACT, worked out for every phase and selected by the pick
  logic [6:0] rc_after [4];
  logic [6:0] ras_after [4];
  logic [6:0] rcd_after [4];

  // tRC below 12 nCK is taken as 12. Two ACTs to one bank are then three
  // cycles apart or more, so they never meet in the exposure update pipeline.
  logic [5:0] rc_spacing;

  assign rc_spacing = (t_rc < 6'd12) ? 6'd12 : t_rc;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      rc_after[p] = after_act(rc_spacing, 2'(p));
      ras_after[p] = after_act(t_ras, 2'(p));
      rcd_after[p] = after_act(t_rcd, 2'(p));
    end
  end

  assign act_rc_wait = rc_after[pick_phase];
  assign act_ras_wait = ras_after[pick_phase];
  assign act_rcd_wait = rcd_after[pick_phase];

  // Next window, decoded ahead for each outcome so the pick only selects it
  logic [6:0] rrd_idle;
  logic [6:0] faw_idle;
  logic [6:0] faw_after;
  logic [9:0] ref_next;
  logic       open_idle;
  logic [1:0] phase_idle;
  logic [3:0] open_after;
  logic [1:0] phase_after [4];
  logic [6:0] rrd_after [4];
  logic [6:0] faw_new [4];

  assign rrd_idle = count_down(rrd_wait);
  assign faw_idle = count_down(faw_wait[3]);
  assign faw_after = count_down(faw_wait[2]);

  always_comb begin
    if (ref_issue) begin
      ref_next = (t_rfc > 9'd4) ? {1'b0, t_rfc} - 10'd4 : 10'd0;
    end else if (raw_hold > 9'd4) begin
      ref_next = {1'b0, raw_hold} - 10'd4;
    end else if (ref_wait > 10'd3) begin
      ref_next = ref_wait - 10'd4;
    end else begin
      ref_next = 10'd0;
    end
  end

  always_comb begin
    open_idle = rrd_idle < 7'd4 && faw_idle < 7'd4 && ref_next < 10'd4;
    phase_idle = later_phase(later_phase(rrd_idle[1:0], faw_idle[1:0]), ref_next[1:0]);
    for (int p = 0; p < 4; p++) begin
      rrd_after[p] = after_act(t_rrd, 2'(p));
      faw_new[p] = after_act(t_faw, 2'(p));
      open_after[p] = rrd_after[p] < 7'd4 && faw_after < 7'd4 && ref_next < 10'd4;
      phase_after[p] = later_phase(later_phase(rrd_after[p][1:0], faw_after[1:0]), ref_next[1:0]);
    end
  end

  // A REF or raw command decided now goes out on phase 0 two cycles later, after tRFC of the last REF
  assign rfc_done = ref_wait <= 10'd8;

  // Window and pointer update
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rrd_wait <= '0;
      for (int i = 0; i < 4; i++) begin
        faw_wait[i] <= '0;
      end
      ref_wait <= '0;
      window_open <= 1'b1;
      window_phase <= 2'd0;
      above_last <= 8'hFE;
    end else begin
      ref_wait <= ref_next;
      if (act_valid) begin
        rrd_wait <= rrd_after[pick_phase];
        faw_wait[0] <= faw_new[pick_phase];
        for (int i = 1; i < 4; i++) begin
          faw_wait[i] <= count_down(faw_wait[i-1]);
        end
        window_open <= open_after[pick_phase] && !ref_issue;
        window_phase <= phase_after[pick_phase];
        for (int b = 0; b < 8; b++) begin
          above_last[b] <= |(act_grant & ((8'd1 << b) - 8'd1));
        end
      end else begin
        rrd_wait <= rrd_idle;
        for (int i = 0; i < 4; i++) begin
          faw_wait[i] <= count_down(faw_wait[i]);
        end
        window_open <= open_idle;
        window_phase <= phase_idle;
      end
    end
  end

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_one_grant: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) (act_grant & (act_grant - 8'd1)) == 8'd0);
  a_grant_valid: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) (act_grant != 8'd0) == act_valid);
  a_free_phase: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) act_valid |-> !phase_taken[act_phase]);
  a_no_act_with_ref: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) ref_issue |-> !act_valid);
  a_window: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) act_valid |-> (rrd_wait <= 7'(act_phase) && faw_wait[3] <= 7'(act_phase) && ref_wait <= 10'(act_phase)));
`endif

endmodule
