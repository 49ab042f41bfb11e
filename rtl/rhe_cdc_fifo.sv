// Asynchronous FIFO with Gray-coded pointers and flop storage.
// The writer owns the storage and the write pointer, the reader the read pointer, and each side
// sees the other's pointer through three flops. Each half has its own asynchronous reset and a
// synchronous clear that the other domain's reset drives through a two-flop synchronizer, so the
// clear always lands one cycle before the foreign pointer jump can reach the flags.
module rhe_cdc_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_clear,
  input  logic                   write_valid,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_full,
  output logic [$clog2(DEPTH):0] write_level,

  input  logic                   read_clk,
  input  logic                   read_rst_n,
  input  logic                   read_clear,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   read_pop
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int SYNC_STAGES  = 3;

  function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0]        storage [DEPTH];
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray_sync [SYNC_STAGES];
  logic [POINTER_BITS-1:0] read_binary_seen;
  logic                    write_push;
  logic                    storage_rst_n;

  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] write_gray_sync [SYNC_STAGES];
  logic                    read_take;

  // write half
  assign read_binary_seen  = gray_to_binary(read_gray_sync[SYNC_STAGES-1]);
  assign write_level       = write_binary - read_binary_seen;
  assign write_full        = write_level[ADDRESS_BITS];
  assign write_push        = write_valid & ~write_full & ~write_clear;
  assign write_binary_next = write_binary + POINTER_BITS'(write_push);

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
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

  // The storage is reset only while both domains are in reset. A reset of the writer alone would
  // otherwise change words under a running reader, which may still take them in the two cycles
  // before its clear arrives. Its release is harmless because no write is enabled at that time.
  assign storage_rst_n = write_rst_n | read_rst_n;

  always_ff @(posedge write_clk or negedge storage_rst_n) begin
    if (!storage_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage[i] <= '0;
      end
    end else if (write_push) begin
      storage[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // read half
  assign read_valid       = ~read_clear & (write_gray_sync[SYNC_STAGES-1] != read_gray);
  assign read_data        = storage[read_binary[ADDRESS_BITS-1:0]];
  assign read_take        = read_pop & read_valid;
  assign read_binary_next = read_binary + POINTER_BITS'(read_take);

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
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

endmodule
