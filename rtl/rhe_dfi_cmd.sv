// DFI command word. Column commands, PREs, REF and raw commands are decided two
// cycles before the activate loop runs, so they pass two plan registers here and
// the loop sees their phases as taken. The ACT joins them in the port register.
// In shift, scan_mode forces a deselect and safe levels after the registers.
module rhe_dfi_cmd (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Decisions
  input  logic        col_valid,
  input  logic        col_write,
  input  logic [2:0]  col_bank,
  input  logic [9:0]  col_column,
  input  logic        pre_valid,
  input  logic [2:0]  pre_bank,
  input  logic [1:0]  pre_phase,
  input  logic        ref_valid,
  input  logic        raw_valid,
  input  logic        raw_ras_n,
  input  logic        raw_cas_n,
  input  logic        raw_we_n,
  input  logic [2:0]  raw_bank,
  input  logic [15:0] raw_address,
  input  logic [8:0]  raw_hold,

  // Loop
  output logic [3:0]  phase_taken,
  output logic        ref_issue,
  output logic [8:0]  raw_hold_issue,
  input  logic        act_valid,
  input  logic [1:0]  act_phase,
  input  logic [2:0]  act_bank,
  input  logic [15:0] act_row,

  // Levels
  input  logic        level_init_start,
  input  logic        level_cke,
  input  logic        level_odt,
  input  logic        level_reset_n,
  input  logic        wrdata_valid,

  // Port
  output logic [63:0] dfi_address,
  output logic [11:0] dfi_bank,
  output logic [3:0]  dfi_cs_n,
  output logic [3:0]  dfi_ras_n,
  output logic [3:0]  dfi_cas_n,
  output logic [3:0]  dfi_we_n,
  output logic [3:0]  dfi_cke,
  output logic [3:0]  dfi_odt,
  output logic [3:0]  dfi_reset_n,
  output logic [3:0]  dfi_wrdata_en,
  output logic [3:0]  dfi_rddata_en,
  output logic        dfi_init_start
);

  typedef struct packed {
    logic        first_valid;
    logic        first_ras_n;
    logic        first_cas_n;
    logic        first_we_n;
    logic [2:0]  first_bank;
    logic [15:0] first_address;
    logic        read;
    logic        refresh;
    logic [8:0]  raw_hold;
    logic        pre_valid;
    logic [2:0]  pre_bank;
    logic [1:0]  pre_phase;
  } plan_t;

  plan_t decided;
  plan_t plan [2];

  // Phase 0 carries at most one column command, REF or raw command
  always_comb begin
    decided = '0;
    decided.first_ras_n = 1'b1;
    decided.first_cas_n = 1'b1;
    decided.first_we_n = 1'b1;
    if (col_valid) begin
      decided.first_valid = 1'b1;
      decided.first_cas_n = 1'b0;
      decided.first_we_n = !col_write;
      decided.first_bank = col_bank;
      decided.first_address = {6'd0, col_column};
      decided.read = !col_write;
    end else if (ref_valid) begin
      decided.first_valid = 1'b1;
      decided.first_ras_n = 1'b0;
      decided.first_cas_n = 1'b0;
      decided.refresh = 1'b1;
    end else if (raw_valid) begin
      decided.first_valid = 1'b1;
      decided.first_ras_n = raw_ras_n;
      decided.first_cas_n = raw_cas_n;
      decided.first_we_n = raw_we_n;
      decided.first_bank = raw_bank;
      decided.first_address = raw_address;
      decided.raw_hold = raw_hold;
    end
    decided.pre_valid = pre_valid;
    decided.pre_bank = pre_bank;
    decided.pre_phase = pre_phase;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plan[0] <= '0;
      plan[1] <= '0;
    end else begin
      plan[0] <= decided;
      plan[1] <= plan[0];
    end
  end

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      phase_taken[p] = plan[1].pre_valid && plan[1].pre_phase == 2'(p);
    end
    phase_taken[0] = phase_taken[0] || plan[1].first_valid;
  end

  assign ref_issue = plan[1].refresh;
  assign raw_hold_issue = plan[1].raw_hold;

  // Command word
  logic [63:0] address_next;
  logic [11:0] bank_next;
  logic [3:0]  cs_n_next;
  logic [3:0]  ras_n_next;
  logic [3:0]  cas_n_next;
  logic [3:0]  we_n_next;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      address_next[16*p +: 16] = '0;
      bank_next[3*p +: 3] = '0;
      cs_n_next[p] = 1'b1;
      ras_n_next[p] = 1'b1;
      cas_n_next[p] = 1'b1;
      we_n_next[p] = 1'b1;
      if (p == 0 && plan[1].first_valid) begin
        address_next[16*p +: 16] = plan[1].first_address;
        bank_next[3*p +: 3] = plan[1].first_bank;
        cs_n_next[p] = 1'b0;
        ras_n_next[p] = plan[1].first_ras_n;
        cas_n_next[p] = plan[1].first_cas_n;
        we_n_next[p] = plan[1].first_we_n;
      end
      if (plan[1].pre_valid && plan[1].pre_phase == 2'(p)) begin
        bank_next[3*p +: 3] = plan[1].pre_bank;
        cs_n_next[p] = 1'b0;
        ras_n_next[p] = 1'b0;
        we_n_next[p] = 1'b0;
      end
      if (act_valid && act_phase == 2'(p)) begin
        address_next[16*p +: 16] = act_row;
        bank_next[3*p +: 3] = act_bank;
        cs_n_next[p] = 1'b0;
        ras_n_next[p] = 1'b0;
      end
    end
  end

  // Port registers
  logic [3:0] cs_n_q;
  logic [3:0] cke_q;
  logic [3:0] odt_q;
  logic [3:0] reset_n_q;
  logic [3:0] rddata_en_q;
  logic       init_start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dfi_address <= '0;
      dfi_bank <= '0;
      cs_n_q <= 4'hF;
      dfi_ras_n <= 4'hF;
      dfi_cas_n <= 4'hF;
      dfi_we_n <= 4'hF;
      cke_q <= 4'hF;
      odt_q <= 4'h0;
      reset_n_q <= 4'hF;
      rddata_en_q <= 4'h0;
      init_start_q <= 1'b0;
    end else begin
      dfi_address <= address_next;
      dfi_bank <= bank_next;
      cs_n_q <= cs_n_next;
      dfi_ras_n <= ras_n_next;
      dfi_cas_n <= cas_n_next;
      dfi_we_n <= we_n_next;
      cke_q <= {4{level_cke}};
      odt_q <= {4{level_odt}};
      reset_n_q <= {4{level_reset_n}};
      rddata_en_q <= {4{plan[1].read}};
      init_start_q <= level_init_start;
    end
  end

  // Shift clamp
  assign dfi_cs_n = cs_n_q | {4{scan_mode}};
  assign dfi_cke = cke_q | {4{scan_mode}};
  assign dfi_reset_n = reset_n_q | {4{scan_mode}};
  assign dfi_odt = odt_q & {4{!scan_mode}};
  // The write path's own register drives wrdata_en, aligned with its data
  assign dfi_wrdata_en = {4{wrdata_valid && !scan_mode}};
  assign dfi_rddata_en = rddata_en_q & {4{!scan_mode}};
  assign dfi_init_start = init_start_q & !scan_mode;

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_act_free: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) act_valid |-> !phase_taken[act_phase]);
  a_one_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !(col_valid && ref_valid) && !(col_valid && raw_valid) && !(ref_valid && raw_valid));
  a_pre_not_first: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !(plan[1].pre_valid && plan[1].first_valid && plan[1].pre_phase == 2'd0));
`endif

endmodule
