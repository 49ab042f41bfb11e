// Result buffer: 512 flip records of 64 bits in four two-port SRAMs, written on dfi_clk and read
// on host_clk. Records 0 to 255 sit in the low SRAM pair and 256 to 511 in the high pair, each
// pair holding the low and high word. The pointers cross as Gray codes through three flops and
// are cleared like those of rhe_cdc_fifo. A read returns its record two read clocks after the pop
// and holds it until the next pop.
module rhe_result_buffer (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_clear,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_full,

  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_clear,
  output logic [9:0]  read_count,
  input  logic        read_pop,
  output logic [63:0] read_data
);

  localparam int SYNC_STAGES = 3;

  function automatic logic [9:0] gray_to_binary(input logic [9:0] gray);
    logic [9:0] binary;
    binary[9] = gray[9];
    for (int i = 8; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [9:0]  write_binary;
  logic [9:0]  write_gray;
  logic [9:0]  read_gray_sync [SYNC_STAGES];
  logic [9:0]  read_binary_seen;
  logic        write_accept;
  logic [1:0]  sram_write_enable;
  logic [7:0]  sram_write_address;
  logic [63:0] sram_write_data;

  logic [9:0]  read_binary;
  logic [9:0]  read_gray;
  logic [9:0]  write_gray_sync [SYNC_STAGES];
  logic [9:0]  write_binary_seen;
  logic        read_accept;
  logic [1:0]  sram_read_enable;
  logic        read_bank;
  logic [31:0] sram_read_data [4];
  logic [31:0] captured [4];

  // write half
  assign write_accept     = write_valid & ~write_full;

  // The buffer reads as full while cleared, so the merge keeps its records until the clear is over.
  assign write_full = write_clear | ((write_binary[9] != read_binary_seen[9]) & (write_binary[8:0] == read_binary_seen[8:0]));

  // The published Gray pointer follows the SRAM write by one cycle, so the reader never sees an
  // entry before the SRAM holds it.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary + 10'(write_accept);
      write_gray   <= write_binary ^ (write_binary >> 1);
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      sram_write_enable  <= 2'b00;
      sram_write_address <= '0;
      sram_write_data    <= '0;
    end else begin
      sram_write_enable <= {write_accept & write_binary[8], write_accept & ~write_binary[8]};
      if (write_accept) begin
        sram_write_address <= write_binary[7:0];
        sram_write_data    <= write_data;
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < SYNC_STAGES; i++) begin
        read_gray_sync[i] <= '0;
      end
    end else if (write_clear) begin
      for (int i = 0; i < SYNC_STAGES; i++) begin
        read_gray_sync[i] <= '0;
      end
    end else begin
      read_gray_sync[0] <= read_gray;
      for (int i = 1; i < SYNC_STAGES; i++) begin
        read_gray_sync[i] <= read_gray_sync[i-1];
      end
    end
  end

  // The read pointer is decoded into a flop to keep the Gray decode off the full path.
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      read_binary_seen <= '0;
    end else if (write_clear) begin
      read_binary_seen <= '0;
    end else begin
      read_binary_seen <= gray_to_binary(read_gray_sync[SYNC_STAGES-1]);
    end
  end

  // read half
  assign write_binary_seen = gray_to_binary(write_gray_sync[SYNC_STAGES-1]);
  assign read_count        = write_binary_seen - read_binary;
  assign read_accept       = read_pop & (read_count != 10'd0) & ~read_clear;
  assign sram_read_enable  = {read_accept & read_binary[8], read_accept & ~read_binary[8]};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary + 10'(read_accept);
      read_gray   <= read_binary ^ (read_binary >> 1);
    end
  end

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      for (int i = 0; i < SYNC_STAGES; i++) begin
        write_gray_sync[i] <= '0;
      end
    end else if (read_clear) begin
      for (int i = 0; i < SYNC_STAGES; i++) begin
        write_gray_sync[i] <= '0;
      end
    end else begin
      write_gray_sync[0] <= write_gray;
      for (int i = 1; i < SYNC_STAGES; i++) begin
        write_gray_sync[i] <= write_gray_sync[i-1];
      end
    end
  end

  // Every SRAM output is captured in every cycle, with no enable in front of the flop. An SRAM
  // output holds its last read, so the capture keeps the record of its bank until that bank is
  // read again.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bank <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        captured[i] <= '0;
      end
    end else begin
      if (read_accept) begin
        read_bank <= read_binary[8];
      end
      for (int i = 0; i < 4; i++) begin
        captured[i] <= sram_read_data[i];
      end
    end
  end

  assign read_data = read_bank ? {captured[3], captured[2]} : {captured[1], captured[0]};

  // SRAMs: 0 and 1 hold records 0 to 255 (low, high word), 2 and 3 records 256 to 511
  rhe_sram_2p_256x32 u_sram0 (
    .write_clk     (write_clk),
    .write_enable  (sram_write_enable[0]),
    .write_address (sram_write_address),
    .write_data    (sram_write_data[31:0]),
    .read_clk      (read_clk),
    .read_enable   (sram_read_enable[0]),
    .read_address  (read_binary[7:0]),
    .read_data     (sram_read_data[0])
  );

  rhe_sram_2p_256x32 u_sram1 (
    .write_clk     (write_clk),
    .write_enable  (sram_write_enable[0]),
    .write_address (sram_write_address),
    .write_data    (sram_write_data[63:32]),
    .read_clk      (read_clk),
    .read_enable   (sram_read_enable[0]),
    .read_address  (read_binary[7:0]),
    .read_data     (sram_read_data[1])
  );

  rhe_sram_2p_256x32 u_sram2 (
    .write_clk     (write_clk),
    .write_enable  (sram_write_enable[1]),
    .write_address (sram_write_address),
    .write_data    (sram_write_data[31:0]),
    .read_clk      (read_clk),
    .read_enable   (sram_read_enable[1]),
    .read_address  (read_binary[7:0]),
    .read_data     (sram_read_data[2])
  );

  rhe_sram_2p_256x32 u_sram3 (
    .write_clk     (write_clk),
    .write_enable  (sram_write_enable[1]),
    .write_address (sram_write_address),
    .write_data    (sram_write_data[63:32]),
    .read_clk      (read_clk),
    .read_enable   (sram_read_enable[1]),
    .read_address  (read_binary[7:0]),
    .read_data     (sram_read_data[3])
  );

endmodule
