// Read tags and go-back-N. Each RD pushes its read context when it is
// decided. Between rewinds the RDs of a context go out in burst order, so
// the burst of the oldest tag of a context is that context's next burst less
// its tags in flight, and only the context is stored. When a tag reaches the
// registered head we also register its burst and the random word of its
// beat, so the returned beat is compared in the cycle it arrives. A beat with differences that the mismatch buffer cannot take
// rewinds its context to its burst, and every later beat in flight is
// discarded until none is left. The first discarded beat of each other
// context sets where that context resumes.
module rhe_rd_tag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // RD decisions
  input  logic        push_valid,
  input  logic [1:0]  push_context,
  output logic        room,
  input  logic [63:0] context_rows,
  input  logic [27:0] context_bursts,
  input  logic [31:0] seed,

  // Returned beats and their compare
  input  logic        beat_valid,
  output logic [1:0]  beat_context,
  output logic [15:0] beat_row,
  output logic        beat_row_odd,
  output logic [9:0]  beat_col,
  output logic [31:0] beat_random,
  input  logic        beat_mismatch,
  output logic        log_valid,
  input  logic        log_taken,

  // Outcome
  output logic        accept_valid,
  output logic [1:0]  accept_context,
  output logic [6:0]  accept_burst,
  output logic        resume_valid,
  output logic [1:0]  resume_context,
  output logic [6:0]  resume_burst,
  output logic        rewind,
  output logic        discarding,
  output logic [3:0]  context_idle,
  output logic        all_idle
);

  localparam int DEPTH = 16;

  logic [4:0] in_flight [4];

  // Tag storage behind a registered head
  logic [1:0] memory [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] memory_count;
  logic       head_valid;
  logic [1:0] head_context;
  logic [6:0] head_burst;
  logic [31:0] head_random;
  logic       head_row_odd;
  logic [31:0] source_random;

  logic       pop;
  logic       head_free;
  logic       load_memory;
  logic [1:0] source_context;
  logic [6:0] source_burst;
  logic [4:0] source_ahead;
  logic       source_row_odd;
  logic [4:0] memory_count_next;
  logic       head_valid_next;
  logic [3:0] read_pointer_next;
  logic [5:0] stored_after_pop;

  assign pop = beat_valid && head_valid;
  assign head_free = !head_valid || pop;
  // Every tag passes through the storage, so the head's random word is
  // worked out from registers only
  assign load_memory = head_free && memory_count != 5'd0;
  assign memory_count_next = memory_count + {4'd0, push_valid} - {4'd0, load_memory};
  assign head_valid_next = head_free ? load_memory : 1'b1;

  // Tags of the source's context still queued, the source itself included
  assign source_ahead = in_flight[source_context] - {4'd0, head_valid && head_context == source_context};
  assign source_burst = context_bursts[7*source_context +: 7] - {2'b00, source_ahead};
  assign source_row_odd = context_rows[16*source_context];

  rhe_pattern_random u_random (
    .seed   (seed),
    .row    (context_rows[16*source_context +: 16]),
    .burst  (source_burst),
    .random (source_random)
  );

  // Room for another RD, registered from the tags held after this cycle's pop,
  // with and without the push, so it equals the old sum of count and head.
  assign stored_after_pop = {1'b0, memory_count} + {5'd0, head_valid} - {5'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else if (push_valid) begin
      room <= stored_after_pop + 6'd1 < 6'(DEPTH);
    end else begin
      room <= stored_after_pop < 6'(DEPTH);
    end
  end

  // Next tag out of the storage, kept in a register of its own
  // (source_context equals memory[read_pointer] in every cycle), so the head's
  // random word starts from a register and not from the storage's read mux.
  assign read_pointer_next = read_pointer + {3'd0, load_memory};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      source_context <= '0;
    end else if (push_valid && write_pointer == read_pointer_next) begin
      source_context <= push_context;
    end else begin
      source_context <= memory[read_pointer_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        memory[i] <= '0;
      end
      write_pointer <= '0;
      read_pointer <= '0;
      memory_count <= '0;
      head_valid <= 1'b0;
      head_context <= '0;
      head_burst <= '0;
      head_random <= '0;
      head_row_odd <= 1'b0;
    end else begin
      if (push_valid) begin
        memory[write_pointer] <= push_context;
        write_pointer <= write_pointer + 4'd1;
      end
      read_pointer <= read_pointer_next;
      if (load_memory) begin
        head_context <= source_context;
        head_burst <= source_burst;
        head_random <= source_random;
        head_row_odd <= source_row_odd;
      end
      memory_count <= memory_count_next;
      head_valid <= head_valid_next;
    end
  end

  // A context's row stays put while it has beats in flight
  assign beat_context = head_context;
  assign beat_row = context_rows[16*head_context +: 16];
  assign beat_row_odd = head_row_odd;
  assign beat_col = {head_burst, 3'b000};
  assign beat_random = head_random;

  // Go-back-N, decided in the cycle the beat is compared
  logic       result_valid;
  logic [1:0] result_context;
  logic [6:0] result_burst;
  logic       discard_beat;
  logic [3:0] pending;
  logic [4:0] in_flight_next [4];
  logic       drained_next;

  assign result_valid = pop;
  assign result_context = head_context;
  assign result_burst = head_burst;
  assign log_valid = result_valid && beat_mismatch && !discarding;
  assign rewind = log_valid && !log_taken;
  assign discard_beat = result_valid && discarding;

  assign accept_valid = result_valid && !discarding && !rewind;
  assign accept_context = result_context;
  assign accept_burst = result_burst;

  assign resume_valid = rewind || (discard_beat && pending[result_context]);
  assign resume_context = result_context;
  assign resume_burst = result_burst;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      in_flight_next[c] = in_flight[c];
      if (push_valid && push_context == 2'(c)) begin
        in_flight_next[c] = in_flight_next[c] + 5'd1;
      end
      if (result_valid && result_context == 2'(c)) begin
        in_flight_next[c] = in_flight_next[c] - 5'd1;
      end
    end
  end

  // End of discarding. No RD is pushed while discarding (a_no_push_while_discarding),
  // so the tags left after this cycle's beat are counted without the push,
  // which keeps the late RD decision out of this flop.
  always_comb begin
    drained_next = 1'b1;
    for (int c = 0; c < 4; c++) begin
      if (in_flight[c] != ((result_valid && result_context == 2'(c)) ? 5'd1 : 5'd0)) begin
        drained_next = 1'b0;
      end
    end
  end

  // Idle contexts, registered with the same push and pop as in_flight, so
  // context_idle equals in_flight == 0 in every cycle. A push always leaves
  // its context busy, which keeps the RD decision to one gate in front of the flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      context_idle <= '1;
    end else begin
      for (int c = 0; c < 4; c++) begin
        context_idle[c] <= !(push_valid && push_context == 2'(c))
          && in_flight[c] == ((result_valid && result_context == 2'(c)) ? 5'd1 : 5'd0);
      end
    end
  end

  assign all_idle = &context_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        in_flight[c] <= '0;
      end
      pending <= '0;
      discarding <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        in_flight[c] <= in_flight_next[c];
      end
      if (rewind) begin
        pending <= ~(4'd1 << result_context);
      end else if (discard_beat) begin
        pending[result_context] <= 1'b0;
      end
      discarding <= rewind || (discarding && !drained_next);
    end
  end

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_beat_has_tag: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) beat_valid |-> head_valid);
  a_context_idle: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) context_idle == {in_flight[3] == 5'd0, in_flight[2] == 5'd0, in_flight[1] == 5'd0, in_flight[0] == 5'd0});
  a_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) room == (({1'b0, memory_count} + {5'd0, head_valid}) < 6'(DEPTH)));
  a_source_context: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) source_context == memory[read_pointer]);
  a_no_push_while_discarding: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) push_valid |-> (room && !discarding));
`endif

endmodule
