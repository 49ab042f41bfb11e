// Host packet decoder. Headers are checked (sync byte, check bits, opcode, REG_READ mask and
// length) and forwarded with their payload to the command crossing, and every packet that expects
// a response leaves a job for rhe_host_tx, in packet order. A bad header is dropped, counted and
// answered with a framing-lost job, and the decoder then hunts for 64 consecutive resync words
// before it takes a header again. It also hunts after every reset and whenever enable is low.
module rhe_packet_decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  output logic        word_pop,
  output logic        command_valid,
  output logic [31:0] command_data,
  input  logic        command_full,
  output logic        job_valid,
  output logic [2:0]  job_opcode,
  output logic [3:0]  job_mask,
  output logic [5:0]  job_length,
  output logic [7:0]  job_address,
  input  logic        job_full,
  output logic [7:0]  dropped_count
);

  localparam logic [7:0]  SYNC_BYTE    = 8'hA5;
  localparam logic [31:0] RESYNC_WORD  = 32'h5A5A5A5A;
  localparam logic [2:0]  REG_WRITE    = 3'd0;
  localparam logic [2:0]  REG_READ     = 3'd1;
  localparam logic [2:0]  LIST_WRITE   = 3'd2;
  localparam logic [2:0]  STATUS       = 3'd4;
  localparam logic [2:0]  READ_RESULTS = 3'd5;
  localparam logic [2:0]  FRAMING_LOST = 3'd7;

  logic       hunting;
  logic [5:0] resync_run;
  logic       in_payload;
  logic       payload_forward;
  logic [5:0] payload_left;

  logic [2:0] opcode;
  logic [3:0] mask;
  logic [5:0] length;
  logic [7:0] address;
  logic [2:0] check;
  logic       one_channel;
  logic       header_good;
  logic       needs_command;
  logic       needs_job;
  logic       has_payload;
  logic       drop;
  logic       header_taken;

  assign opcode  = word_data[23:21];
  assign mask    = word_data[20:17];
  assign length  = word_data[16:11];
  assign address = word_data[10:3];

  // check bit i covers header bits 3 to 23 whose index is i modulo 3
  always_comb begin
    check = 3'b000;
    for (int j = 3; j <= 23; j++) begin
      check[j % 3] = check[j % 3] ^ word_data[j];
    end
  end

  assign one_channel   = (mask != 4'd0) & ((mask & (mask - 4'd1)) == 4'd0);
  assign header_good   = (word_data[31:24] == SYNC_BYTE)
                       & (check == word_data[2:0])
                       & (opcode != 3'd6)
                       & (opcode != 3'd7)
                       & ((opcode != REG_READ) | (one_channel & (length != 6'd0)));
  assign needs_command = opcode != READ_RESULTS;
  assign needs_job     = (opcode == REG_READ) | (opcode == STATUS) | (opcode == READ_RESULTS);
  assign has_payload   = (opcode != REG_READ) & (length != 6'd0);

  // word handling
  always_comb begin
    word_pop      = 1'b0;
    command_valid = 1'b0;
    job_valid     = 1'b0;
    drop          = 1'b0;
    header_taken  = 1'b0;
    job_opcode    = opcode;
    job_mask      = mask;
    job_length    = length;
    job_address   = address;
    if (word_valid & enable) begin
      if (hunting) begin
        word_pop = 1'b1;
      end else if (in_payload) begin
        if (!payload_forward) begin
          word_pop = 1'b1;
        end else if (!command_full) begin
          word_pop      = 1'b1;
          command_valid = 1'b1;
        end
      end else if (!header_good) begin
        job_opcode  = FRAMING_LOST;
        job_mask    = 4'd0;
        job_length  = 6'd0;
        job_address = 8'd0;
        if (!job_full) begin
          word_pop  = 1'b1;
          job_valid = 1'b1;
          drop      = 1'b1;
        end
      end else if (!(needs_command & command_full) & !(needs_job & job_full)) begin
        word_pop      = 1'b1;
        command_valid = needs_command;
        job_valid     = needs_job;
        header_taken  = 1'b1;
      end
    end
  end

  assign command_data = word_data;

  // framing state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hunting         <= 1'b1;
      resync_run      <= 6'd0;
      in_payload      <= 1'b0;
      payload_forward <= 1'b0;
      payload_left    <= 6'd0;
    end else if (!enable) begin
      hunting         <= 1'b1;
      resync_run      <= 6'd0;
      in_payload      <= 1'b0;
      payload_forward <= 1'b0;
      payload_left    <= 6'd0;
    end else if (word_pop) begin
      if (hunting) begin
        if (word_data != RESYNC_WORD) begin
          resync_run <= 6'd0;
        end else if (resync_run == 6'd63) begin
          hunting    <= 1'b0;
          resync_run <= 6'd0;
        end else begin
          resync_run <= resync_run + 6'd1;
        end
      end else if (in_payload) begin
        payload_left <= payload_left - 6'd1;
        if (payload_left == 6'd1) begin
          in_payload <= 1'b0;
        end
      end else if (drop) begin
        hunting    <= 1'b1;
        resync_run <= 6'd0;
      end else if (header_taken & has_payload) begin
        in_payload      <= 1'b1;
        payload_forward <= (opcode == REG_WRITE) | (opcode == LIST_WRITE);
        payload_left    <= length;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropped_count <= 8'd0;
    end else if (drop & (dropped_count != 8'hFF)) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

endmodule
