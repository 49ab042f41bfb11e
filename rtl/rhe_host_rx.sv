// Host request stream into a two-entry buffer; host_in_ready comes straight from a flop
module rhe_host_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  output logic        word_valid,
  output logic [31:0] word_data,
  input  logic        word_pop
);

  logic [31:0] entry [2];
  logic        write_index;
  logic        read_index;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        push;
  logic        take;

  assign push       = in_valid & in_ready;
  assign word_valid = count != 2'd0;
  assign word_data  = entry[read_index];
  assign take       = word_pop & word_valid;
  assign count_next = count + 2'(push) - 2'(take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      count       <= 2'd0;
      in_ready    <= 1'b0;
    end else if (!enable) begin
      write_index <= 1'b0;
      read_index  <= 1'b0;
      count       <= 2'd0;
      in_ready    <= 1'b0;
    end else begin
      write_index <= write_index ^ push;
      read_index  <= read_index ^ take;
      count       <= count_next;
      in_ready    <= count_next != 2'd2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry[0] <= '0;
      entry[1] <= '0;
    end else if (push) begin
      entry[write_index] <= in_data;
    end
  end

endmodule
