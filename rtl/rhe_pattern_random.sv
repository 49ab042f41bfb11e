// Pseudo-random pattern word from seed, row and burst
module rhe_pattern_random (
  input  logic [31:0] seed,
  input  logic [15:0] row,
  input  logic [6:0]  burst,
  output logic [31:0] random
);

  logic [31:0] x;

  always_comb begin
    x = seed ^ {row, 4'b0000, burst, 5'b00000};
    for (int round = 0; round < 3; round++) begin
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
    end
  end

  assign random = x;

endmodule
