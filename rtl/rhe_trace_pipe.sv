// Eye-scan pass-through: two register stages on trace_clk
module rhe_trace_pipe (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [95:0] in_data,
  output logic        out_valid,
  output logic [95:0] out_data
);

  logic        stage_valid;
  logic [95:0] stage_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_data  <= '0;
      out_valid   <= 1'b0;
      out_data    <= '0;
    end else begin
      stage_valid <= in_valid;
      stage_data  <= in_data;
      out_valid   <= stage_valid;
      out_data    <= stage_data;
    end
  end

endmodule
