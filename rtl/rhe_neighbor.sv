// Neighbor finder. A request names a victim's logical row and which of its
// neighbors is wanted, and the answer comes two cycles later: stage 1 maps
// the victim to its physical row, stage 2 steps to the neighbor on 17 bits
// and maps it back to a logical row, and stage 3 classifies it (edge,
// retired home, override or ordinary row). A row in the 16-bit range is the
// retired home of a valid override exactly when its inverse image is that
// override's logical row, so no table of homes is kept. The victim's own
// logical row is not returned, because the asker already holds it.
module rhe_neighbor #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_mode,

  input  logic [4:0]           row_bits,
  input  logic                 blast_radius,
  input  logic [63:0]          swizzle,
  input  logic [15:0]          xor_mask,
  input  logic [15:0]          override_valid,
  input  logic [255:0]         override_logical,
  input  logic [271:0]         override_physical,

  input  logic                 req_valid,
  input  logic [TAG_WIDTH-1:0] req_tag,
  input  logic [15:0]          req_row,
  input  logic [2:0]           req_which,

  output logic                 rsp_valid,
  output logic [TAG_WIDTH-1:0] rsp_tag,
  output logic [16:0]          rsp_physical,
  output logic [15:0]          rsp_logical,
  output logic                 rsp_skip_edge,
  output logic                 rsp_skip_repaired
);

  logic [15:0] override_row [16];
  logic [16:0] override_phy [16];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      override_row[k] = override_logical[16*k +: 16];
      override_phy[k] = override_physical[17*k +: 17];
    end
  end

  // Stage 1: victim physical row
  logic [15:0] victim_ordinary;
  logic [15:0] next_inverse;
  logic [15:0] neighbor_inverse;
  logic        unused_request_swizzle_ok;
  logic [15:0] logical_hit;
  logic [15:0] logical_first;
  logic [16:0] victim_physical;

  logic                 s1_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic [2:0]           s1_which;
  logic [16:0]          s1_victim;

  logic                 s2_valid;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [2:0]           s2_which;
  logic [17:0]          s2_neighbor;
  logic [17:0]          next_neighbor;

  rhe_row_remap u_remap_request (
    .row_bits     (row_bits),
    .swizzle      (swizzle),
    .xor_mask     (xor_mask),
    .fwd_logical  (req_row),
    .fwd_physical (victim_ordinary),
    .inv_physical (next_neighbor[15:0]),
    .inv_logical  (next_inverse),
    .swizzle_ok   (unused_request_swizzle_ok)
  );

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logical_hit[k] = override_valid[k] && override_row[k] == req_row;
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      logical_first[k] = logical_hit[k] && !seen;
      seen = seen || logical_hit[k];
    end
  end

  always_comb begin
    victim_physical = '0;
    for (int k = 0; k < 16; k++) begin
      victim_physical = victim_physical | ({17{logical_first[k]}} & override_phy[k]);
    end
    if (!(|logical_hit)) begin
      victim_physical = {1'b0, victim_ordinary};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tag <= '0;
      s1_which <= '0;
      s1_victim <= '0;
    end else begin
      s1_valid <= req_valid;
      s1_tag <= req_tag;
      s1_which <= req_which;
      s1_victim <= victim_physical;
    end
  end

  // Stage 2: step to the neighbor
  // Bit 17 of the sum is set when the step leaves the 17-bit row space in either direction.
  logic [17:0] step;

  always_comb begin
    case (s1_which)
      3'd1:    step = 18'h3FFFF;
      3'd2:    step = 18'h00001;
      3'd3:    step = 18'h3FFFE;
      3'd4:    step = 18'h00002;
      default: step = 18'h00000;
    endcase
  end

  // The inverse map is registered with the neighbor. Its settings are written
  // only while the channel is idle, and no request is then in flight, so the
  // registered inverse equals that of s2_neighbor whenever a response is valid.
  assign next_neighbor = {1'b0, s1_victim} + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_tag <= '0;
      s2_which <= '0;
      s2_neighbor <= '0;
      neighbor_inverse <= '0;
    end else begin
      s2_valid <= s1_valid;
      s2_tag <= s1_tag;
      s2_which <= s1_which;
      s2_neighbor <= next_neighbor;
      neighbor_inverse <= next_inverse;
    end
  end

  // Stage 3: classify
  logic [15:0] physical_hit;
  logic [15:0] physical_first;
  logic [15:0] home_hit;
  logic [16:0] above_mask;
  logic        above_last;
  logic        edge_skip;
  logic        repaired_skip;
  logic        is_neighbor;
  logic        radius_ok;
  logic [15:0] override_source;
  logic [15:0] neighbor_logical;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      physical_hit[k] = override_valid[k] && override_phy[k] == s2_neighbor[16:0];
      home_hit[k] = override_valid[k] && !s2_neighbor[16] && neighbor_inverse == override_row[k];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int k = 0; k < 16; k++) begin
      physical_first[k] = physical_hit[k] && !seen;
      seen = seen || physical_hit[k];
    end
  end

  always_comb begin
    override_source = '0;
    for (int k = 0; k < 16; k++) begin
      override_source = override_source | ({16{physical_first[k]}} & override_row[k]);
    end
  end

  always_comb begin
    for (int i = 0; i < 17; i++) begin
      above_mask[i] = 5'(i) >= row_bits;
    end
  end

  assign above_last = |(s2_neighbor[16:0] & above_mask);
  assign edge_skip = s2_neighbor[17] || (above_last && !(|physical_hit));
  assign repaired_skip = !edge_skip && |home_hit;

  assign is_neighbor = s2_which >= 3'd1 && s2_which <= 3'd4;
  assign radius_ok = blast_radius || s2_which <= 3'd2;

  always_comb begin
    if (|physical_hit) begin
      neighbor_logical = override_source;
    end else begin
      neighbor_logical = neighbor_inverse;
    end
  end

  // The answer leaves stage 3 without a register; the asker registers it
  assign rsp_valid = s2_valid;
  assign rsp_tag = s2_tag;
  assign rsp_physical = s2_neighbor[16:0];
  assign rsp_logical = neighbor_logical;
  assign rsp_skip_edge = is_neighbor && radius_ok && edge_skip;
  assign rsp_skip_repaired = is_neighbor && radius_ok && repaired_skip;

  // Checks
`ifndef SYNTHESIS
  // Judged from the first reset on, and not while scan_mode is 1, when every flop shifts
  logic        reset_seen;
  logic [15:0] check_inverse;
  logic [15:0] check_unused_forward;
  logic        check_unused_swizzle_ok;

  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;

  rhe_row_remap u_remap_check (
    .row_bits     (row_bits),
    .swizzle      (swizzle),
    .xor_mask     (xor_mask),
    .fwd_logical  (16'd0),
    .fwd_physical (check_unused_forward),
    .inv_physical (s2_neighbor[15:0]),
    .inv_logical  (check_inverse),
    .swizzle_ok   (check_unused_swizzle_ok)
  );

  a_inverse_registered: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) s2_valid |-> neighbor_inverse == check_inverse);
`endif

endmodule
