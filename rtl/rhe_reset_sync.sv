// Reset synchronizer: asserts at once, releases on the second edge after async_rst_n rises.
// scan_mode holds the output inactive, so shift never resets a chain.
module rhe_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  assign rst_n = stage[1] | scan_mode;

endmodule
