// Data pattern of one 128-bit beat from its logical row and column. The
// pseudo-random words are three xorshift rounds, which are linear over GF(2),
// so we run them once on the word-0 start value and get words 1 to 3 by
// XOR with the constant images of k. Stage 1 holds the random word and stage
// 2 expands it, or the fixed pattern, to the beat.
module rhe_pattern_gen #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           kind,
  input  logic [31:0]          seed,
  input  logic                 invert,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          in_row,
  input  logic [9:0]           in_col,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [127:0]         out_beat
);

  localparam logic [1:0] KIND_SOLID = 2'd0;
  localparam logic [1:0] KIND_CHECKERBOARD = 2'd1;
  localparam logic [1:0] KIND_ROW_STRIPE = 2'd2;

  function automatic logic [31:0] xorshift3(input logic [31:0] start);
    logic [31:0] x;
    x = start;
    for (int round = 0; round < 3; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
    end
    return x;
  endfunction

  localparam logic [31:0] WORD1_IMAGE = xorshift3(32'd1);
  localparam logic [31:0] WORD2_IMAGE = xorshift3(32'd2);
  localparam logic [31:0] WORD3_IMAGE = xorshift3(32'd3);

  // Stage 1
  logic                 s1_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic                 s1_row_odd;
  logic [31:0]          s1_random;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s1_tag <= '0;
      s1_row_odd <= 1'b0;
      s1_random <= '0;
    end else begin
      s1_valid <= in_valid;
      s1_tag <= in_tag;
      s1_row_odd <= in_row[0];
      s1_random <= xorshift3(seed ^ {in_row, 4'b0000, in_col, 2'b00});
    end
  end

  // Stage 2
  logic [127:0] beat;

  always_comb begin
    case (kind)
      KIND_SOLID: begin
        beat = {4{seed}};
      end
      KIND_CHECKERBOARD: begin
        beat = s1_row_odd ? {32{4'hA}} : {32{4'h5}};
      end
      KIND_ROW_STRIPE: begin
        beat = s1_row_odd ? 128'd0 : {128{1'b1}};
      end
      default: begin
        beat = {s1_random ^ WORD3_IMAGE, s1_random ^ WORD2_IMAGE, s1_random ^ WORD1_IMAGE, s1_random};
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_beat <= '0;
    end else begin
      out_valid <= s1_valid;
      out_tag <= s1_tag;
      out_beat <= beat ^ {128{invert}};
    end
  end

endmodule
