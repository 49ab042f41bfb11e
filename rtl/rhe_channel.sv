// Channel partition: one DDR3 channel of the row-hammer engine.
// Every port is registered on this side, and rst_n is registered once more.
module rhe_channel #(
  parameter int VICTIMS_PER_BANK = 4
) (
  input  logic         dfi_clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,

  input  logic         cfg_req_valid,
  input  logic         cfg_req_write,
  input  logic [8:0]   cfg_req_addr,
  input  logic [31:0]  cfg_req_wdata,
  output logic         cfg_req_ready,
  output logic         cfg_rsp_valid,
  output logic [31:0]  cfg_rsp_data,

  input  logic         phase_start,
  input  logic [1:0]   phase_kind,
  output logic         phase_busy,
  output logic         phase_done,

  output logic         flip_valid,
  output logic [63:0]  flip_data,
  input  logic         flip_ready,

  output logic [63:0]  dfi_address,
  output logic [11:0]  dfi_bank,
  output logic [3:0]   dfi_cs_n,
  output logic [3:0]   dfi_ras_n,
  output logic [3:0]   dfi_cas_n,
  output logic [3:0]   dfi_we_n,
  output logic [3:0]   dfi_cke,
  output logic [3:0]   dfi_odt,
  output logic [3:0]   dfi_reset_n,
  output logic [3:0]   dfi_wrdata_en,
  output logic [127:0] dfi_wrdata,
  output logic [15:0]  dfi_wrdata_mask,
  output logic [3:0]   dfi_rddata_en,
  output logic         dfi_init_start,
  input  logic [127:0] dfi_rddata,
  input  logic [3:0]   dfi_rddata_valid,
  input  logic         dfi_init_complete
);

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd2;

  logic clk;

  assign clk = dfi_clk;

  // Scan chains are stitched after synthesis
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;
  assign dfi_wrdata_mask = '0;

  // Reset, registered once more and held inactive by scan_mode in shift
  logic reset_q;
  logic reset_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_q <= 1'b0;
    end else begin
      reset_q <= 1'b1;
    end
  end

  assign reset_n = reset_q || scan_mode;

  // Input port registers
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [8:0]   cfg_addr_q;
  logic [31:0]  cfg_wdata_q;
  logic         start_q;
  logic [1:0]   kind_q;
  logic [127:0] rddata_q;
  logic         rddata_valid_q;
  logic         init_complete_q;
  logic [2:0]   unused_rddata_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      cfg_valid_q <= 1'b0;
      cfg_write_q <= 1'b0;
      cfg_addr_q <= '0;
      cfg_wdata_q <= '0;
      start_q <= 1'b0;
      kind_q <= '0;
      rddata_q <= '0;
      rddata_valid_q <= 1'b0;
      init_complete_q <= 1'b0;
    end else begin
      cfg_valid_q <= cfg_req_valid;
      cfg_write_q <= cfg_req_write;
      cfg_addr_q <= cfg_req_addr;
      cfg_wdata_q <= cfg_req_wdata;
      start_q <= phase_start;
      kind_q <= phase_kind;
      rddata_q <= dfi_rddata;
      rddata_valid_q <= dfi_rddata_valid[0];
      init_complete_q <= dfi_init_complete;
    end
  end

  // Every lane of rddata_valid is the same, so lane 0 is used
  assign unused_rddata_valid = dfi_rddata_valid[3:1];

  // Configuration
  logic         list_cfg_valid;
  logic         list_cfg_write;
  logic [7:0]   list_cfg_index;
  logic [31:0]  list_cfg_wdata;
  logic         list_cfg_rdata_valid;
  logic [31:0]  list_cfg_rdata;
  logic         busy;
  logic [1:0]   kind;
  logic [7:0]   victims_loaded;
  logic         set_too_many_victims;
  logic         set_bad_swizzle;
  logic         set_start_while_busy;
  logic         set_bad_kind;
  logic         count_act;
  logic         count_skip_edge;
  logic         count_skip_repaired;
  logic         count_rewind;
  logic         count_reopen;
  logic         count_ref;
  logic         raw_pending;
  logic         raw_issue;
  logic         raw_ras_n;
  logic         raw_cas_n;
  logic         raw_we_n;
  logic [2:0]   raw_bank;
  logic [15:0]  raw_address;
  logic [5:0]   t_rcd;
  logic [5:0]   t_rp;
  logic [5:0]   t_ras;
  logic [5:0]   t_rc;
  logic [5:0]   t_rrd;
  logic [5:0]   t_faw;
  logic [5:0]   t_wr;
  logic [5:0]   t_rtp;
  logic [8:0]   t_rfc;
  logic [3:0]   cwl;
  logic [2:0]   wrlat;
  logic [15:0]  t_refi;
  logic         refresh_in_hammer;
  logic [15:0]  open_limit;
  logic [4:0]   row_bits;
  logic         blast_radius;
  logic [6:0]   last_burst;
  logic [1:0]   pattern_kind;
  logic         compare_invert;
  logic [31:0]  seed;
  logic [7:0]   list_first;
  logic [7:0]   list_last;
  logic [3:0]   repeat_shift;
  logic [15:0]  xor_mask;
  logic [63:0]  swizzle;
  logic         init_start;
  logic         init_reset_n;
  logic         init_cke;
  logic         init_odt;
  logic [15:0]  override_valid;
  logic [255:0] override_logical;
  logic [271:0] override_physical;

  rhe_ch_regs #(
    .VICTIMS (VICTIMS_PER_BANK)
  ) u_regs (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_mode            (scan_mode),
    .scan_en              (scan_en),
    .req_valid            (cfg_valid_q),
    .req_write            (cfg_write_q),
    .req_addr             (cfg_addr_q),
    .req_wdata            (cfg_wdata_q),
    .req_credit           (cfg_req_ready),
    .rsp_valid            (cfg_rsp_valid),
    .rsp_data             (cfg_rsp_data),
    .list_valid           (list_cfg_valid),
    .list_write           (list_cfg_write),
    .list_index           (list_cfg_index),
    .list_wdata           (list_cfg_wdata),
    .list_rdata_valid     (list_cfg_rdata_valid),
    .list_rdata           (list_cfg_rdata),
    .busy                 (busy),
    .status_kind          (kind),
    .victims_loaded       (victims_loaded),
    .init_complete        (init_complete_q),
    .set_too_many_victims (set_too_many_victims),
    .set_bad_swizzle      (set_bad_swizzle),
    .set_start_while_busy (set_start_while_busy),
    .set_bad_kind         (set_bad_kind),
    .count_act            (count_act),
    .count_flip           (flip_valid),
    .count_skip_edge      (count_skip_edge),
    .count_skip_repaired  (count_skip_repaired),
    .count_rewind         (count_rewind),
    .count_reopen         (count_reopen),
    .count_ref            (count_ref),
    .raw_pending          (raw_pending),
    .raw_issue            (raw_issue),
    .raw_ras_n            (raw_ras_n),
    .raw_cas_n            (raw_cas_n),
    .raw_we_n             (raw_we_n),
    .raw_bank             (raw_bank),
    .raw_address          (raw_address),
    .t_rcd                (t_rcd),
    .t_rp                 (t_rp),
    .t_ras                (t_ras),
    .t_rc                 (t_rc),
    .t_rrd                (t_rrd),
    .t_faw                (t_faw),
    .t_wr                 (t_wr),
    .t_rtp                (t_rtp),
    .t_rfc                (t_rfc),
    .cwl                  (cwl),
    .wrlat                (wrlat),
    .t_refi               (t_refi),
    .refresh_in_hammer    (refresh_in_hammer),
    .open_limit           (open_limit),
    .row_bits             (row_bits),
    .blast_radius         (blast_radius),
    .last_burst           (last_burst),
    .pattern_kind         (pattern_kind),
    .compare_invert       (compare_invert),
    .seed                 (seed),
    .list_first           (list_first),
    .list_last            (list_last),
    .repeat_shift         (repeat_shift),
    .xor_mask             (xor_mask),
    .swizzle              (swizzle),
    .init_start           (init_start),
    .init_reset_n         (init_reset_n),
    .init_cke             (init_cke),
    .init_odt             (init_odt),
    .override_valid       (override_valid),
    .override_logical     (override_logical),
    .override_physical    (override_physical)
  );

  // Swizzle check for the start
  logic        swizzle_ok;
  logic [15:0] unused_check_forward;
  logic [15:0] unused_check_inverse;

  rhe_row_remap u_swizzle_check (
    .row_bits     (row_bits),
    .swizzle      (swizzle),
    .xor_mask     (xor_mask),
    .fwd_logical  (16'd0),
    .fwd_physical (unused_check_forward),
    .inv_physical (16'd0),
    .inv_logical  (unused_check_inverse),
    .swizzle_ok   (swizzle_ok)
  );

  // Hammer list
  logic        walk_valid;
  logic [7:0]  walk_index;
  logic        walk_ready;
  logic        walk_rdata_valid;
  logic [31:0] walk_rdata;

  rhe_hammer_list u_hammer_list (
    .clk              (clk),
    .rst_n            (reset_n),
    .cfg_valid        (list_cfg_valid),
    .cfg_write        (list_cfg_write),
    .cfg_index        (list_cfg_index),
    .cfg_wdata        (list_cfg_wdata),
    .cfg_rdata_valid  (list_cfg_rdata_valid),
    .cfg_rdata        (list_cfg_rdata),
    .walk_valid       (walk_valid),
    .walk_index       (walk_index),
    .walk_ready       (walk_ready),
    .walk_rdata_valid (walk_rdata_valid),
    .walk_rdata       (walk_rdata)
  );

  // Neighbor finder
  logic        nb_req_valid;
  logic [3:0]  nb_req_tag;
  logic [15:0] nb_req_row;
  logic [2:0]  nb_req_which;
  logic        nb_rsp_valid;
  logic [3:0]  nb_rsp_tag;
  logic [16:0] nb_rsp_physical;
  logic [15:0] nb_rsp_logical;
  logic        nb_rsp_skip_edge;
  logic        nb_rsp_skip_repaired;

  rhe_neighbor #(
    .TAG_WIDTH (4)
  ) u_neighbor (
    .clk                 (clk),
    .rst_n               (reset_n),
    .scan_mode           (scan_mode),
    .row_bits            (row_bits),
    .blast_radius        (blast_radius),
    .swizzle             (swizzle),
    .xor_mask            (xor_mask),
    .override_valid      (override_valid),
    .override_logical    (override_logical),
    .override_physical   (override_physical),
    .req_valid           (nb_req_valid),
    .req_tag             (nb_req_tag),
    .req_row             (nb_req_row),
    .req_which           (nb_req_which),
    .rsp_valid           (nb_rsp_valid),
    .rsp_tag             (nb_rsp_tag),
    .rsp_physical        (nb_rsp_physical),
    .rsp_logical         (nb_rsp_logical),
    .rsp_skip_edge       (nb_rsp_skip_edge),
    .rsp_skip_repaired   (nb_rsp_skip_repaired)
  );

  // Victim table
  logic        vt_load_begin;
  logic        vt_load_prune;
  logic        vt_load_valid;
  logic        vt_load_allocate;
  logic [2:0]  vt_load_bank;
  logic [16:0] vt_load_row;
  logic        vt_load_overflow;
  logic        act_valid;
  logic [7:0]  act_grant;
  logic [1:0]  act_phase;
  logic [2:0]  act_bank;
  logic [15:0] act_row;
  logic        act_copy;
  logic [1:0]  act_context;
  logic        copy_valid;
  logic [1:0]  copy_context;
  logic [19:0] copy_exposure;

  rhe_victim_table #(
    .VICTIMS (VICTIMS_PER_BANK)
  ) u_victim_table (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .blast_radius      (blast_radius),
    .row_bits          (row_bits),
    .swizzle           (swizzle),
    .xor_mask          (xor_mask),
    .override_valid    (override_valid),
    .override_logical  (override_logical),
    .override_physical (override_physical),
    .load_begin    (vt_load_begin),
    .load_prune    (vt_load_prune),
    .load_valid    (vt_load_valid),
    .load_allocate (vt_load_allocate),
    .load_bank     (vt_load_bank),
    .load_row      (vt_load_row),
    .load_overflow (vt_load_overflow),
    .loaded_count  (victims_loaded),
    .act_valid     (act_valid),
    .act_bank      (act_bank),
    .act_row       (act_row),
    .act_copy      (act_copy),
    .act_context   (act_context),
    .copy_valid    (copy_valid),
    .copy_context  (copy_context),
    .copy_exposure (copy_exposure)
  );

  // Bank schedulers
  logic         bank_start;
  logic         bank_run;
  logic [7:0]   bank_list_request;
  logic [63:0]  bank_list_index;
  logic [7:0]   bank_list_grant;
  logic [7:0]   bank_list_rsp_valid;
  logic [7:0]   bank_nb_request;
  logic [127:0] bank_nb_row;
  logic [23:0]  bank_nb_which;
  logic [7:0]   bank_nb_grant;
  logic [7:0]   bank_nb_rsp_valid;
  logic [7:0]   bank_skip_edge;
  logic [7:0]   bank_skip_repaired;
  logic [7:0]   bank_context_request;
  logic [7:0]   bank_context_grant;
  logic [1:0]   context_id;
  logic [7:0]   bank_act_request;
  logic [15:0]  bank_act_earliest;
  logic [7:0]   unused_job_valid;
  logic [127:0] bank_job_logical;
  logic [7:0]   bank_job_first_open;
  logic [15:0]  bank_job_context;
  logic [6:0]   act_rc_wait;
  logic [6:0]   act_ras_wait;
  logic [6:0]   act_rcd_wait;
  logic [7:0]   bank_write_request;
  logic [79:0]  bank_write_column;
  logic [7:0]   bank_read_open;
  logic [7:0]   bank_col_grant;
  logic [6:0]   col_pre_wait;
  logic [7:0]   bank_pre_request;
  logic [15:0]  bank_pre_phase;
  logic [7:0]   bank_pre_grant;
  logic         col_pause;
  logic [7:0]   read_close_ok;
  logic [7:0]   read_done;
  logic [7:0]   unused_bank_open;
  logic [7:0]   bank_ref_ready;
  logic [7:0]   bank_idle;
  logic [7:0]   act_block;

  // Rounds of a list entry, worked out once for all banks
  logic [27:0] walk_rounds;

  assign walk_rounds = {15'd0, walk_rdata[12:0]} << repeat_shift;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    rhe_bank_sched #(
      .BANK (3'(b))
    ) u_bank (
      .clk                  (clk),
      .rst_n                (reset_n),
      .scan_mode            (scan_mode),
      .start                (bank_start),
      .run                  (bank_run),
      .kind                 (kind),
      .list_first           (list_first),
      .list_last            (list_last),
      .blast_radius         (blast_radius),
      .last_burst           (last_burst),
      .list_request         (bank_list_request[b]),
      .list_index           (bank_list_index[8*b +: 8]),
      .list_grant           (bank_list_grant[b]),
      .list_rsp_valid       (bank_list_rsp_valid[b]),
      .list_rsp_bank        (walk_rdata[31:29]),
      .list_rsp_row         (walk_rdata[28:13]),
      .list_rsp_rounds      (walk_rounds),
      .nb_request           (bank_nb_request[b]),
      .nb_row               (bank_nb_row[16*b +: 16]),
      .nb_which             (bank_nb_which[3*b +: 3]),
      .nb_grant             (bank_nb_grant[b]),
      .nb_rsp_valid         (bank_nb_rsp_valid[b]),
      .nb_rsp_logical       (nb_rsp_logical),
      .nb_rsp_skip_edge     (nb_rsp_skip_edge),
      .nb_rsp_skip_repaired (nb_rsp_skip_repaired),
      .skip_edge_seen       (bank_skip_edge[b]),
      .skip_repaired_seen   (bank_skip_repaired[b]),
      .context_request      (bank_context_request[b]),
      .context_grant        (bank_context_grant[b]),
      .context_id           (context_id),
      .act_request          (bank_act_request[b]),
      .act_earliest         (bank_act_earliest[2*b +: 2]),
      .job_valid            (unused_job_valid[b]),
      .job_logical          (bank_job_logical[16*b +: 16]),
      .job_first_open       (bank_job_first_open[b]),
      .job_context          (bank_job_context[2*b +: 2]),
      .act_grant            (act_grant[b]),
      .act_rc_wait          (act_rc_wait),
      .act_ras_wait         (act_ras_wait),
      .act_rcd_wait         (act_rcd_wait),
      .write_request        (bank_write_request[b]),
      .write_column         (bank_write_column[10*b +: 10]),
      .read_open            (bank_read_open[b]),
      .col_grant            (bank_col_grant[b]),
      .col_pre_wait         (col_pre_wait),
      .t_rp                 (t_rp),
      .pre_request          (bank_pre_request[b]),
      .pre_phase            (bank_pre_phase[2*b +: 2]),
      .pre_grant            (bank_pre_grant[b]),
      .col_pause            (col_pause),
      .read_close_ok        (read_close_ok[b]),
      .read_done            (read_done[b]),
      .bank_open            (unused_bank_open[b]),
      .ref_ready            (bank_ref_ready[b]),
      .idle                 (bank_idle[b])
    );
  end

  assign count_skip_edge = |bank_skip_edge;
  assign count_skip_repaired = |bank_skip_repaired;

  // Activate loop
  logic [3:0] phase_taken;
  logic       ref_issue;
  logic [8:0] raw_hold_issue;
  logic       rfc_done;

  rhe_act_arbiter u_act_arbiter (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_mode    (scan_mode),
    .t_rrd        (t_rrd),
    .t_faw        (t_faw),
    .t_rfc        (t_rfc),
    .t_rc         (t_rc),
    .t_ras        (t_ras),
    .t_rcd        (t_rcd),
    .act_request  (bank_act_request),
    .act_earliest (bank_act_earliest),
    .act_block    (act_block),
    .phase_taken  (phase_taken),
    .ref_issue    (ref_issue),
    .raw_hold     (raw_hold_issue),
    .rfc_done     (rfc_done),
    .act_valid    (act_valid),
    .act_grant    (act_grant),
    .act_phase    (act_phase),
    .act_rc_wait  (act_rc_wait),
    .act_ras_wait (act_ras_wait),
    .act_rcd_wait (act_rcd_wait)
  );

  // The picked bank's row, its context and whether this ACT opens a read row first
  always_comb begin
    act_bank = '0;
    act_row = '0;
    act_copy = 1'b0;
    act_context = '0;
    for (int b = 0; b < 8; b++) begin
      if (act_grant[b]) begin
        act_bank = act_bank | 3'(b);
        act_row = act_row | bank_job_logical[16*b +: 16];
        act_copy = act_copy | bank_job_first_open[b];
        act_context = act_context | bank_job_context[2*b +: 2];
      end
    end
    act_copy = act_copy && kind == KIND_READ;
  end

  // Counted a cycle late to keep the counter's carry off the activate loop
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count_act <= 1'b0;
    end else begin
      count_act <= act_valid;
    end
  end

  // Phase control
  logic         col_valid;
  logic         col_write;
  logic [2:0]   col_bank;
  logic [9:0]   col_column;
  logic [15:0]  col_row;
  logic         pre_valid;
  logic [2:0]   pre_bank;
  logic [1:0]   pre_phase;
  logic         ref_valid;
  logic [8:0]   raw_hold;
  logic         rd_push_valid;
  logic [1:0]   rd_push_context;
  logic         rd_room;
  logic         rd_discarding;
  logic [63:0]  context_rows;
  logic [27:0]  context_bursts;
  logic         accept_valid;
  logic [1:0]   accept_context;
  logic [6:0]   accept_burst;
  logic         resume_valid;
  logic [1:0]   resume_context;
  logic [6:0]   resume_burst;
  logic [3:0]   context_idle;
  logic         read_idle;
  logic [1:0]   beat_context;
  logic         beat_reopened;
  logic [1:0]   record_context;
  logic [2:0]   record_bank;
  logic [19:0]  record_exposure;
  logic         record_saturated;
  logic [3:0]   record_contexts;
  logic         flip_log_full;
  logic [8:0]   flip_log_count;
  logic         serializer_empty;
  logic         write_busy;

  rhe_ch_ctrl u_ctrl (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_mode            (scan_mode),
    .start_valid          (start_q),
    .start_kind           (kind_q),
    .phase_busy           (phase_busy),
    .phase_done           (phase_done),
    .list_first           (list_first),
    .list_last            (list_last),
    .t_refi               (t_refi),
    .refresh_in_hammer    (refresh_in_hammer),
    .open_limit           (open_limit),
    .last_burst           (last_burst),
    .t_wr                 (t_wr),
    .t_rtp                (t_rtp),
    .t_rp                 (t_rp),
    .t_rfc                (t_rfc),
    .cwl                  (cwl),
    .swizzle_ok           (swizzle_ok),
    .busy                 (busy),
    .kind                 (kind),
    .set_too_many_victims (set_too_many_victims),
    .set_bad_swizzle      (set_bad_swizzle),
    .set_start_while_busy (set_start_while_busy),
    .set_bad_kind         (set_bad_kind),
    .count_ref            (count_ref),
    .count_reopen         (count_reopen),
    .raw_pending          (raw_pending),
    .raw_ras_n            (raw_ras_n),
    .raw_cas_n            (raw_cas_n),
    .raw_we_n             (raw_we_n),
    .raw_bank             (raw_bank),
    .raw_a10              (raw_address[10]),
    .raw_issue            (raw_issue),
    .raw_hold             (raw_hold),
    .walk_valid           (walk_valid),
    .walk_index           (walk_index),
    .walk_ready           (walk_ready),
    .walk_rdata_valid     (walk_rdata_valid),
    .walk_rdata           (walk_rdata),
    .nb_req_valid         (nb_req_valid),
    .nb_req_tag           (nb_req_tag),
    .nb_req_row           (nb_req_row),
    .nb_req_which         (nb_req_which),
    .nb_rsp_valid         (nb_rsp_valid),
    .nb_rsp_tag           (nb_rsp_tag),
    .nb_rsp_physical      (nb_rsp_physical),
    .vt_load_begin        (vt_load_begin),
    .vt_load_prune        (vt_load_prune),
    .vt_load_valid        (vt_load_valid),
    .vt_load_allocate     (vt_load_allocate),
    .vt_load_bank         (vt_load_bank),
    .vt_load_row          (vt_load_row),
    .vt_load_overflow     (vt_load_overflow),
    .bank_start           (bank_start),
    .bank_run             (bank_run),
    .bank_list_request    (bank_list_request),
    .bank_list_index      (bank_list_index),
    .bank_list_grant      (bank_list_grant),
    .bank_list_rsp_valid  (bank_list_rsp_valid),
    .bank_nb_request      (bank_nb_request),
    .bank_nb_row          (bank_nb_row),
    .bank_nb_which        (bank_nb_which),
    .bank_nb_grant        (bank_nb_grant),
    .bank_nb_rsp_valid    (bank_nb_rsp_valid),
    .bank_context_request (bank_context_request),
    .bank_context_grant   (bank_context_grant),
    .context_id           (context_id),
    .bank_job_logical     (bank_job_logical),
    .bank_job_context     (bank_job_context),
    .bank_write_request   (bank_write_request),
    .bank_write_column    (bank_write_column),
    .bank_read_open       (bank_read_open),
    .bank_pre_request     (bank_pre_request),
    .bank_pre_phase       (bank_pre_phase),
    .bank_ref_ready       (bank_ref_ready),
    .bank_idle            (bank_idle),
    .bank_col_grant       (bank_col_grant),
    .bank_pre_grant       (bank_pre_grant),
    .col_pre_wait         (col_pre_wait),
    .col_pause            (col_pause),
    .read_close_ok        (read_close_ok),
    .read_done            (read_done),
    .act_block            (act_block),
    .act_grant            (act_grant),
    .col_valid            (col_valid),
    .col_write            (col_write),
    .col_bank             (col_bank),
    .col_column           (col_column),
    .col_row              (col_row),
    .pre_valid            (pre_valid),
    .pre_bank             (pre_bank),
    .pre_phase            (pre_phase),
    .ref_valid            (ref_valid),
    .rfc_done             (rfc_done),
    .rd_push_valid        (rd_push_valid),
    .rd_push_context      (rd_push_context),
    .rd_room              (rd_room),
    .rd_discarding        (rd_discarding),
    .context_rows         (context_rows),
    .context_bursts       (context_bursts),
    .accept_valid         (accept_valid),
    .accept_context       (accept_context),
    .accept_burst         (accept_burst),
    .resume_valid         (resume_valid),
    .resume_context       (resume_context),
    .resume_burst         (resume_burst),
    .context_idle         (context_idle),
    .read_idle            (read_idle),
    .beat_context         (beat_context),
    .beat_reopened        (beat_reopened),
    .record_context       (record_context),
    .record_bank          (record_bank),
    .record_exposure      (record_exposure),
    .record_saturated     (record_saturated),
    .record_contexts      (record_contexts),
    .copy_valid           (copy_valid),
    .copy_context         (copy_context),
    .copy_exposure        (copy_exposure),
    .flip_log_full        (flip_log_full),
    .flip_log_count       (flip_log_count),
    .serializer_empty     (serializer_empty),
    .write_busy           (write_busy)
  );

  // Command word
  logic wrdata_valid;

  rhe_dfi_cmd u_dfi_cmd (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_mode        (scan_mode),
    .col_valid        (col_valid),
    .col_write        (col_write),
    .col_bank         (col_bank),
    .col_column       (col_column),
    .pre_valid        (pre_valid),
    .pre_bank         (pre_bank),
    .pre_phase        (pre_phase),
    .ref_valid        (ref_valid),
    .raw_valid        (raw_issue),
    .raw_ras_n        (raw_ras_n),
    .raw_cas_n        (raw_cas_n),
    .raw_we_n         (raw_we_n),
    .raw_bank         (raw_bank),
    .raw_address      (raw_address),
    .raw_hold         (raw_hold),
    .phase_taken      (phase_taken),
    .ref_issue        (ref_issue),
    .raw_hold_issue   (raw_hold_issue),
    .act_valid        (act_valid),
    .act_phase        (act_phase),
    .act_bank         (act_bank),
    .act_row          (act_row),
    .level_init_start (init_start),
    .level_cke        (init_cke),
    .level_odt        (init_odt),
    .level_reset_n    (init_reset_n),
    .wrdata_valid     (wrdata_valid),
    .dfi_address      (dfi_address),
    .dfi_bank         (dfi_bank),
    .dfi_cs_n         (dfi_cs_n),
    .dfi_ras_n        (dfi_ras_n),
    .dfi_cas_n        (dfi_cas_n),
    .dfi_we_n         (dfi_we_n),
    .dfi_cke          (dfi_cke),
    .dfi_odt          (dfi_odt),
    .dfi_reset_n      (dfi_reset_n),
    .dfi_wrdata_en    (dfi_wrdata_en),
    .dfi_rddata_en    (dfi_rddata_en),
    .dfi_init_start   (dfi_init_start)
  );

  // Write data
  logic write_phase;

  assign write_phase = busy && kind == KIND_WRITE;

  rhe_wr_data u_wr_data (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .write_phase  (write_phase),
    .wrlat        (wrlat),
    .pattern_kind (pattern_kind),
    .seed         (seed),
    .wr_valid     (col_valid && col_write),
    .wr_row       (col_row),
    .wr_col       (col_column),
    .wrdata_valid (wrdata_valid),
    .wrdata       (dfi_wrdata),
    .busy         (write_busy)
  );

  // Read tags
  logic [15:0]  beat_row;
  logic         beat_row_odd;
  logic [9:0]   beat_col;
  logic [31:0]  beat_random;
  logic [127:0] beat_diff;
  logic         beat_mismatch;
  logic         log_valid;
  logic         log_taken;

  rhe_rd_tag u_rd_tag (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_mode      (scan_mode),
    .push_valid     (rd_push_valid),
    .push_context   (rd_push_context),
    .room           (rd_room),
    .context_rows   (context_rows),
    .context_bursts (context_bursts),
    .seed           (seed),
    .beat_valid     (rddata_valid_q),
    .beat_context   (beat_context),
    .beat_row       (beat_row),
    .beat_row_odd   (beat_row_odd),
    .beat_col       (beat_col),
    .beat_random    (beat_random),
    .beat_mismatch  (beat_mismatch),
    .log_valid      (log_valid),
    .log_taken      (log_taken),
    .accept_valid   (accept_valid),
    .accept_context (accept_context),
    .accept_burst   (accept_burst),
    .resume_valid   (resume_valid),
    .resume_context (resume_context),
    .resume_burst   (resume_burst),
    .rewind         (count_rewind),
    .discarding     (rd_discarding),
    .context_idle   (context_idle),
    .all_idle       (read_idle)
  );

  // Compare
  rhe_compare u_compare (
    .kind     (pattern_kind),
    .seed     (seed),
    .invert   (compare_invert),
    .row_odd  (beat_row_odd),
    .random   (beat_random),
    .data     (rddata_q),
    .diff     (beat_diff),
    .mismatch (beat_mismatch)
  );

  // Mismatch buffer and flip records
  logic        record_valid;
  logic [63:0] record_data;

  rhe_flip_serializer u_serializer (
    .clk         (clk),
    .rst_n       (reset_n),
    .kind        (pattern_kind),
    .seed        (seed),
    .invert      (compare_invert),
    .in_valid    (log_valid),
    .in_diff     (beat_diff),
    .in_context     (beat_context),
    .in_row         (beat_row),
    .in_col         (beat_col),
    .in_reopened    (beat_reopened),
    .in_taken       (log_taken),
    .head_context   (record_context),
    .head_bank      (record_bank),
    .head_exposure  (record_exposure),
    .head_saturated (record_saturated),
    .held_contexts  (record_contexts),
    .rec_valid   (record_valid),
    .rec_data    (record_data),
    .rec_ready   (!flip_log_full),
    .empty       (serializer_empty)
  );

  rhe_flip_log u_flip_log (
    .clk        (clk),
    .rst_n      (reset_n),
    .push_valid (record_valid),
    .push_data  (record_data),
    .full       (flip_log_full),
    .count      (flip_log_count),
    .flip_valid (flip_valid),
    .flip_data  (flip_data),
    .flip_ready (flip_ready)
  );

endmodule
