// One bank's share of a phase. The list scan finds this bank's entries in list
// order, the producer turns the current entry into row jobs (aggressors and
// victim, asking the neighbor finder for each), and the job part opens the
// row, feeds column commands and closes it again. A job that is closed before
// its columns are done (refresh, open limit, full flip log) is opened again.
//
// Timers count nCK relative to phase 0 of the current cycle and fall by 4 per
// cycle. Column commands and PREs are decided two cycles before the activate
// loop sees them, which is why their limits below are 8 nCK higher. Outside
// the hammer phase a PRE never takes phase 0, which belongs to column commands,
// REF and raw commands, so each bank knows its PRE phase and tRP wait before
// it is picked.
module rhe_bank_sched #(
  parameter logic [2:0] BANK = 3'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  input  logic        start,
  input  logic        run,
  input  logic [1:0]  kind,
  input  logic [7:0]  list_first,
  input  logic [7:0]  list_last,
  input  logic        blast_radius,
  input  logic [6:0]  last_burst,

  // Hammer list
  output logic        list_request,
  output logic [7:0]  list_index,
  input  logic        list_grant,
  input  logic        list_rsp_valid,
  input  logic [2:0]  list_rsp_bank,
  input  logic [15:0] list_rsp_row,
  input  logic [27:0] list_rsp_rounds,

  // Neighbor finder
  output logic        nb_request,
  output logic [15:0] nb_row,
  output logic [2:0]  nb_which,
  input  logic        nb_grant,
  input  logic        nb_rsp_valid,
  input  logic [15:0] nb_rsp_logical,
  input  logic        nb_rsp_skip_edge,
  input  logic        nb_rsp_skip_repaired,
  output logic        skip_edge_seen,
  output logic        skip_repaired_seen,

  // Read context
  output logic        context_request,
  input  logic        context_grant,
  input  logic [1:0]  context_id,

  // ACT
  output logic        act_request,
  output logic [1:0]  act_earliest,
  output logic        job_valid,
  output logic [15:0] job_logical,
  output logic        job_first_open,
  output logic [1:0]  job_context,
  input  logic        act_grant,
  input  logic [6:0]  act_rc_wait,
  input  logic [6:0]  act_ras_wait,
  input  logic [6:0]  act_rcd_wait,

  // Column commands
  output logic        write_request,
  output logic [9:0]  write_column,
  output logic        read_open,
  input  logic        col_grant,
  input  logic [6:0]  col_pre_wait,

  // PRE
  input  logic [5:0]  t_rp,
  output logic        pre_request,
  output logic [1:0]  pre_phase,
  input  logic        pre_grant,

  // Control
  input  logic        col_pause,
  input  logic        read_close_ok,
  input  logic        read_done,
  output logic        bank_open,
  output logic        ref_ready,
  output logic        idle
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_HAMMER = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  localparam logic [1:0] SCAN_SEARCH = 2'd0;
  localparam logic [1:0] SCAN_FOUND = 2'd1;
  localparam logic [1:0] SCAN_END = 2'd2;

  localparam logic [2:0] STEP_VICTIM = 3'd4;

  function automatic logic [6:0] count_down(input logic [6:0] value);
    return (value > 7'd3) ? value - 7'd4 : 7'd0;
  endfunction

  function automatic logic [6:0] larger(input logic [6:0] a, input logic [6:0] b);
    return (a > b) ? a : b;
  endfunction

  logic is_write;
  logic is_hammer;
  logic is_read;

  assign is_write = kind == KIND_WRITE;
  assign is_hammer = kind == KIND_HAMMER;
  assign is_read = kind == KIND_READ;

  // List scan
  logic [7:0] scan_pointer;
  logic [1:0] scan_state;
  logic       scan_busy;
  logic       entry_active;
  logic       need_entry;
  logic       entry_match;
  logic       entry_load;
  logic       scan_advance;

  assign need_entry = run && !entry_active;
  assign list_request = run && !scan_busy && (scan_state == SCAN_SEARCH || (scan_state == SCAN_FOUND && need_entry));
  assign list_index = scan_pointer;
  assign entry_match = list_rsp_bank == BANK;

  always_comb begin
    entry_load = 1'b0;
    scan_advance = 1'b0;
    if (list_rsp_valid) begin
      if (scan_state == SCAN_FOUND) begin
        entry_load = 1'b1;
        scan_advance = 1'b1;
      end else if (entry_match && need_entry) begin
        entry_load = 1'b1;
        scan_advance = 1'b1;
      end else if (!entry_match) begin
        scan_advance = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_pointer <= '0;
      scan_state <= SCAN_END;
      scan_busy <= 1'b0;
    end else if (start) begin
      scan_pointer <= list_first;
      scan_state <= (list_first <= list_last) ? SCAN_SEARCH : SCAN_END;
      scan_busy <= 1'b0;
    end else begin
      if (list_grant) begin
        scan_busy <= 1'b1;
      end else if (list_rsp_valid) begin
        scan_busy <= 1'b0;
      end
      if (scan_advance) begin
        scan_pointer <= scan_pointer + 8'd1;
        scan_state <= (scan_pointer == list_last) ? SCAN_END : SCAN_SEARCH;
      end else if (list_rsp_valid && entry_match) begin
        scan_state <= SCAN_FOUND;
      end
    end
  end

  // Producer: the current entry's rows in order P-1, P+1, P-2, P+2, victim
  logic [15:0] victim_row;
  logic [27:0] rounds_left;
  logic [2:0]  step;
  logic [3:0]  skip_mask;
  logic        first_round;
  logic        nb_pending;
  logic [2:0]  last_aggressor;
  logic        producer_free;
  logic        silent_skip;
  logic        skipped;
  logic        step_done;
  logic [3:0]  skip_mask_next;
  logic        all_skipped;
  logic        entry_done;
  logic [2:0]  step_next;
  logic        round_end;
  logic [27:0] rounds_loaded;

  assign last_aggressor = blast_radius ? 3'd3 : 3'd1;
  assign producer_free = entry_active && !job_valid && !nb_request && !nb_pending;
  assign silent_skip = producer_free && is_hammer && !first_round && skip_mask[step[1:0]];
  assign skipped = nb_rsp_skip_edge || nb_rsp_skip_repaired;
  assign step_done = silent_skip || nb_rsp_valid;
  assign rounds_loaded = list_rsp_rounds;

  always_comb begin
    skip_mask_next = skip_mask;
    if (nb_rsp_valid && skipped && step != STEP_VICTIM) begin
      skip_mask_next[step[1:0]] = 1'b1;
    end
  end

  assign all_skipped = blast_radius ? &skip_mask_next : &skip_mask_next[1:0];

  always_comb begin
    entry_done = 1'b0;
    round_end = 1'b0;
    step_next = step + 3'd1;
    if (is_read) begin
      entry_done = 1'b1;
    end else if (is_write) begin
      if (step == STEP_VICTIM) begin
        entry_done = 1'b1;
      end else if (step == last_aggressor) begin
        step_next = STEP_VICTIM;
      end
    end else if (step == last_aggressor) begin
      round_end = 1'b1;
      step_next = 3'd0;
      if ((first_round && all_skipped) || rounds_left == 28'd1) begin
        entry_done = 1'b1;
      end
    end
  end

  always_comb begin
    case (step)
      3'd0:    nb_which = 3'd1;
      3'd1:    nb_which = 3'd2;
      3'd2:    nb_which = 3'd3;
      3'd3:    nb_which = 3'd4;
      default: nb_which = 3'd0;
    endcase
  end

  assign nb_row = victim_row;
  assign skip_edge_seen = nb_rsp_valid && nb_rsp_skip_edge && (is_write || first_round);
  assign skip_repaired_seen = nb_rsp_valid && nb_rsp_skip_repaired && (is_write || first_round);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_active <= 1'b0;
      victim_row <= '0;
      rounds_left <= '0;
      step <= '0;
      skip_mask <= '0;
      first_round <= 1'b0;
      nb_request <= 1'b0;
      nb_pending <= 1'b0;
    end else if (start) begin
      entry_active <= 1'b0;
      nb_request <= 1'b0;
      nb_pending <= 1'b0;
    end else begin
      if (entry_load) begin
        entry_active <= !(is_hammer && rounds_loaded == 28'd0);
        victim_row <= list_rsp_row;
        rounds_left <= rounds_loaded;
        step <= is_read ? STEP_VICTIM : 3'd0;
        skip_mask <= '0;
        first_round <= 1'b1;
      end else if (step_done) begin
        skip_mask <= skip_mask_next;
        step <= step_next;
        if (entry_done) begin
          entry_active <= 1'b0;
        end
        if (round_end) begin
          first_round <= 1'b0;
          rounds_left <= rounds_left - 28'd1;
        end
      end
      if (nb_grant) begin
        nb_request <= 1'b0;
        nb_pending <= 1'b1;
      end else if (producer_free && !silent_skip) begin
        nb_request <= 1'b1;
      end
      if (nb_rsp_valid) begin
        nb_pending <= 1'b0;
      end
    end
  end

  // Job
  logic [6:0] job_burst;
  logic       job_columns_done;
  logic       job_context_ok;
  logic       job_load;
  logic       job_finished;

  assign job_load = nb_rsp_valid && !(skipped && step != STEP_VICTIM);
  assign context_request = job_valid && !job_context_ok;
  assign job_finished = (is_write && job_columns_done) || (is_read && read_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
      job_logical <= '0;
      job_burst <= '0;
      job_columns_done <= 1'b0;
      job_first_open <= 1'b0;
      job_context <= '0;
      job_context_ok <= 1'b0;
    end else if (start) begin
      job_valid <= 1'b0;
    end else begin
      if (job_load) begin
        job_valid <= 1'b1;
        job_logical <= (step == STEP_VICTIM) ? victim_row : nb_rsp_logical;
        job_burst <= '0;
        job_columns_done <= 1'b0;
        job_first_open <= 1'b1;
        job_context_ok <= !is_read;
      end else if (act_grant) begin
        job_first_open <= 1'b0;
        if (is_hammer) begin
          job_valid <= 1'b0;
        end
      end else if (pre_grant && job_finished) begin
        job_valid <= 1'b0;
      end
      if (context_grant) begin
        job_context <= context_id;
        job_context_ok <= 1'b1;
      end
      if (col_grant && is_write) begin
        job_burst <= job_burst + 7'd1;
        if (job_burst == last_burst) begin
          job_columns_done <= 1'b1;
        end
      end
    end
  end

  // Bank state and timers
  logic [6:0] act_wait;
  logic [6:0] pre_wait;
  logic [6:0] col_wait;
  logic [6:0] act_wait_held;
  logic       job_valid_held;
  logic       context_ok_held;
  logic       column_ready;

  logic [6:0] rp_wait;
  logic [6:0] act_wait_closed;

  assign rp_wait = {1'b0, t_rp} + 7'd4 + {5'd0, pre_phase};
  assign act_wait_closed = larger(count_down(act_wait), rp_wait);
  assign act_wait_held = count_down(act_wait);
  assign job_valid_held = job_load || (job_valid && !(pre_grant && job_finished));
  assign context_ok_held = job_load ? !is_read : (job_context_ok || context_grant);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= 1'b0;
      act_wait <= '0;
      pre_wait <= '0;
      col_wait <= '0;
      act_request <= 1'b0;
      act_earliest <= '0;
    end else begin
      if (act_grant) begin
        bank_open <= 1'b1;
        act_wait <= act_rc_wait;
        pre_wait <= act_ras_wait;
        col_wait <= act_rcd_wait;
      end else begin
        bank_open <= bank_open && !pre_grant;
        act_wait <= pre_grant ? act_wait_closed : act_wait_held;
        pre_wait <= col_grant ? larger(count_down(pre_wait), col_pre_wait) : count_down(pre_wait);
        col_wait <= count_down(col_wait);
      end
      // A PRE always leaves at least 4 + tRP to wait, so it never makes a request here
      act_request <= !act_grant && !pre_grant && run && !bank_open && job_valid_held && context_ok_held && act_wait_held < 7'd4;
      act_earliest <= act_wait_held[1:0];
    end
  end

  // Column and PRE requests for the decision two cycles ahead
  assign column_ready = bank_open && job_valid && !col_pause && col_wait <= 7'd8;
  assign write_request = column_ready && is_write && !job_columns_done;
  assign write_column = {job_burst, 3'b000};
  assign read_open = column_ready && is_read;

  always_comb begin
    pre_request = 1'b0;
    if (bank_open && pre_wait <= 7'd11) begin
      if (is_hammer) begin
        pre_request = 1'b1;
      end else if (is_write) begin
        pre_request = job_columns_done || col_pause || !job_valid;
      end else begin
        pre_request = read_close_ok || !job_valid;
      end
    end
  end

  // In the hammer phase phase 0 carries no column command, and a REF or raw command is never
  // decided beside a PRE, so a PRE due there takes it. Moved to phase 1, the PRE of an ACT on
  // phase 0 would land on a slot of the tFAW window at DDR3-1333 (tRAS 24 nCK) and delay an ACT.
  assign pre_phase = (pre_wait > 7'd8) ? pre_wait[1:0] : is_hammer ? 2'd0 : 2'd1;
  assign ref_ready = !bank_open && act_wait <= 7'd8;
  assign idle = scan_state == SCAN_END && !scan_busy && !entry_active && !job_valid && !bank_open && !nb_request && !nb_pending;

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_act_closed: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) act_grant |-> !bank_open);
  a_pre_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) pre_grant |-> bank_open);
  a_col_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) col_grant |-> (bank_open && col_wait <= 7'd8));
  a_no_col_and_pre: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !(col_grant && pre_grant));
`endif

endmodule
