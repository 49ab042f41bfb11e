// Mismatch buffer and flip record serializer. Beats with differences are
// held in a two-entry buffer, the head entry in slot 0. Each cycle that the
// record register is free, the lowest remaining differing bit of the head
// becomes one record and is cleared, and the head is dropped with its last
// bit. A beat without differences is taken and dropped at once.
module rhe_flip_serializer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,

  input  logic         in_valid,
  input  logic [127:0] in_diff,
  input  logic [127:0] in_expected,
  input  logic [2:0]   in_bank,
  input  logic [15:0]  in_row,
  input  logic [9:0]   in_col,
  input  logic [19:0]  in_exposure,
  input  logic [4:0]   in_flags,
  output logic         in_taken,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,

  output logic         empty
);

  typedef struct packed {
    logic [127:0] remaining;
    logic [127:0] expected;
    logic [2:0]   bank;
    logic [15:0]  row;
    logic [9:0]   col;
    logic [19:0]  exposure;
    logic [4:0]   flags;
  } entry_t;

  entry_t     slot [2];
  logic [1:0] slot_valid;
  entry_t     incoming;
  entry_t     head;

  // Accept
  logic has_bits;
  logic store;

  assign incoming = '{
    remaining: in_diff,
    expected:  in_expected,
    bank:      in_bank,
    row:       in_row,
    col:       in_col,
    exposure:  in_exposure,
    flags:     in_flags
  };

  assign has_bits = |in_diff;
  assign in_taken = in_valid && !flush && (!slot_valid[1] || !has_bits);
  assign store = in_valid && !flush && !slot_valid[1] && has_bits;

  // Lowest remaining bit of the head
  logic [127:0] below;
  logic [127:0] first;
  logic [127:0] later;
  logic [6:0]   bit_index;
  logic         expected_bit;
  logic         last_bit;
  logic         advance;
  logic         emit;
  logic         pop;

  assign head = slot[0];

  always_comb begin
    below = {head.remaining[126:0], 1'b0};
    for (int span = 1; span < 128; span = span * 2) begin
      below = below | (below << span);
    end
  end

  assign first = head.remaining & ~below;
  assign later = head.remaining & below;

  always_comb begin
    bit_index = '0;
    for (int i = 0; i < 128; i++) begin
      if (first[i]) begin
        bit_index = bit_index | 7'(i);
      end
    end
  end

  assign expected_bit = |(first & head.expected);
  assign last_bit = !(|later);

  assign advance = !rec_valid || rec_ready;
  assign emit = slot_valid[0] && advance;
  assign pop = emit && last_bit;

  // Buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
    end else if (flush) begin
      slot_valid <= '0;
    end else if (pop) begin
      if (slot_valid[1]) begin
        slot[0] <= slot[1];
      end else if (store) begin
        slot[0] <= incoming;
      end
      slot_valid[0] <= slot_valid[1] || store;
      slot_valid[1] <= 1'b0;
    end else begin
      if (emit) begin
        slot[0].remaining <= later;
      end
      if (store && slot_valid[0]) begin
        slot[1] <= incoming;
        slot_valid[1] <= 1'b1;
      end else if (store) begin
        slot[0] <= incoming;
        slot_valid[0] <= 1'b1;
      end
    end
  end

  // Record register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      rec_data <= '0;
    end else if (flush) begin
      rec_valid <= 1'b0;
    end else if (advance) begin
      rec_valid <= slot_valid[0];
      rec_data <= {2'b00, head.bank, head.row, head.col, bit_index, expected_bit, head.exposure, head.flags};
    end
  end

  assign empty = !slot_valid[0] && !rec_valid;

endmodule
