// Read tags and go-back-N. Each RD pushes {read context, burst} when it is
// decided, and the tag at the head, with its context's row looked up ahead in
// a register, goes with the next returned beat into the compare. A beat with
// differences that the mismatch buffer cannot take rewinds its context to its
// burst, and every later beat in flight is discarded until none is left. The
// first discarded beat of each other context sets where that context resumes.
module rhe_rd_tag (
  input  logic        clk,
  input  logic        rst_n,

  // RD decisions
  input  logic        push_valid,
  input  logic [1:0]  push_context,
  input  logic [6:0]  push_burst,
  output logic        room,
  input  logic [63:0] context_rows,

  // Returned beats
  input  logic        beat_valid,
  output logic        beat_accepted,
  output logic [1:0]  beat_context,
  output logic [15:0] beat_row,
  output logic [9:0]  beat_col,

  // Compare results
  input  logic        result_valid,
  input  logic [1:0]  result_context,
  input  logic [9:0]  result_col,
  input  logic        result_mismatch,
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

  // Tag storage behind a registered head
  logic [8:0] memory [DEPTH];
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic [4:0] memory_count;
  logic       head_valid;
  logic [1:0] head_context;
  logic [6:0] head_burst;
  logic [15:0] head_row;

  logic       pop;
  logic       head_free;
  logic       load_memory;
  logic       load_push;
  logic       write_memory;
  logic [8:0] head_source;
  logic [4:0] memory_count_next;
  logic       head_valid_next;

  assign pop = beat_valid && head_valid;
  assign head_free = !head_valid || pop;
  assign load_memory = head_free && memory_count != 5'd0;
  assign load_push = head_free && memory_count == 5'd0 && push_valid;
  assign write_memory = push_valid && !load_push;
  assign head_source = load_memory ? memory[read_pointer] : {push_context, push_burst};
  assign memory_count_next = memory_count + {4'd0, write_memory} - {4'd0, load_memory};
  assign head_valid_next = head_free ? (load_memory || load_push) : 1'b1;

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
      head_row <= '0;
      room <= 1'b1;
    end else begin
      if (write_memory) begin
        memory[write_pointer] <= {push_context, push_burst};
        write_pointer <= write_pointer + 4'd1;
      end
      if (load_memory) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (load_memory || load_push) begin
        head_context <= head_source[8:7];
        head_burst <= head_source[6:0];
        head_row <= context_rows[16*head_source[8:7] +: 16];
      end
      memory_count <= memory_count_next;
      head_valid <= head_valid_next;
      room <= ({1'b0, memory_count_next} + {5'd0, head_valid_next}) < 6'(DEPTH);
    end
  end

  assign beat_accepted = pop;
  assign beat_context = head_context;
  assign beat_row = head_row;
  assign beat_col = {head_burst, 3'b000};

  // Go-back-N
  logic [6:0] result_burst;
  logic       discard_beat;
  logic [3:0] pending;
  logic [4:0] in_flight [4];
  logic [4:0] in_flight_next [4];
  logic       idle_next;

  logic [2:0] unused_result_col;

  assign result_burst = result_col[9:3];
  assign unused_result_col = result_col[2:0];
  assign log_valid = result_valid && result_mismatch && !discarding;
  assign rewind = log_valid && !log_taken;
  assign discard_beat = result_valid && discarding;

  assign accept_valid = result_valid && !discarding && !rewind;
  assign accept_context = result_context;
  assign accept_burst = result_burst;

  assign resume_valid = rewind || (discard_beat && pending[result_context]);
  assign resume_context = result_context;
  assign resume_burst = result_burst;

  always_comb begin
    idle_next = 1'b1;
    for (int c = 0; c < 4; c++) begin
      in_flight_next[c] = in_flight[c];
      if (push_valid && push_context == 2'(c)) begin
        in_flight_next[c] = in_flight_next[c] + 5'd1;
      end
      if (result_valid && result_context == 2'(c)) begin
        in_flight_next[c] = in_flight_next[c] - 5'd1;
      end
      idle_next = idle_next && in_flight_next[c] == 5'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 4; c++) begin
        in_flight[c] <= '0;
      end
      pending <= '0;
      discarding <= 1'b0;
      context_idle <= 4'hF;
      all_idle <= 1'b1;
    end else begin
      for (int c = 0; c < 4; c++) begin
        in_flight[c] <= in_flight_next[c];
        context_idle[c] <= in_flight_next[c] == 5'd0;
      end
      all_idle <= idle_next;
      if (rewind) begin
        pending <= ~(4'd1 << result_context);
      end else if (discard_beat) begin
        pending[result_context] <= 1'b0;
      end
      discarding <= rewind || (discarding && !idle_next);
    end
  end

  // Checks
  a_beat_has_tag: assert property (@(posedge clk) disable iff (!rst_n) beat_valid |-> head_valid);
  a_no_push_while_discarding: assert property (@(posedge clk) disable iff (!rst_n) push_valid |-> (room && !discarding));

endmodule
