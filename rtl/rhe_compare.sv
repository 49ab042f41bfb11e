// Read compare: regenerates the expected beat and XORs it with the returned one
module rhe_compare #(
  parameter int TAG_WIDTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic [1:0]           kind,
  input  logic [31:0]          seed,
  input  logic                 invert,

  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [15:0]          in_row,
  input  logic [9:0]           in_col,
  input  logic [127:0]         in_data,

  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [15:0]          out_row,
  output logic [9:0]           out_col,
  output logic [127:0]         out_diff,
  output logic [127:0]         out_expected,
  output logic                 out_mismatch
);

  localparam int CARRY_WIDTH = TAG_WIDTH + 26;

  // Expected beat, carrying tag, row and column along
  logic                   expected_valid;
  logic [CARRY_WIDTH-1:0] expected_carry;
  logic [127:0]           expected_beat;

  rhe_pattern_gen #(
    .TAG_WIDTH (CARRY_WIDTH)
  ) u_pattern (
    .clk       (clk),
    .rst_n     (rst_n),
    .kind      (kind),
    .seed      (seed),
    .invert    (invert),
    .in_valid  (in_valid),
    .in_tag    ({in_tag, in_row, in_col}),
    .in_row    (in_row),
    .in_col    (in_col),
    .out_valid (expected_valid),
    .out_tag   (expected_carry),
    .out_beat  (expected_beat)
  );

  // Data delay to match the pattern latency
  logic [127:0] data_delay [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_delay[0] <= '0;
      data_delay[1] <= '0;
    end else begin
      data_delay[0] <= in_data;
      data_delay[1] <= data_delay[0];
    end
  end

  // Compare
  logic [127:0] difference;

  assign difference = data_delay[1] ^ expected_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_tag <= '0;
      out_row <= '0;
      out_col <= '0;
      out_diff <= '0;
      out_expected <= '0;
      out_mismatch <= 1'b0;
    end else begin
      out_valid <= expected_valid;
      out_tag <= expected_carry[CARRY_WIDTH-1:26];
      out_row <= expected_carry[25:10];
      out_col <= expected_carry[9:0];
      out_diff <= difference;
      out_expected <= expected_beat;
      out_mismatch <= |difference;
    end
  end

endmodule
