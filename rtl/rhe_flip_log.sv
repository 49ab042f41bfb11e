// Flip log: a 256 x 64 FIFO in two 2P SRAMs, drained to the top against
// four flip credits. A record is read from the SRAMs only while a credit is
// held, and the read data is registered straight into flip_data, so a record
// leaves two cycles after its read is decided. A credit comes back seven
// cycles after it was spent, so four keep more than half a record a cycle going.
module rhe_flip_log (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push_valid,
  input  logic [63:0] push_data,
  output logic        full,
  output logic [8:0]  count,

  output logic        flip_valid,
  output logic [63:0] flip_data,
  input  logic        flip_ready
);

  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [2:0]  credits;
  logic        credit_return;
  logic        read_issued;
  logic        push;
  logic        send;
  logic [31:0] read_low;
  logic [31:0] read_high;

  assign push = push_valid && !full;
  assign send = credits != 3'd0 && count != 9'd0;
  assign count = write_pointer - read_pointer;
  assign full = write_pointer[7:0] == read_pointer[7:0] && write_pointer[8] != read_pointer[8];

  // Storage
  rhe_sram_2p_256x32 u_sram_low (
    .write_clk     (clk),
    .write_enable  (push),
    .write_address (write_pointer[7:0]),
    .write_data    (push_data[31:0]),
    .read_clk      (clk),
    .read_enable   (send),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_low)
  );

  rhe_sram_2p_256x32 u_sram_high (
    .write_clk     (clk),
    .write_enable  (push),
    .write_address (write_pointer[7:0]),
    .write_data    (push_data[63:32]),
    .read_clk      (clk),
    .read_enable   (send),
    .read_address  (read_pointer[7:0]),
    .read_data     (read_high)
  );

  // Pointers, with a wrap bit for the fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (send) begin
        read_pointer <= read_pointer + 9'd1;
      end
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'd4;
    end else begin
      credit_return <= flip_ready;
      credits <= credits + {2'b0, credit_return} - {2'b0, send};
    end
  end

  // Output register, loaded from the SRAMs every cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      flip_valid <= 1'b0;
      flip_data <= '0;
    end else begin
      read_issued <= send;
      flip_valid <= read_issued;
      flip_data <= {read_high, read_low};
    end
  end

endmodule
