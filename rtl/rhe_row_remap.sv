// Row address remap: swizzle then XOR, its inverse, and the swizzle check
module rhe_row_remap (
  input  logic [4:0]  row_bits,
  input  logic [63:0] swizzle,
  input  logic [15:0] xor_mask,
  input  logic [15:0] fwd_logical,
  output logic [15:0] fwd_physical,
  input  logic [15:0] inv_physical,
  output logic [15:0] inv_logical,
  output logic        swizzle_ok
);

  logic [3:0]  source [16];
  logic [15:0] swizzled;
  logic [15:0] unmasked;
  logic [15:0] covered;
  logic [15:0] fixed_above;
  logic [15:0] mask_above;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      source[j] = swizzle[4*j +: 4];
    end
  end

  // Forward
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      swizzled[j] = fwd_logical[source[j]];
    end
  end

  assign fwd_physical = swizzled ^ xor_mask;

  // Inverse
  assign unmasked = inv_physical ^ xor_mask;

  always_comb begin
    inv_logical = '0;
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        if (source[j] == 4'(i)) begin
          inv_logical[i] = inv_logical[i] | unmasked[j];
        end
      end
    end
  end

  // Permutation check
  always_comb begin
    covered = '0;
    for (int j = 0; j < 16; j++) begin
      for (int i = 0; i < 16; i++) begin
        if (source[j] == 4'(i)) begin
          covered[i] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      mask_above[j] = 5'(j) >= row_bits;
      fixed_above[j] = !mask_above[j] || source[j] == 4'(j);
    end
  end

  assign swizzle_ok = &covered && &fixed_above && !(|(xor_mask & mask_above));

endmodule
