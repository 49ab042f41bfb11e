// Response transmitter. Jobs from the decoder are served strictly in packet order: a framing-lost
// header, REG_READ data taken from the response crossing, a STATUS word whose dfi part comes from
// the crossing and whose buffer count and drop count are filled in here, and READ_RESULTS records
// read straight from the result buffer, high word first. A two-word output stage keeps
// host_out_ready out of the job logic and drives host_out_* from flops.
module rhe_host_tx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,

  input  logic        job_valid,
  input  logic [2:0]  job_opcode,
  input  logic [3:0]  job_mask,
  input  logic [5:0]  job_length,
  input  logic [7:0]  job_address,
  output logic        job_full,

  input  logic        response_valid,
  input  logic [31:0] response_data,
  output logic        response_pop,

  input  logic [9:0]  result_count,
  output logic        result_pop,
  input  logic [63:0] result_data,
  input  logic [7:0]  dropped_count,

  output logic        out_valid,
  output logic [31:0] out_data,
  input  logic        out_ready
);

  localparam logic [2:0] REG_READ     = 3'd1;
  localparam logic [2:0] STATUS       = 3'd4;
  localparam logic [2:0] READ_RESULTS = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    SIZE,
    DATA,
    STATUS_WORD,
    RECORD_HIGH,
    RECORD_LOW
  } state_t;

  function automatic logic [31:0] header_word(
    input logic [2:0] opcode,
    input logic [3:0] mask,
    input logic [5:0] length,
    input logic [7:0] address
  );
    logic [31:0] word;
    word = {8'hA5, opcode, mask, length, address, 3'b000};
    for (int j = 3; j <= 23; j++) begin
      word[j % 3] = word[j % 3] ^ word[j];
    end
    return word;
  endfunction

  logic [20:0] job_entry [4];
  logic [1:0]  job_write_index;
  logic [1:0]  job_read_index;
  logic [2:0]  job_count;
  logic        job_push;
  logic        job_pop;
  logic        job_present;
  logic [2:0]  head_opcode;
  logic [3:0]  head_mask;
  logic [5:0]  head_length;
  logic [7:0]  head_address;

  state_t      state;
  state_t      state_next;
  logic [5:0]  remaining;
  logic [5:0]  remaining_next;
  logic [4:0]  record_limit;
  logic [4:0]  records;
  logic        fetch_pending;
  logic        record_ready;
  logic [31:0] low_hold;
  logic        low_load;

  logic        push;
  logic [31:0] push_data;
  logic        room;
  logic        spare_valid;
  logic [31:0] spare_data;

  // job queue
  assign job_full    = job_count[2];
  assign job_push    = job_valid & ~job_full;
  assign job_present = job_count != 3'd0;
  assign {head_opcode, head_mask, head_length, head_address} = job_entry[job_read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_write_index <= 2'd0;
      job_read_index  <= 2'd0;
      job_count       <= 3'd0;
    end else if (!enable) begin
      job_write_index <= 2'd0;
      job_read_index  <= 2'd0;
      job_count       <= 3'd0;
    end else begin
      job_write_index <= job_write_index + 2'(job_push);
      job_read_index  <= job_read_index + 2'(job_pop);
      job_count       <= job_count + 3'(job_push) - 3'(job_pop);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        job_entry[i] <= '0;
      end
    end else if (job_push) begin
      job_entry[job_write_index] <= {job_opcode, job_mask, job_length, job_address};
    end
  end

  // records to send: up to address[4:0], 0 meaning 31, and no more than the buffer holds
  assign record_limit = (head_address[4:0] == 5'd0) ? 5'd31 : head_address[4:0];

  // job sequencing
  always_comb begin
    state_next     = state;
    remaining_next = remaining;
    push           = 1'b0;
    push_data      = header_word(head_opcode, head_mask, head_length, head_address);
    job_pop        = 1'b0;
    response_pop   = 1'b0;
    result_pop     = 1'b0;
    low_load       = 1'b0;
    case (state)
      IDLE: begin
        if (job_present) begin
          if (head_opcode == READ_RESULTS) begin
            state_next = SIZE;
          end else if (room) begin
            push = 1'b1;
            if (head_opcode == REG_READ) begin
              remaining_next = head_length;
              state_next     = DATA;
            end else if (head_opcode == STATUS) begin
              push_data  = header_word(head_opcode, head_mask, 6'd1, head_address);
              state_next = STATUS_WORD;
            end else begin
              job_pop = 1'b1;
            end
          end
        end
      end
      SIZE: begin
        push_data = header_word(head_opcode, head_mask, {records, 1'b0}, head_address);
        if (room) begin
          push           = 1'b1;
          remaining_next = {1'b0, records};
          if (records == 5'd0) begin
            job_pop    = 1'b1;
            state_next = IDLE;
          end else begin
            result_pop = 1'b1;
            state_next = RECORD_HIGH;
          end
        end
      end
      DATA: begin
        push_data = response_data;
        if (response_valid & room) begin
          push           = 1'b1;
          response_pop   = 1'b1;
          remaining_next = remaining - 6'd1;
          if (remaining == 6'd1) begin
            job_pop    = 1'b1;
            state_next = IDLE;
          end
        end
      end
      STATUS_WORD: begin
        push_data = {response_data[31:24], dropped_count, result_count, response_data[5:0]};
        if (response_valid & room) begin
          push         = 1'b1;
          response_pop = 1'b1;
          job_pop      = 1'b1;
          state_next   = IDLE;
        end
      end
      RECORD_HIGH: begin
        push_data = result_data[63:32];
        if (record_ready & room) begin
          push           = 1'b1;
          low_load       = 1'b1;
          remaining_next = remaining - 6'd1;
          result_pop     = remaining != 6'd1;
          state_next     = RECORD_LOW;
        end
      end
      RECORD_LOW: begin
        push_data = low_hold;
        if (room) begin
          push = 1'b1;
          if (remaining == 6'd0) begin
            job_pop    = 1'b1;
            state_next = IDLE;
          end else begin
            state_next = RECORD_HIGH;
          end
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      remaining     <= 6'd0;
      records       <= 5'd0;
      fetch_pending <= 1'b0;
      record_ready  <= 1'b0;
      low_hold      <= '0;
    end else if (!enable) begin
      state         <= IDLE;
      remaining     <= 6'd0;
      records       <= 5'd0;
      fetch_pending <= 1'b0;
      record_ready  <= 1'b0;
      low_hold      <= '0;
    end else begin
      state         <= state_next;
      remaining     <= remaining_next;
      records       <= (result_count < 10'(record_limit)) ? result_count[4:0] : record_limit;
      fetch_pending <= result_pop;
      record_ready  <= fetch_pending | (record_ready & ~low_load);
      if (low_load) begin
        low_hold <= result_data[31:0];
      end
    end
  end

  // output stage: out_* drive the ports, spare catches a word while the host stalls
  assign room = ~spare_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (!enable) begin
      out_valid   <= 1'b0;
      out_data    <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else if (out_valid & ~out_ready) begin
      if (push) begin
        spare_valid <= 1'b1;
        spare_data  <= push_data;
      end
    end else if (spare_valid) begin
      out_valid   <= 1'b1;
      out_data    <= spare_data;
      spare_valid <= 1'b0;
    end else begin
      out_valid <= push;
      if (push) begin
        out_data <= push_data;
      end
    end
  end

endmodule
