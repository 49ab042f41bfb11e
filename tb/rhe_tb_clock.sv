// Free-running clock with a settable period and start offset
module rhe_tb_clock #(
  parameter realtime PERIOD_NS = 10.0,
  parameter realtime OFFSET_NS = 0.0
) (
  output logic clk
);

  realtime period = PERIOD_NS;

  initial begin
    clk = 0;
    #(OFFSET_NS);
    forever begin
      #(period / 2.0) clk = 1;
      #(period / 2.0) clk = 0;
    end
  end

endmodule
