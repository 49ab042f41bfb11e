// Data pattern of one 128-bit beat from its logical row and column. The
// pseudo-random words are three xorshift rounds, which are linear over GF(2),
// so we run them once on the word-0 start value (rhe_pattern_random) and get
// words 1 to 3 by XOR with the constant images of k. Both modules are
// combinational, so each user places its own registers around them.
module rhe_pattern_gen (
  input  logic [1:0]   kind,
  input  logic [31:0]  seed,
  input  logic         invert,
  input  logic         row_odd,
  input  logic [31:0]  random,
  output logic [127:0] beat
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

  logic [127:0] plain;

  always_comb begin
    case (kind)
      KIND_SOLID: begin
        plain = {4{seed}};
      end
      KIND_CHECKERBOARD: begin
        plain = row_odd ? {32{4'hA}} : {32{4'h5}};
      end
      KIND_ROW_STRIPE: begin
        plain = row_odd ? 128'd0 : {128{1'b1}};
      end
      default: begin
        plain = {random ^ WORD3_IMAGE, random ^ WORD2_IMAGE, random ^ WORD1_IMAGE, random};
      end
    endcase
  end

  assign beat = plain ^ {128{invert}};

endmodule
