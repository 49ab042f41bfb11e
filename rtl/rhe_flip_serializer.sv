// Mismatch buffer and flip record serializer. Beats with differences are
// held in a two-entry buffer, the head entry in slot 0, as their differing
// bits and the beat's identity. Bank and exposure are looked up in the
// beat's read context, which phase control keeps while an entry names it. Each cycle that the flip log has room, the
// lowest remaining bit of the head becomes one record and is cleared, and
// the head is dropped with its last bit. The record's expected bit comes
// from the head's beat, regenerated here from its row and column. A beat
// without differences is taken and dropped at once.
module rhe_flip_serializer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   kind,
  input  logic [31:0]  seed,
  input  logic         invert,

  input  logic         in_valid,
  input  logic [127:0] in_diff,
  input  logic [1:0]   in_context,
  input  logic [15:0]  in_row,
  input  logic [9:0]   in_col,
  input  logic         in_reopened,
  output logic         in_taken,

  output logic [1:0]   head_context,
  input  logic [2:0]   head_bank,
  input  logic [19:0]  head_exposure,
  input  logic         head_saturated,
  output logic [3:0]   held_contexts,

  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         rec_ready,

  output logic         empty
);

  typedef struct packed {
    logic [127:0] remaining;
    logic [1:0]   read_context;
    logic [15:0]  row;
    logic [6:0]   burst;
    logic         reopened;
  } entry_t;

  entry_t     slot [2];
  logic [1:0] slot_valid;
  entry_t     incoming;
  entry_t     head;

  // Accept
  logic       has_bits;
  logic       store;
  logic [2:0] unused_in_col;

  assign incoming = '{
    remaining: in_diff,
    read_context: in_context,
    row:       in_row,
    burst:     in_col[9:3],
    reopened:  in_reopened
  };

  assign unused_in_col = in_col[2:0];
  assign has_bits = |in_diff;
  assign in_taken = in_valid && (!slot_valid[1] || !has_bits);
  assign store = in_valid && !slot_valid[1] && has_bits;

  // Lowest remaining bit of the head
  logic [127:0] below;
  logic [127:0] first;
  logic [127:0] later;
  logic [6:0]   bit_index;
  logic         last_bit;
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

  assign last_bit = !(|later);
  assign emit = slot_valid[0] && rec_ready;
  assign pop = emit && last_bit;

  // Expected value of the head's beat
  logic [31:0]  head_random;
  logic [127:0] head_expected;
  logic         expected_bit;

  rhe_pattern_random u_random (
    .seed   (seed),
    .row    (head.row),
    .burst  (head.burst),
    .random (head_random)
  );

  rhe_pattern_gen u_pattern (
    .kind    (kind),
    .seed    (seed),
    .invert  (invert),
    .row_odd (head.row[0]),
    .random  (head_random),
    .beat    (head_expected)
  );

  assign expected_bit = |(first & head_expected);

  // Buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot[0] <= '0;
      slot[1] <= '0;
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

  // The record goes straight into the flip log's write port
  assign rec_valid = emit;
  assign head_context = head.read_context;
  assign rec_data = {2'b00, head_bank, head.row, head.burst, 3'b000, bit_index, expected_bit, head_exposure, 3'b000, head.reopened, head_saturated};
  assign empty = !slot_valid[0];

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      held_contexts[c] = (slot_valid[0] && slot[0].read_context == 2'(c)) || (slot_valid[1] && slot[1].read_context == 2'(c));
    end
  end

endmodule
