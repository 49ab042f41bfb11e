// Flip-log merge. Each channel's records are registered at the port and held in a four-entry FIFO,
// one entry for each of the channel's flip credits, and a pop returns the credit as a flip_ready
// pulse. The FIFOs are served round robin, one record a cycle while the result buffer has room,
// and the channel number is put into bits 63:62 on the way out.
module rhe_merge (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [3:0]       flip_valid,
  input  logic [3:0][63:0] flip_data,
  output logic [3:0]       flip_ready,
  output logic             record_valid,
  output logic [63:0]      record_data,
  input  logic             record_full
);

  logic [3:0]       in_valid;
  logic [3:0][61:0] in_data;
  logic [61:0]      entry [4][4];
  logic [3:0][1:0]  write_index;
  logic [3:0][1:0]  read_index;
  logic [3:0][2:0]  count;
  logic [3:0]       not_empty;
  logic [3:0]       pop;
  logic [1:0]       last;
  logic [1:0]       grant;
  logic             found;
  logic [1:0]       candidate;

  // port registers; bits 63:62 arrive as zero and are replaced
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= '0;
      in_data  <= '0;
    end else begin
      in_valid <= flip_valid;
      for (int ch = 0; ch < 4; ch++) begin
        in_data[ch] <= flip_data[ch][61:0];
      end
    end
  end

  // channel FIFOs
  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      not_empty[ch] = count[ch] != 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        write_index[ch] <= write_index[ch] + 2'(in_valid[ch]);
        read_index[ch]  <= read_index[ch] + 2'(pop[ch]);
        count[ch]       <= count[ch] + 3'(in_valid[ch]) - 3'(pop[ch]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < 4; ch++) begin
        for (int i = 0; i < 4; i++) begin
          entry[ch][i] <= '0;
        end
      end
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        if (in_valid[ch]) begin
          entry[ch][write_index[ch]] <= in_data[ch];
        end
      end
    end
  end

  // round robin from the channel after the last one served
  always_comb begin
    found     = 1'b0;
    grant     = last;
    candidate = last;
    for (int offset = 1; offset <= 4; offset++) begin
      candidate = last + 2'(offset);
      if (!found & not_empty[candidate]) begin
        found = 1'b1;
        grant = candidate;
      end
    end
  end

  assign record_valid = found & ~record_full;
  assign record_data  = {grant, entry[grant][read_index[grant]]};
  assign pop          = record_valid ? (4'b0001 << grant) : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last       <= 2'd3;
      flip_ready <= '0;
    end else begin
      flip_ready <= pop;
      if (record_valid) begin
        last <= grant;
      end
    end
  end

endmodule
