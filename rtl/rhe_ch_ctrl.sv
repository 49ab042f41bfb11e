// Phase control. A start is checked, and the victim table is loaded in two passes over the list
// (mark the victims it already holds, drop the rest, then give the new ones a
// slot). The banks then run the phase. Here we also share the hammer list and
// the neighbor finder among the banks, keep the four read contexts, decide the
// column command, PRE, REF or raw command of each cycle two cycles ahead, and
// close read rows for the open limit, a full flip log or a due REF.
module rhe_ch_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // Phase port
  input  logic         start_valid,
  input  logic [1:0]   start_kind,
  output logic         phase_busy,
  output logic         phase_done,

  // Configuration
  input  logic [7:0]   list_first,
  input  logic [7:0]   list_last,
  input  logic [15:0]  t_refi,
  input  logic         refresh_in_hammer,
  input  logic [15:0]  open_limit,
  input  logic [6:0]   last_burst,
  input  logic [5:0]   t_wr,
  input  logic [5:0]   t_rtp,
  input  logic [5:0]   t_rp,
  input  logic [8:0]   t_rfc,
  input  logic [3:0]   cwl,
  input  logic         swizzle_ok,

  // Status
  output logic         busy,
  output logic [1:0]   kind,
  output logic         set_too_many_victims,
  output logic         set_bad_swizzle,
  output logic         set_start_while_busy,
  output logic         set_bad_kind,
  output logic         count_ref,
  output logic         count_reopen,

  // Raw command
  input  logic         raw_pending,
  input  logic         raw_ras_n,
  input  logic         raw_cas_n,
  input  logic         raw_we_n,
  input  logic [2:0]   raw_bank,
  input  logic         raw_a10,
  output logic         raw_issue,
  output logic [8:0]   raw_hold,

  // Hammer list
  output logic         walk_valid,
  output logic [7:0]   walk_index,
  input  logic         walk_ready,
  input  logic         walk_rdata_valid,
  input  logic [31:0]  walk_rdata,

  // Neighbor finder
  output logic         nb_req_valid,
  output logic [3:0]   nb_req_tag,
  output logic [15:0]  nb_req_row,
  output logic [2:0]   nb_req_which,
  input  logic         nb_rsp_valid,
  input  logic [3:0]   nb_rsp_tag,
  input  logic [16:0]  nb_rsp_physical,

  // Victim table load
  output logic         vt_load_begin,
  output logic         vt_load_prune,
  output logic         vt_load_valid,
  output logic         vt_load_allocate,
  output logic [2:0]   vt_load_bank,
  output logic [16:0]  vt_load_row,
  input  logic         vt_load_overflow,

  // Banks
  output logic         bank_start,
  output logic         bank_run,
  input  logic [7:0]   bank_list_request,
  input  logic [63:0]  bank_list_index,
  output logic [7:0]   bank_list_grant,
  output logic [7:0]   bank_list_rsp_valid,
  input  logic [7:0]   bank_nb_request,
  input  logic [127:0] bank_nb_row,
  input  logic [23:0]  bank_nb_which,
  output logic [7:0]   bank_nb_grant,
  output logic [7:0]   bank_nb_rsp_valid,
  input  logic [7:0]   bank_context_request,
  output logic [7:0]   bank_context_grant,
  output logic [1:0]   context_id,
  input  logic [127:0] bank_job_logical,
  input  logic [15:0]  bank_job_context,
  input  logic [7:0]   bank_write_request,
  input  logic [79:0]  bank_write_column,
  input  logic [7:0]   bank_read_open,
  input  logic [7:0]   bank_pre_request,
  input  logic [15:0]  bank_pre_phase,
  input  logic [7:0]   bank_ref_ready,
  input  logic         rfc_done,
  input  logic [7:0]   bank_idle,
  output logic [7:0]   bank_col_grant,
  output logic [7:0]   bank_pre_grant,
  output logic [6:0]   col_pre_wait,
  output logic         col_pause,
  output logic [7:0]   read_close_ok,
  output logic [7:0]   read_done,
  output logic [7:0]   act_block,
  input  logic [7:0]   act_grant,

  // Decisions
  output logic         col_valid,
  output logic         col_write,
  output logic [2:0]   col_bank,
  output logic [9:0]   col_column,
  output logic [15:0]  col_row,
  output logic         pre_valid,
  output logic [2:0]   pre_bank,
  output logic [1:0]   pre_phase,
  output logic         ref_valid,

  // Read path
  output logic         rd_push_valid,
  output logic [1:0]   rd_push_context,
  input  logic         rd_room,
  input  logic         rd_discarding,
  output logic [63:0]  context_rows,
  output logic [27:0]  context_bursts,
  input  logic         accept_valid,
  input  logic [1:0]   accept_context,
  input  logic [6:0]   accept_burst,
  input  logic         resume_valid,
  input  logic [1:0]   resume_context,
  input  logic [6:0]   resume_burst,
  input  logic [3:0]   context_idle,
  input  logic         read_idle,
  input  logic [1:0]   beat_context,
  output logic         beat_reopened,
  input  logic [1:0]   record_context,
  output logic [2:0]   record_bank,
  output logic [19:0]  record_exposure,
  output logic         record_saturated,
  input  logic [3:0]   record_contexts,
  input  logic         copy_valid,
  input  logic [1:0]   copy_context,
  input  logic [19:0]  copy_exposure,
  input  logic         flip_log_full,
  input  logic [8:0]   flip_log_count,
  input  logic         serializer_empty,
  input  logic         write_busy
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_HAMMER = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_BEGIN = 3'd1;
  localparam logic [2:0] STATE_MARK = 3'd2;
  localparam logic [2:0] STATE_PRUNE = 3'd3;
  localparam logic [2:0] STATE_ALLOCATE = 3'd4;
  localparam logic [2:0] STATE_RUN = 3'd5;

  localparam logic [19:0] EXPOSURE_MAX = 20'hFFFFF;

  // The log drains to half before paused read rows open again, to avoid closing them per record
  localparam logic [8:0] RESUME_LEVEL = 9'd128;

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

  function automatic logic [2:0] index_of(input logic [7:0] onehot);
    logic [2:0] result;
    result = '0;
    for (int b = 0; b < 8; b++) begin
      if (onehot[b]) begin
        result = result | 3'(b);
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] above(input logic [7:0] onehot);
    logic [7:0] result;
    for (int b = 0; b < 8; b++) begin
      result[b] = |(onehot & ((8'd1 << b) - 8'd1));
    end
    return result;
  endfunction

  // Phase state
  logic [2:0] state;
  logic       load_pass;
  logic       pass_complete;
  logic       run_complete;
  logic       start_accept;
  logic       start_refuse;
  logic       load_refuse;
  logic       done_second;

  assign busy = state != STATE_IDLE;
  assign bank_run = state == STATE_RUN;
  assign load_pass = state == STATE_MARK || state == STATE_ALLOCATE;

  assign start_accept = start_valid && !busy && start_kind != 2'd3 && swizzle_ok;
  assign start_refuse = start_valid && !start_accept;
  assign set_start_while_busy = start_valid && busy;
  assign set_bad_kind = start_valid && !busy && start_kind == 2'd3;
  assign set_bad_swizzle = start_valid && !busy && start_kind != 2'd3 && !swizzle_ok;

  assign vt_load_begin = state == STATE_BEGIN;
  assign vt_load_prune = state == STATE_PRUNE;
  assign load_refuse = state == STATE_ALLOCATE && pass_complete && vt_load_overflow;
  assign set_too_many_victims = load_refuse;
  assign bank_start = state == STATE_ALLOCATE && pass_complete && !vt_load_overflow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      kind <= KIND_WRITE;
      phase_busy <= 1'b0;
      phase_done <= 1'b0;
      done_second <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_accept) begin
            state <= STATE_BEGIN;
            kind <= start_kind;
          end
        end
        STATE_BEGIN: begin
          state <= STATE_MARK;
        end
        STATE_MARK: begin
          if (pass_complete) begin
            state <= STATE_PRUNE;
          end
        end
        STATE_PRUNE: begin
          state <= STATE_ALLOCATE;
        end
        STATE_ALLOCATE: begin
          if (pass_complete) begin
            state <= vt_load_overflow ? STATE_IDLE : STATE_RUN;
          end
        end
        default: begin
          if (run_complete) begin
            state <= STATE_IDLE;
          end
        end
      endcase
      phase_busy <= start_accept || (busy && !load_refuse && !run_complete);
      // Each event gets a cycle of its own. A refused start that meets a phase end or a refused
      // load moves one pulse to the next cycle.
      phase_done <= start_refuse || load_refuse || run_complete || done_second;
      done_second <= (start_refuse && (load_refuse || run_complete || done_second)) || (done_second && (load_refuse || run_complete));
    end
  end

  // Victim load: list entry, victim's physical row, table
  logic [7:0] load_index;
  logic       load_issue_done;
  logic [3:0] load_in_flight;
  logic       load_walk;
  logic       load_back;

  assign load_walk = load_pass && !load_issue_done && walk_ready;
  assign load_back = nb_rsp_valid && nb_rsp_tag[3];
  assign pass_complete = load_pass && load_issue_done && load_in_flight == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_index <= '0;
      load_issue_done <= 1'b1;
      load_in_flight <= '0;
    end else begin
      if (vt_load_begin || vt_load_prune) begin
        load_index <= list_first;
        load_issue_done <= list_first > list_last;
      end else if (load_walk) begin
        load_index <= load_index + 8'd1;
        load_issue_done <= load_index == list_last;
      end
      load_in_flight <= load_in_flight + {3'd0, load_walk} - {3'd0, load_back};
    end
  end

  // The loader needs only the bank and row of an entry
  logic [12:0] unused_walk_repeat;

  assign unused_walk_repeat = walk_rdata[12:0];
  assign vt_load_valid = load_back;
  assign vt_load_allocate = state == STATE_ALLOCATE;
  assign vt_load_bank = nb_rsp_tag[2:0];
  assign vt_load_row = nb_rsp_physical;

  // Hammer list walk: the loader, or the banks' scans in turn
  logic [7:0] list_pick;
  logic [2:0] list_last_pick;
  logic [7:0] list_above;
  logic [2:0] list_pick_index;
  logic       walk_sent_valid [2];
  logic       walk_sent_loader [2];
  logic [2:0] walk_sent_bank [2];

  always_comb begin
    if (|(bank_list_request & list_above)) begin
      list_pick = lowest(bank_list_request & list_above);
    end else begin
      list_pick = lowest(bank_list_request);
    end
  end

  assign list_pick_index = index_of(list_pick);
  assign list_above = above(8'd1 << list_last_pick);
  assign walk_valid = load_pass ? !load_issue_done : (bank_run && |bank_list_request);
  assign walk_index = load_pass ? load_index : bank_list_index[8*list_pick_index +: 8];
  assign bank_list_grant = (bank_run && walk_ready) ? list_pick : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_last_pick <= '0;
      for (int i = 0; i < 2; i++) begin
        walk_sent_valid[i] <= 1'b0;
        walk_sent_loader[i] <= 1'b0;
        walk_sent_bank[i] <= '0;
      end
    end else begin
      if (|bank_list_grant) begin
        list_last_pick <= list_pick_index;
      end
      walk_sent_valid[0] <= walk_valid && walk_ready;
      walk_sent_loader[0] <= load_pass;
      walk_sent_bank[0] <= list_pick_index;
      walk_sent_valid[1] <= walk_sent_valid[0];
      walk_sent_loader[1] <= walk_sent_loader[0];
      walk_sent_bank[1] <= walk_sent_bank[0];
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_list_rsp_valid[b] = walk_rdata_valid && !walk_sent_loader[1] && walk_sent_bank[1] == 3'(b);
    end
  end

  // Neighbor requests, registered in front of the finder
  logic [7:0] nb_pick;
  logic [2:0] nb_last_pick;
  logic [7:0] nb_above;
  logic [2:0] nb_pick_index;
  logic       loader_request;

  always_comb begin
    if (|(bank_nb_request & nb_above)) begin
      nb_pick = lowest(bank_nb_request & nb_above);
    end else begin
      nb_pick = lowest(bank_nb_request);
    end
  end

  assign nb_pick_index = index_of(nb_pick);
  assign nb_above = above(8'd1 << nb_last_pick);
  assign loader_request = walk_rdata_valid && walk_sent_loader[1];
  assign bank_nb_grant = loader_request ? 8'd0 : nb_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nb_last_pick <= '0;
      nb_req_valid <= 1'b0;
      nb_req_tag <= '0;
      nb_req_row <= '0;
      nb_req_which <= '0;
    end else begin
      if (loader_request) begin
        nb_req_valid <= 1'b1;
        nb_req_tag <= {1'b1, walk_rdata[31:29]};
        nb_req_row <= walk_rdata[28:13];
        nb_req_which <= 3'd0;
      end else begin
        nb_req_valid <= |bank_nb_request;
        nb_req_tag <= {1'b0, nb_pick_index};
        nb_req_row <= bank_nb_row[16*nb_pick_index +: 16];
        nb_req_which <= bank_nb_which[3*nb_pick_index +: 3];
      end
      if (|bank_nb_grant) begin
        nb_last_pick <= nb_pick_index;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_nb_rsp_valid[b] = nb_rsp_valid && !nb_rsp_tag[3] && nb_rsp_tag[2:0] == 3'(b);
    end
  end

  // Refresh
  logic [7:0]  raw_open;
  logic [15:0] refresh_timer;
  logic        refresh_due;
  logic        refresh_allowed;
  logic [1:0]  refresh_state;
  logic        all_ref_ready;

  localparam logic [1:0] REFRESH_IDLE = 2'd0;
  localparam logic [1:0] REFRESH_HOLD = 2'd1;
  localparam logic [1:0] REFRESH_SENT = 2'd2;
  localparam logic [1:0] REFRESH_LAST = 2'd3;

  assign refresh_allowed = !(bank_run && kind == KIND_HAMMER && !refresh_in_hammer);
  assign all_ref_ready = &bank_ref_ready;
  // A REF due right after the last one waits for its tRFC too.
  assign ref_valid = refresh_state == REFRESH_HOLD && all_ref_ready && rfc_done;
  assign count_ref = ref_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refresh_timer <= '0;
      refresh_due <= 1'b0;
      refresh_state <= REFRESH_IDLE;
    end else begin
      if (t_refi == 16'd0) begin
        refresh_timer <= '0;
        refresh_due <= 1'b0;
      end else if (refresh_timer >= t_refi - 16'd1) begin
        refresh_timer <= '0;
        refresh_due <= 1'b1;
      end else begin
        refresh_timer <= refresh_timer + 16'd1;
        if (ref_valid) begin
          refresh_due <= 1'b0;
        end
      end
      case (refresh_state)
        REFRESH_IDLE: begin
          if (refresh_due && refresh_allowed && !raw_pending && raw_open == 8'd0) begin
            refresh_state <= REFRESH_HOLD;
          end
        end
        REFRESH_HOLD: begin
          if (ref_valid) begin
            refresh_state <= REFRESH_SENT;
          end
        end
        REFRESH_SENT: begin
          refresh_state <= REFRESH_LAST;
        end
        default: begin
          refresh_state <= REFRESH_IDLE;
        end
      endcase
    end
  end

  // ACTs stay blocked from the first due cycle until the loop sees the REF and starts tRFC
  assign col_pause = refresh_state != REFRESH_IDLE;

  // Raw commands go out only while the channel is idle and no REF is under way
  assign raw_issue = raw_pending && !busy && refresh_state == REFRESH_IDLE && rfc_done;

  // The activate loop holds every later command, raw ones too, for a raw MRS's
  // tMOD, a ZQCS's tZQCS, a ZQCL's tZQoper, a REF's tRFC and a PRE's tRP. A row
  // that a raw ACT opened keeps our REF back until a raw PRE closes it.
  localparam logic [8:0] HOLD_MRS = 9'd12;
  localparam logic [8:0] HOLD_ZQCS = 9'd64;
  localparam logic [8:0] HOLD_ZQCL = 9'd256;

  logic [2:0] raw_code;

  assign raw_code = {raw_ras_n, raw_cas_n, raw_we_n};

  always_comb begin
    case (raw_code)
      3'b000: raw_hold = HOLD_MRS;
      3'b110: raw_hold = raw_a10 ? HOLD_ZQCL : HOLD_ZQCS;
      3'b001: raw_hold = t_rfc;
      3'b010: raw_hold = {3'd0, t_rp};
      default: raw_hold = 9'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_open <= '0;
    end else if (raw_issue && raw_code == 3'b011) begin
      raw_open[raw_bank] <= 1'b1;
    end else if (raw_issue && raw_code == 3'b010) begin
      if (raw_a10) begin
        raw_open <= '0;
      end else begin
        raw_open[raw_bank] <= 1'b0;
      end
    end
  end

  // Read contexts. A context's row is its bank's current job, which stays
  // loaded until every beat of the context has been compared.
  logic [3:0]  context_active;
  logic [2:0]  context_bank [4];
  logic [19:0] context_exposure [4];
  logic [6:0]  context_next [4];
  logic [3:0]  context_issue_done;
  logic [3:0]  context_done;
  logic [3:0]  context_reopened;
  logic [3:0]  context_open;
  logic [3:0]  context_limit;
  logic [15:0] context_timer [4];
  logic [3:0]  context_act;
  logic [3:0]  context_open_now;
  logic [15:0] context_timer_now [4];
  logic        full_pause;
  logic [3:0]  context_paused;
  logic [3:0]  context_free;
  logic [1:0]  free_index;
  logic        context_available;
  logic [7:0]  context_pick;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      context_paused[c] = context_limit[c] || full_pause || col_pause;
      context_rows[16*c +: 16] = bank_job_logical[16*context_bank[c] +: 16];
      context_bursts[7*c +: 7] = context_next[c];
    end
  end

  // A context is given out again only when no buffered beat still names it
  assign context_free = ~context_active & ~record_contexts;
  assign context_available = |context_free;

  always_comb begin
    free_index = 2'd0;
    for (int c = 3; c >= 0; c--) begin
      if (context_free[c]) begin
        free_index = 2'(c);
      end
    end
  end

  assign context_pick = context_available ? lowest(bank_context_request) : 8'd0;
  assign bank_context_grant = context_pick;
  assign context_id = free_index;

  // Per bank view of its context
  logic [1:0] bank_context [8];
  logic [7:0] bank_read_can_issue;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_context[b] = bank_job_context[2*b +: 2];
      read_done[b] = context_done[bank_context[b]];
      read_close_ok[b] = context_done[bank_context[b]] || (context_paused[bank_context[b]] && context_idle[bank_context[b]]);
      bank_read_can_issue[b] = bank_read_open[b] && !context_issue_done[bank_context[b]] && !context_paused[bank_context[b]] && rd_room && !rd_discarding;
      act_block[b] = !bank_run || col_pause || (kind == KIND_READ && full_pause);
    end
  end

  // Column command: stay with one bank while it has work, then round robin
  logic [7:0] col_candidate;
  logic [7:0] col_pick;
  logic [2:0] col_owner;
  logic [7:0] col_owner_above;
  logic [1:0] col_context;
  logic       read_issue;

  assign col_candidate = (kind == KIND_WRITE) ? bank_write_request : bank_read_can_issue;
  assign col_owner_above = above(8'd1 << col_owner);

  always_comb begin
    if (col_candidate[col_owner]) begin
      col_pick = 8'd1 << col_owner;
    end else if (|(col_candidate & col_owner_above)) begin
      col_pick = lowest(col_candidate & col_owner_above);
    end else begin
      col_pick = lowest(col_candidate);
    end
  end

  assign col_valid = bank_run && |col_candidate;
  assign col_write = kind == KIND_WRITE;
  assign col_bank = index_of(col_pick);
  assign col_context = bank_context[col_bank];
  assign col_column = col_write ? bank_write_column[10*col_bank +: 10] : {context_next[col_context], 3'b000};
  assign col_row = bank_job_logical[16*col_bank +: 16];
  assign bank_col_grant = col_valid ? col_pick : 8'd0;
  assign col_pre_wait = col_write ? 7'd8 + {3'd0, cwl} + {1'b0, t_wr} : 7'd4 + {1'b0, t_rtp};
  assign read_issue = col_valid && !col_write;

  assign rd_push_valid = read_issue;
  assign rd_push_context = col_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_owner <= '0;
    end else if (col_valid) begin
      col_owner <= col_bank;
    end
  end

  // PRE: one a cycle, round robin
  logic [7:0] pre_pick;
  logic [2:0] pre_last_pick;
  logic [7:0] pre_above;

  always_comb begin
    if (|(bank_pre_request & pre_above)) begin
      pre_pick = lowest(bank_pre_request & pre_above);
    end else begin
      pre_pick = lowest(bank_pre_request);
    end
  end

  assign pre_above = above(8'd1 << pre_last_pick);
  assign pre_valid = |bank_pre_request;
  assign pre_bank = index_of(pre_pick);
  assign pre_phase = bank_pre_phase[2*pre_bank +: 2];
  assign bank_pre_grant = pre_pick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pre_last_pick <= '0;
    end else if (pre_valid) begin
      pre_last_pick <= pre_bank;
    end
  end

  // Context state
  logic [3:0] act_hit;
  logic [1:0] pre_context;
  logic       pre_read;
  logic       pre_unfinished;

  always_comb begin
    act_hit = '0;
    for (int b = 0; b < 8; b++) begin
      if (kind == KIND_READ && act_grant[b]) begin
        act_hit[bank_context[b]] = 1'b1;
      end
    end
  end

  assign pre_context = bank_context[pre_bank];
  assign pre_read = kind == KIND_READ && pre_valid;
  assign pre_unfinished = pre_read && !context_done[pre_context];
  assign count_reopen = pre_unfinished && (context_limit[pre_context] || full_pause);

  // Open timers. The ACT grant comes late, so each context's ACT is registered
  // (context_act) and the _now values give the open flag and timer exactly as
  // they stood before. The limit ignores an ACT of its own cycle, which is safe
  // because no context takes an ACT while open (a_act_not_open).
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      context_open_now[c] = context_act[c] || context_open[c];
      context_timer_now[c] = context_act[c] ? 16'd0 : context_timer[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      full_pause <= 1'b0;
    end else if (flip_log_full) begin
      full_pause <= 1'b1;
    end else if (flip_log_count < RESUME_LEVEL) begin
      full_pause <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_active <= '0;
      context_issue_done <= '0;
      context_done <= '0;
      context_reopened <= '0;
      context_open <= '0;
      context_limit <= '0;
      context_act <= '0;
      for (int c = 0; c < 4; c++) begin
        context_bank[c] <= '0;
        context_exposure[c] <= '0;
        context_next[c] <= '0;
        context_timer[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 4; c++) begin
        context_act[c] <= act_hit[c] && !(pre_read && pre_context == 2'(c));
        context_open[c] <= context_open_now[c];
        context_timer[c] <= context_timer_now[c];
        if (context_available && |context_pick && free_index == 2'(c)) begin
          context_active[c] <= 1'b1;
          context_bank[c] <= index_of(context_pick);
          context_exposure[c] <= '0;
          context_next[c] <= '0;
          context_issue_done[c] <= 1'b0;
          context_done[c] <= 1'b0;
          context_reopened[c] <= 1'b0;
          context_open[c] <= 1'b0;
          context_limit[c] <= 1'b0;
        end
        if (context_open_now[c] && context_timer_now[c] != 16'hFFFF) begin
          context_timer[c] <= context_timer_now[c] + 16'd1;
          if (open_limit != 16'd0 && context_timer_now[c] + 16'd1 >= open_limit) begin
            context_limit[c] <= 1'b1;
          end
        end
        if (pre_read && pre_context == 2'(c)) begin
          context_open[c] <= 1'b0;
          context_limit[c] <= 1'b0;
          if (context_done[c]) begin
            context_active[c] <= 1'b0;
          end else begin
            context_reopened[c] <= 1'b1;
          end
        end
        if (copy_valid && copy_context == 2'(c)) begin
          context_exposure[c] <= copy_exposure;
        end
        if (resume_valid && resume_context == 2'(c)) begin
          context_next[c] <= resume_burst;
          context_issue_done[c] <= 1'b0;
        end else if (read_issue && col_context == 2'(c)) begin
          context_next[c] <= context_next[c] + 7'd1;
          if (context_next[c] == last_burst) begin
            context_issue_done[c] <= 1'b1;
          end
        end
        if (accept_valid && accept_context == 2'(c) && accept_burst == last_burst) begin
          context_done[c] <= 1'b1;
        end
      end
    end
  end

  // Record fields: reopened when the beat is compared, the rest when its records go out
  assign beat_reopened = context_reopened[beat_context];
  assign record_bank = context_bank[record_context];
  assign record_exposure = context_exposure[record_context];
  assign record_saturated = context_exposure[record_context] == EXPOSURE_MAX;

  // End of the phase
  assign run_complete = bank_run && &bank_idle && read_idle && serializer_empty && !write_busy && context_active == 4'd0;

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_walk_response: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) walk_rdata_valid |-> walk_sent_valid[1]);
  a_done_second: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !(done_second && start_refuse && (load_refuse || run_complete)));
  a_ref_after_raw_close: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) ref_valid |-> raw_open == 8'd0);
  a_one_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !(ref_valid && (col_valid || raw_issue)));
  a_loader_alone: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) load_pass |-> bank_nb_request == 8'd0);
  a_act_not_open: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) (act_hit & context_open_now) == 4'd0);

  // Grants to other banks while a bank's request is held
  logic [3:0] nb_passed [8];
  always @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      nb_passed[b] <= (rst_n && bank_nb_request[b] && !bank_nb_grant[b]) ? nb_passed[b] + {3'd0, |bank_nb_grant} : 4'd0;
    end
  end
  for (genvar b = 0; b < 8; b++) begin : g_nb_wait
    a_nb_wait: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) nb_passed[b] <= 4'd7);
  end
`endif

endmodule
