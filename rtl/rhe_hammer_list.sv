// Hammer list in the 1P SRAM, shared by configuration access and the list walker
module rhe_hammer_list (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_index,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rdata_valid,
  output logic [31:0] cfg_rdata,

  input  logic        walk_valid,
  input  logic [7:0]  walk_index,
  output logic        walk_ready,
  output logic        walk_rdata_valid,
  output logic [31:0] walk_rdata
);

  logic        walk_read;
  logic        cfg_read;
  logic        cfg_read_issued;
  logic        walk_read_issued;
  logic [31:0] read_data;
  logic [31:0] read_data_q;

  // Configuration access wins the SRAM
  assign walk_ready = !cfg_valid;
  assign walk_read = walk_valid && !cfg_valid;
  assign cfg_read = cfg_valid && !cfg_write;

  rhe_sram_1p_256x32 u_sram (
    .clk        (clk),
    .enable     (cfg_valid || walk_valid),
    .write      (cfg_valid && cfg_write),
    .address    (cfg_valid ? cfg_index : walk_index),
    .write_data (cfg_wdata),
    .read_data  (read_data)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_read_issued <= 1'b0;
      walk_read_issued <= 1'b0;
      cfg_rdata_valid <= 1'b0;
      walk_rdata_valid <= 1'b0;
      read_data_q <= '0;
    end else begin
      cfg_read_issued <= cfg_read;
      walk_read_issued <= walk_read;
      cfg_rdata_valid <= cfg_read_issued;
      walk_rdata_valid <= walk_read_issued;
      read_data_q <= read_data;
    end
  end

  assign cfg_rdata = read_data_q;
  assign walk_rdata = read_data_q;

endmodule
