// Victim table: VICTIMS slots per bank, each a physical row and its exposure.
// Every ACT runs through a three-stage pipeline behind the activate loop:
// register the ACT's logical row, map it to its physical row and compare
// that with the bank's victims (distance 0 clears, distance 1, and 2 with
// the wider blast radius, counts), then write the bank. An ACT that opens a victim for reading copies the old count out
// before it is cleared. Each bank's slots sit behind their own clock gate.
module rhe_victim_table #(
  parameter int VICTIMS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  input  logic         blast_radius,
  input  logic [4:0]   row_bits,
  input  logic [63:0]  swizzle,
  input  logic [15:0]  xor_mask,
  input  logic [15:0]  override_valid,
  input  logic [255:0] override_logical,
  input  logic [271:0] override_physical,

  // Load at a phase start
  input  logic        load_begin,
  input  logic        load_valid,
  input  logic        load_prune,
  input  logic        load_allocate,
  input  logic [2:0]  load_bank,
  input  logic [16:0] load_row,
  output logic        load_overflow,
  output logic [7:0]  loaded_count,

  // ACTs from the loop
  input  logic        act_valid,
  input  logic [2:0]  act_bank,
  input  logic [15:0] act_row,
  input  logic        act_copy,
  input  logic [1:0]  act_context,

  // Exposure copied into a read context
  output logic        copy_valid,
  output logic [1:0]  copy_context,
  output logic [19:0] copy_exposure
);

  localparam logic [19:0] EXPOSURE_MAX = 20'hFFFFF;

  logic [VICTIMS-1:0] slot_valid [8];
  logic [16:0]        slot_row [8][VICTIMS];
  logic [19:0]        slot_exposure [8][VICTIMS];

  // Stage 1: the ACT
  logic        s1_valid;
  logic [2:0]  s1_bank;
  logic [15:0] s1_logical;
  logic        s1_copy;
  logic [1:0]  s1_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_bank <= '0;
      s1_logical <= '0;
      s1_copy <= 1'b0;
      s1_context <= '0;
    end else begin
      s1_valid <= act_valid;
      s1_bank <= act_bank;
      s1_logical <= act_row;
      s1_copy <= act_valid && act_copy;
      s1_context <= act_context;
    end
  end

  // Physical row of the ACT: swizzle and XOR, or the lowest matching override
  logic [15:0] ordinary;
  logic [15:0] unused_inverse;
  logic        unused_swizzle_ok;
  logic [15:0] override_hit;
  logic [15:0] override_first;
  logic [17:0] s1_row;

  rhe_row_remap u_remap (
    .row_bits     (row_bits),
    .swizzle      (swizzle),
    .xor_mask     (xor_mask),
    .fwd_logical  (s1_logical),
    .fwd_physical (ordinary),
    .inv_physical (16'd0),
    .inv_logical  (unused_inverse),
    .swizzle_ok   (unused_swizzle_ok)
  );

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      override_hit[k] = override_valid[k] && override_logical[16*k +: 16] == s1_logical;
      override_first[k] = override_hit[k] && !seen;
      seen = seen || override_hit[k];
    end
  end

  always_comb begin
    s1_row = '0;
    for (int k = 0; k < 16; k++) begin
      s1_row = s1_row | {1'b0, {17{override_first[k]}} & override_physical[17*k +: 17]};
    end
    if (!(|override_hit)) begin
      s1_row = {2'b00, ordinary};
    end
  end

  // Stage 2: distance to each victim of the bank, on 18 bits so nothing wraps.
  // The steps are taken from the victims, which are registers, so that only
  // the equality compares follow the remap.
  logic [VICTIMS-1:0] hit_clear;
  logic [VICTIMS-1:0] hit_count;
  logic [17:0]        victim [VICTIMS];

  // Loads and ACTs never meet, so they share one read of a bank's rows
  logic [2:0]         lookup_bank;
  logic [VICTIMS-1:0] lookup_valid;

  assign lookup_bank = load_valid ? load_bank : s1_bank;
  assign lookup_valid = slot_valid[lookup_bank];

  always_comb begin
    for (int v = 0; v < VICTIMS; v++) begin
      victim[v] = {1'b0, slot_row[lookup_bank][v]};
      hit_clear[v] = lookup_valid[v] && victim[v] == s1_row;
      hit_count[v] = lookup_valid[v] && (victim[v] + 18'd1 == s1_row || victim[v] - 18'd1 == s1_row || (blast_radius && (victim[v] + 18'd2 == s1_row || victim[v] - 18'd2 == s1_row)));
    end
  end

  logic               s2_valid;
  logic [2:0]         s2_bank;
  logic [VICTIMS-1:0] s2_clear;
  logic [VICTIMS-1:0] s2_count;
  logic               s2_copy;
  logic [1:0]         s2_context;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_bank <= '0;
      s2_clear <= '0;
      s2_count <= '0;
      s2_copy <= 1'b0;
      s2_context <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_bank <= s1_bank;
      s2_clear <= s1_valid ? hit_clear : '0;
      s2_count <= s1_valid ? hit_count : '0;
      s2_copy <= s1_copy;
      s2_context <= s1_context;
    end
  end

  // Stage 3: new counts of the addressed bank, and the count that the ACT clears
  logic [19:0] bank_exposure [VICTIMS];
  logic [19:0] next_exposure [VICTIMS];
  logic [19:0] cleared_exposure;

  always_comb begin
    cleared_exposure = '0;
    for (int v = 0; v < VICTIMS; v++) begin
      bank_exposure[v] = slot_exposure[s2_bank][v];
      if (s2_clear[v]) begin
        next_exposure[v] = '0;
        cleared_exposure = cleared_exposure | bank_exposure[v];
      end else if (s2_count[v] && bank_exposure[v] != EXPOSURE_MAX) begin
        next_exposure[v] = bank_exposure[v] + 20'd1;
      end else begin
        next_exposure[v] = bank_exposure[v];
      end
    end
  end

  assign copy_valid = s2_copy;
  assign copy_context = s2_context;
  assign copy_exposure = cleared_exposure;


  // Load: look the row up in its bank
  logic [VICTIMS-1:0] load_match;
  logic [VICTIMS-1:0] load_free;
  logic               load_found;
  logic               load_room;

  always_comb begin
    for (int v = 0; v < VICTIMS; v++) begin
      load_match[v] = lookup_valid[v] && victim[v][16:0] == load_row;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int v = 0; v < VICTIMS; v++) begin
      load_free[v] = !lookup_valid[v] && !seen;
      seen = seen || !lookup_valid[v];
    end
  end

  assign load_found = |load_match;
  assign load_room = |load_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_overflow <= 1'b0;
    end else if (load_begin) begin
      load_overflow <= 1'b0;
    end else if (load_valid && load_allocate && !load_found && !load_room) begin
      load_overflow <= 1'b1;
    end
  end

  // Banks, each behind its own clock gate
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic bank_load;
    logic bank_update;
    logic bank_enable;
    logic bank_clk;

    assign bank_load = load_valid && load_bank == 3'(b);
    assign bank_update = s2_valid && s2_bank == 3'(b);
    assign bank_enable = load_begin || load_prune || bank_load || bank_update;

    rhe_clock_gate u_gate (
      .clk         (clk),
      .enable      (bank_enable),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    logic [VICTIMS-1:0] valid_q;
    logic [VICTIMS-1:0] listed_q;
    logic [16:0]        row_q [VICTIMS];
    logic [19:0]        exposure_q [VICTIMS];

    always_ff @(posedge bank_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= '0;
        listed_q <= '0;
        for (int v = 0; v < VICTIMS; v++) begin
          row_q[v] <= '0;
          exposure_q[v] <= '0;
        end
      end else if (load_begin) begin
        listed_q <= '0;
      end else if (load_prune) begin
        valid_q <= valid_q & listed_q;
      end else if (bank_load) begin
        if (!load_allocate) begin
          listed_q <= listed_q | load_match;
        end else if (!load_found) begin
          for (int v = 0; v < VICTIMS; v++) begin
            if (load_free[v]) begin
              valid_q[v] <= 1'b1;
              listed_q[v] <= 1'b1;
              row_q[v] <= load_row;
              exposure_q[v] <= '0;
            end
          end
        end
      end else if (bank_update) begin
        for (int v = 0; v < VICTIMS; v++) begin
          exposure_q[v] <= next_exposure[v];
        end
      end
    end

    assign slot_valid[b] = valid_q;

    for (genvar v = 0; v < VICTIMS; v++) begin : g_slot
      assign slot_row[b][v] = row_q[v];
      assign slot_exposure[b][v] = exposure_q[v];
    end
  end

  // Victims held, for STATUS
  logic [7:0] valid_total;

  always_comb begin
    valid_total = '0;
    for (int b = 0; b < 8; b++) begin
      for (int v = 0; v < VICTIMS; v++) begin
        valid_total = valid_total + {7'd0, slot_valid[b][v]};
      end
    end
  end

  assign loaded_count = valid_total;


  // Checks
  // tRC is taken as at least 12 nCK, so ACTs to one bank are three cycles apart or more
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_one_act_per_bank: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) act_valid |-> !(s1_valid && s1_bank == act_bank) && !(s2_valid && s2_bank == act_bank));
  a_no_update_during_load: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !(s2_valid && (load_valid || load_begin || load_prune)));
  a_one_clear: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) (s2_clear & (s2_clear - 1'b1)) == '0);
`endif

endmodule
