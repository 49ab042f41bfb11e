// Sequencer on dfi_clk. It takes decoded packets from the command crossing and fans them out to
// the four channels: register and hammer-list writes to every channel of the mask, register reads
// to one channel with each datum passed to the response crossing, starts, and status words. The
// cfg interface runs on two credits per channel, and every port toward the partitions is
// registered here on both sides. A read is only sent while the response crossing has room for its
// datum, and a start waits until every earlier request of its channels has left their FIFOs.
module rhe_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,
  input  logic            link_up,

  input  logic            command_valid,
  input  logic [31:0]     command_data,
  output logic            command_pop,

  output logic            response_valid,
  output logic [31:0]     response_data,
  input  logic [2:0]      response_level,

  output logic [3:0]      cfg_req_valid,
  output logic [3:0]      cfg_req_write,
  output logic [3:0][8:0] cfg_req_addr,
  output logic [3:0][31:0] cfg_req_wdata,
  input  logic [3:0]      cfg_req_ready,
  input  logic [3:0]      cfg_rsp_valid,
  input  logic [3:0][31:0] cfg_rsp_data,
  output logic [3:0]      phase_start,
  output logic [3:0][1:0] phase_kind,
  input  logic [3:0]      phase_busy,
  input  logic [3:0]      phase_done
);

  localparam logic [2:0] REG_WRITE  = 3'd0;
  localparam logic [2:0] REG_READ   = 3'd1;
  localparam logic [2:0] LIST_WRITE = 3'd2;
  localparam logic [2:0] START      = 3'd3;
  localparam logic [2:0] STATUS     = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    WRITE,
    READ,
    START_WAIT,
    STATUS_WAIT
  } state_t;

  // partition inputs, registered
  logic [3:0]       ready_in;
  logic [3:0]       response_in_valid;
  logic [3:0][31:0] response_in_data;
  logic [3:0]       busy_in;
  logic [3:0]       done_in;

  state_t           state;
  logic [2:0]       opcode;
  logic [3:0]       mask;
  logic [5:0]       length;
  logic [7:0]       address;
  logic [5:0]       index;
  logic [1:0]       read_channel;
  logic [3:0][1:0]  credit;
  logic [3:0]       has_credit;
  logic [3:0]       all_credits;
  logic [2:0]       outstanding;
  logic [2:0]       outstanding_next;
  logic             discard;
  logic [3:0]       pending;
  logic             last_refused;
  logic [7:0]       refused_count;

  logic             header_take;
  logic             send_write;
  logic             send_read;
  logic             start_decide;
  logic             status_push;
  logic             response_arrived;
  logic             last_word;
  logic [3:0]       send_mask;
  logic [8:0]       request_address;
  logic [7:0]       word_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_in          <= '0;
      response_in_valid <= '0;
      response_in_data  <= '0;
      busy_in           <= '0;
      done_in           <= '0;
    end else begin
      ready_in          <= cfg_req_ready;
      response_in_valid <= cfg_rsp_valid;
      response_in_data  <= cfg_rsp_data;
      busy_in           <= phase_busy;
      done_in           <= phase_done;
    end
  end

  // credits and outstanding reads
  always_comb begin
    for (int ch = 0; ch < 4; ch++) begin
      has_credit[ch]  = credit[ch] != 2'd0;
      all_credits[ch] = credit[ch] == 2'd2;
    end
  end

  assign response_arrived = response_in_valid[read_channel];
  assign outstanding_next = outstanding + 3'(send_read) - 3'(response_arrived);

  // command handling
  assign last_word    = index == (length - 6'd1);
  assign header_take  = (state == IDLE) & command_valid & link_up & (outstanding == 3'd0);
  assign send_write   = (state == WRITE) & link_up & command_valid & ((has_credit | ~mask) == 4'hF);
  assign send_read    = (state == READ) & link_up & has_credit[read_channel]
                      & ((4'(outstanding) + 4'(response_level)) < 4'd4);
  assign start_decide = (state == START_WAIT) & link_up & ((all_credits | ~mask) == 4'hF);
  assign status_push  = (state == STATUS_WAIT) & link_up & (response_level < 3'd4);
  assign command_pop  = header_take | send_write;

  assign send_mask       = send_write ? mask : (4'(send_read) << read_channel);
  assign word_address    = address + {2'b00, index};
  assign request_address = {opcode == LIST_WRITE, word_address};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      opcode       <= 3'd0;
      mask         <= 4'd0;
      length       <= 6'd0;
      address      <= 8'd0;
      index        <= 6'd0;
      read_channel <= 2'd0;
    end else if (!link_up) begin
      state <= IDLE;
      index <= 6'd0;
    end else if (header_take) begin
      opcode  <= command_data[23:21];
      mask    <= command_data[20:17];
      length  <= command_data[16:11];
      address <= command_data[10:3];
      index   <= 6'd0;
      case (command_data[23:21])
        REG_WRITE,
        LIST_WRITE: begin
          state <= (command_data[16:11] == 6'd0) ? IDLE : WRITE;
        end
        REG_READ: begin
          state        <= READ;
          read_channel <= command_data[18] ? 2'd1 : command_data[19] ? 2'd2 : command_data[20] ? 2'd3 : 2'd0;
        end
        START: begin
          state <= START_WAIT;
        end
        STATUS: begin
          state <= STATUS_WAIT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end else if (send_write | send_read) begin
      index <= index + 6'd1;
      if (last_word) begin
        state <= IDLE;
      end
    end else if (start_decide | status_push) begin
      state <= IDLE;
    end
  end

  // A host reset in the middle of a REG_READ leaves data on its way back; it is counted in and
  // dropped, so that it cannot land in front of a later response.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
      discard     <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      discard     <= (discard | ~link_up) & (outstanding_next != 3'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int ch = 0; ch < 4; ch++) begin
        credit[ch] <= 2'd2;
      end
    end else begin
      for (int ch = 0; ch < 4; ch++) begin
        credit[ch] <= credit[ch] - 2'(send_mask[ch]) + 2'(ready_in[ch]);
      end
    end
  end

  // partition outputs, registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req_valid <= '0;
      cfg_req_write <= '0;
      cfg_req_addr  <= '0;
      cfg_req_wdata <= '0;
      phase_start   <= '0;
      phase_kind    <= '0;
    end else begin
      cfg_req_valid <= send_mask;
      phase_start   <= (start_decide & (pending == 4'd0)) ? mask : 4'd0;
      for (int ch = 0; ch < 4; ch++) begin
        if (send_mask[ch]) begin
          cfg_req_write[ch] <= send_write;
          cfg_req_addr[ch]  <= request_address;
        end
        // Write data only: while reads go out the FIFO is empty, and its word is not yet written
        if (send_mask[ch] && send_write) begin
          cfg_req_wdata[ch] <= command_data;
        end
        if (start_decide & mask[ch]) begin
          phase_kind[ch] <= address[1:0];
        end
      end
    end
  end

  // phase tracking and refusals
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending       <= 4'd0;
      last_refused  <= 1'b0;
      refused_count <= 8'd0;
    end else if (start_decide & (pending != 4'd0)) begin
      pending      <= pending & ~done_in;
      last_refused <= 1'b1;
      if (refused_count != 8'hFF) begin
        refused_count <= refused_count + 8'd1;
      end
    end else if (start_decide) begin
      pending      <= mask;
      last_refused <= 1'b0;
    end else begin
      pending <= pending & ~done_in;
    end
  end

  // responses: read data, or the dfi half of a status word
  assign response_valid = (response_arrived & ~discard) | status_push;
  assign response_data  = status_push ? {refused_count, 18'd0, last_refused, pending != 4'd0, busy_in}
                                      : response_in_data[read_channel];

  // Checks
`ifndef SYNTHESIS
  // Judged from the first reset on, and not while scan_mode is 1, when every flop shifts
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_wdata_written: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) !$stable(cfg_req_wdata) |-> $past(send_write && command_valid));
`endif

endmodule
