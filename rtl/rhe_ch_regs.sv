// Channel registers behind the cfg credit port. Each request is served in
// the cycle after it arrives and returns its credit then. Every read answers
// three cycles after it is served, the time a hammer-list read needs, so
// answers stay in request order. Each register group and the status
// counters sit behind their own clock gate.
module rhe_ch_regs #(
  parameter int VICTIMS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Requests and answers
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [8:0]   req_addr,
  input  logic [31:0]  req_wdata,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [31:0]  rsp_data,

  // Hammer list
  output logic         list_valid,
  output logic         list_write,
  output logic [7:0]   list_index,
  output logic [31:0]  list_wdata,
  input  logic         list_rdata_valid,
  input  logic [31:0]  list_rdata,

  // Status
  input  logic         busy,
  input  logic [1:0]   status_kind,
  input  logic [7:0]   victims_loaded,
  input  logic         init_complete,
  input  logic         set_too_many_victims,
  input  logic         set_bad_swizzle,
  input  logic         set_start_while_busy,
  input  logic         set_bad_kind,
  input  logic         count_act,
  input  logic         count_flip,
  input  logic         count_skip_edge,
  input  logic         count_skip_repaired,
  input  logic         count_rewind,
  input  logic         count_reopen,
  input  logic         count_ref,

  // Raw command
  output logic         raw_pending,
  input  logic         raw_issue,
  output logic         raw_ras_n,
  output logic         raw_cas_n,
  output logic         raw_we_n,
  output logic [2:0]   raw_bank,
  output logic [15:0]  raw_address,

  // Configuration
  output logic [5:0]   t_rcd,
  output logic [5:0]   t_rp,
  output logic [5:0]   t_ras,
  output logic [5:0]   t_rc,
  output logic [5:0]   t_rrd,
  output logic [5:0]   t_faw,
  output logic [5:0]   t_wr,
  output logic [5:0]   t_rtp,
  output logic [8:0]   t_rfc,
  output logic [3:0]   cwl,
  output logic [2:0]   wrlat,
  output logic [15:0]  t_refi,
  output logic         refresh_in_hammer,
  output logic [15:0]  open_limit,
  output logic [4:0]   row_bits,
  output logic         blast_radius,
  output logic [6:0]   last_burst,
  output logic [1:0]   pattern_kind,
  output logic         compare_invert,
  output logic [31:0]  seed,
  output logic [7:0]   list_first,
  output logic [7:0]   list_last,
  output logic [3:0]   repeat_shift,
  output logic [15:0]  xor_mask,
  output logic [63:0]  swizzle,
  output logic         init_start,
  output logic         init_reset_n,
  output logic         init_cke,
  output logic         init_odt,
  output logic [15:0]  override_valid,
  output logic [255:0] override_logical,
  output logic [271:0] override_physical
);

  localparam logic [6:0] ADDR_TIMING0 = 7'h00;
  localparam logic [6:0] ADDR_TIMING1 = 7'h01;
  localparam logic [6:0] ADDR_TIMING2 = 7'h02;
  localparam logic [6:0] ADDR_REFRESH = 7'h03;
  localparam logic [6:0] ADDR_OPEN_LIMIT = 7'h04;
  localparam logic [6:0] ADDR_GEOMETRY = 7'h05;
  localparam logic [6:0] ADDR_PATTERN = 7'h06;
  localparam logic [6:0] ADDR_SEED = 7'h07;
  localparam logic [6:0] ADDR_LIST = 7'h08;
  localparam logic [6:0] ADDR_REMAP_XOR = 7'h09;
  localparam logic [6:0] ADDR_SWIZZLE_LO = 7'h0A;
  localparam logic [6:0] ADDR_SWIZZLE_HI = 7'h0B;
  localparam logic [6:0] ADDR_RAW_CMD = 7'h0C;
  localparam logic [6:0] ADDR_INIT = 7'h0D;
  localparam logic [6:0] ADDR_STATUS = 7'h40;
  localparam logic [6:0] ADDR_ERROR = 7'h41;
  localparam logic [6:0] ADDR_ACT_COUNT = 7'h42;
  localparam logic [6:0] ADDR_FLIP_COUNT = 7'h43;
  localparam logic [6:0] ADDR_SKIP_EDGE = 7'h44;
  localparam logic [6:0] ADDR_SKIP_REPAIRED = 7'h45;
  localparam logic [6:0] ADDR_REWIND_COUNT = 7'h46;
  localparam logic [6:0] ADDR_REOPEN_COUNT = 7'h47;
  localparam logic [6:0] ADDR_REF_COUNT = 7'h48;
  localparam logic [6:0] ADDR_PARAMS = 7'h49;

  // Requests. Every request is served in the cycle after the port register,
  // whatever it is, so that register is the whole receive buffer and the
  // credit goes back as soon as the request is served.
  logic        head_valid;
  logic        head_write;
  logic [8:0]  head_addr;
  logic [31:0] head_wdata;

  assign head_valid = req_valid;
  assign head_write = req_write;
  assign head_addr = req_addr;
  assign head_wdata = req_wdata;

  // Decode
  logic       is_list;
  logic [6:0] reg_addr;
  logic       reg_write;
  logic       reg_read;
  logic       config_range;
  logic       write_ok;
  logic       write_refused;
  logic       raw_refused;
  logic       error_write;

  assign is_list = head_addr[8];
  assign reg_addr = head_addr[6:0];
  assign reg_write = head_valid && head_write && !is_list;
  assign reg_read = head_valid && !head_write && !is_list;
  assign config_range = reg_addr <= 7'h2F;
  assign write_ok = reg_write && config_range && reg_addr != ADDR_RAW_CMD && !busy;
  assign write_refused = head_valid && head_write && busy && (is_list || (config_range && reg_addr != ADDR_RAW_CMD));
  assign raw_refused = reg_write && reg_addr == ADDR_RAW_CMD && busy;
  assign error_write = reg_write && reg_addr == ADDR_ERROR;

  assign list_valid = head_valid && is_list && !(head_write && busy);
  assign list_write = head_write;
  assign list_index = head_addr[7:0];
  assign list_wdata = head_wdata;

  // Register groups
  logic [16:0] override_log [16];
  logic [16:0] override_phy [16];

  logic timing_clk;
  logic geometry_clk;
  logic remap_clk;
  logic override_log_clk;
  logic override_phy_clk;
  logic timing_enable;
  logic geometry_enable;
  logic remap_enable;
  logic override_log_enable;
  logic override_phy_enable;

  assign timing_enable = write_ok && reg_addr <= ADDR_OPEN_LIMIT;
  assign geometry_enable = write_ok && reg_addr >= ADDR_GEOMETRY && reg_addr <= ADDR_LIST;
  assign remap_enable = write_ok && reg_addr >= ADDR_REMAP_XOR && reg_addr <= ADDR_SWIZZLE_HI;
  assign override_log_enable = write_ok && reg_addr[6:4] == 3'd1;
  assign override_phy_enable = write_ok && reg_addr[6:4] == 3'd2;

  rhe_clock_gate u_gate_timing (
    .clk         (clk),
    .enable      (timing_enable),
    .test_enable (scan_en),
    .gated_clk   (timing_clk)
  );

  rhe_clock_gate u_gate_geometry (
    .clk         (clk),
    .enable      (geometry_enable),
    .test_enable (scan_en),
    .gated_clk   (geometry_clk)
  );

  rhe_clock_gate u_gate_remap (
    .clk         (clk),
    .enable      (remap_enable),
    .test_enable (scan_en),
    .gated_clk   (remap_clk)
  );

  rhe_clock_gate u_gate_override_log (
    .clk         (clk),
    .enable      (override_log_enable),
    .test_enable (scan_en),
    .gated_clk   (override_log_clk)
  );

  rhe_clock_gate u_gate_override_phy (
    .clk         (clk),
    .enable      (override_phy_enable),
    .test_enable (scan_en),
    .gated_clk   (override_phy_clk)
  );

  // Timing: defaults are DDR3-1066 at 550 MHz
  always_ff @(posedge timing_clk or negedge rst_n) begin
    if (!rst_n) begin
      t_rcd <= 6'd8;
      t_rp <= 6'd8;
      t_ras <= 6'd21;
      t_rc <= 6'd29;
      t_rrd <= 6'd6;
      t_faw <= 6'd28;
      t_wr <= 6'd9;
      t_rtp <= 6'd5;
      t_rfc <= 9'd193;
      cwl <= 4'd7;
      wrlat <= 3'd2;
      t_refi <= '0;
      refresh_in_hammer <= 1'b0;
      open_limit <= 16'd9000;
    end else begin
      case (reg_addr)
        ADDR_TIMING0: begin
          t_rcd <= head_wdata[5:0];
          t_rp <= head_wdata[13:8];
          t_ras <= head_wdata[21:16];
          t_rc <= head_wdata[29:24];
        end
        ADDR_TIMING1: begin
          t_rrd <= head_wdata[5:0];
          t_faw <= head_wdata[13:8];
          t_wr <= head_wdata[21:16];
          t_rtp <= head_wdata[29:24];
        end
        ADDR_TIMING2: begin
          t_rfc <= head_wdata[8:0];
          cwl <= head_wdata[19:16];
          wrlat <= head_wdata[26:24];
        end
        ADDR_REFRESH: begin
          t_refi <= head_wdata[15:0];
          refresh_in_hammer <= head_wdata[16];
        end
        default: begin
          open_limit <= head_wdata[15:0];
        end
      endcase
    end
  end

  always_ff @(posedge geometry_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_bits <= 5'd16;
      blast_radius <= 1'b1;
      last_burst <= 7'd127;
      pattern_kind <= '0;
      compare_invert <= 1'b0;
      seed <= '0;
      list_first <= '0;
      list_last <= '0;
      repeat_shift <= '0;
    end else begin
      case (reg_addr)
        ADDR_GEOMETRY: begin
          row_bits <= head_wdata[4:0];
          blast_radius <= head_wdata[8];
          last_burst <= head_wdata[22:16];
        end
        ADDR_PATTERN: begin
          pattern_kind <= head_wdata[1:0];
          compare_invert <= head_wdata[4];
        end
        ADDR_SEED: begin
          seed <= head_wdata;
        end
        default: begin
          list_first <= head_wdata[7:0];
          list_last <= head_wdata[15:8];
          repeat_shift <= head_wdata[19:16];
        end
      endcase
    end
  end

  always_ff @(posedge remap_clk or negedge rst_n) begin
    if (!rst_n) begin
      xor_mask <= '0;
      swizzle <= 64'hFEDCBA98_76543210;
    end else begin
      case (reg_addr)
        ADDR_REMAP_XOR: begin
          xor_mask <= head_wdata[15:0];
        end
        ADDR_SWIZZLE_LO: begin
          swizzle[31:0] <= head_wdata;
        end
        default: begin
          swizzle[63:32] <= head_wdata;
        end
      endcase
    end
  end

  always_ff @(posedge override_log_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        override_log[k] <= '0;
      end
    end else begin
      override_log[reg_addr[3:0]] <= {head_wdata[31], head_wdata[15:0]};
    end
  end

  always_ff @(posedge override_phy_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 16; k++) begin
        override_phy[k] <= '0;
      end
    end else begin
      override_phy[reg_addr[3:0]] <= head_wdata[16:0];
    end
  end

  // INIT resets to cke and reset_n high, the levels the DFI ports hold after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_start <= 1'b0;
      init_reset_n <= 1'b1;
      init_cke <= 1'b1;
      init_odt <= 1'b0;
    end else if (write_ok && reg_addr == ADDR_INIT) begin
      init_start <= head_wdata[0];
      init_reset_n <= head_wdata[2];
      init_cke <= head_wdata[3];
      init_odt <= head_wdata[4];
    end
  end

  // Raw command queue. A RAW_CMD write keeps its credit until its command is
  // decided, so the top can never have more than two commands waiting here.
  logic        raw_write;
  logic [21:0] raw_entry [2];
  logic        raw_write_index;
  logic        raw_read_index;
  logic [1:0]  raw_count;

  assign raw_write = reg_write && reg_addr == ADDR_RAW_CMD && !busy;
  assign raw_pending = raw_count != 2'd0;
  assign {raw_address, raw_bank, raw_ras_n, raw_cas_n, raw_we_n} = raw_entry[raw_read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      raw_write_index <= 1'b0;
      raw_read_index <= 1'b0;
      raw_count <= '0;
      raw_entry[0] <= 22'h7;
      raw_entry[1] <= 22'h7;
    end else begin
      if (raw_write) begin
        raw_entry[raw_write_index] <= {head_wdata[31:16], head_wdata[6:4], head_wdata[2], head_wdata[1], head_wdata[0]};
        raw_write_index <= !raw_write_index;
      end
      if (raw_issue) begin
        raw_read_index <= !raw_read_index;
      end
      raw_count <= raw_count + {1'b0, raw_write} - {1'b0, raw_issue};
    end
  end

  // Credits. When a served request and an issued raw command both free one
  // in the same cycle, the second pulse follows in the next cycle.
  logic [1:0] credit_owed;
  logic [1:0] credit_due;

  assign credit_due = credit_owed + {1'b0, head_valid && !raw_write} + {1'b0, raw_issue};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_owed <= '0;
      req_credit <= 1'b0;
    end else begin
      credit_owed <= credit_due - {1'b0, credit_due != 2'd0};
      req_credit <= credit_due != 2'd0;
    end
  end

  // Errors
  logic [5:0] error;
  logic [5:0] error_set;

  assign error_set = {raw_refused, write_refused, set_bad_kind, set_start_while_busy, set_bad_swizzle, set_too_many_victims};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~(error_write ? head_wdata[5:0] : 6'd0)) | error_set;
    end
  end

  // Status counters. ACT_COUNT and FLIP_COUNT wrap at 32 bits, the event
  // counters saturate at 16 bits.
  logic [31:0] act_count;
  logic [31:0] flip_count;
  logic [15:0] skip_edge_count;
  logic [15:0] skip_repaired_count;
  logic [15:0] rewind_count;
  logic [15:0] reopen_count;
  logic [15:0] ref_count;
  logic        counter_enable;
  logic        counter_clk;

  function automatic logic [15:0] saturating(input logic [15:0] count, input logic event_seen);
    return (event_seen && count != 16'hFFFF) ? count + 16'd1 : count;
  endfunction

  assign counter_enable = count_act || count_flip || count_skip_edge || count_skip_repaired || count_rewind || count_reopen || count_ref;

  rhe_clock_gate u_gate_counters (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      act_count <= '0;
      flip_count <= '0;
      skip_edge_count <= '0;
      skip_repaired_count <= '0;
      rewind_count <= '0;
      reopen_count <= '0;
      ref_count <= '0;
    end else begin
      act_count <= act_count + {31'd0, count_act};
      flip_count <= flip_count + {31'd0, count_flip};
      skip_edge_count <= saturating(skip_edge_count, count_skip_edge);
      skip_repaired_count <= saturating(skip_repaired_count, count_skip_repaired);
      rewind_count <= saturating(rewind_count, count_rewind);
      reopen_count <= saturating(reopen_count, count_reopen);
      ref_count <= saturating(ref_count, count_ref);
    end
  end

  // Read data
  logic        answer_read;
  logic [6:0]  answer_addr;
  logic [31:0] read_data;
  logic [31:0] params;

  assign params = {4'd0, 12'd256, 4'd0, 4'd4, 8'(VICTIMS)};

  always_comb begin
    read_data = '0;
    if (answer_addr[6:4] == 3'd1) begin
      read_data = {override_log[answer_addr[3:0]][16], 15'd0, override_log[answer_addr[3:0]][15:0]};
    end else if (answer_addr[6:4] == 3'd2) begin
      read_data = {15'd0, override_phy[answer_addr[3:0]]};
    end else begin
      case (answer_addr)
        ADDR_TIMING0:       read_data = {2'd0, t_rc, 2'd0, t_ras, 2'd0, t_rp, 2'd0, t_rcd};
        ADDR_TIMING1:       read_data = {2'd0, t_rtp, 2'd0, t_wr, 2'd0, t_faw, 2'd0, t_rrd};
        ADDR_TIMING2:       read_data = {5'd0, wrlat, 4'd0, cwl, 7'd0, t_rfc};
        ADDR_REFRESH:       read_data = {15'd0, refresh_in_hammer, t_refi};
        ADDR_OPEN_LIMIT:    read_data = {16'd0, open_limit};
        ADDR_GEOMETRY:      read_data = {9'd0, last_burst, 7'd0, blast_radius, 3'd0, row_bits};
        ADDR_PATTERN:       read_data = {27'd0, compare_invert, 2'd0, pattern_kind};
        ADDR_SEED:          read_data = seed;
        ADDR_LIST:          read_data = {12'd0, repeat_shift, list_last, list_first};
        ADDR_REMAP_XOR:     read_data = {16'd0, xor_mask};
        ADDR_SWIZZLE_LO:    read_data = swizzle[31:0];
        ADDR_SWIZZLE_HI:    read_data = swizzle[63:32];
        ADDR_INIT:          read_data = {27'd0, init_odt, init_cke, init_reset_n, init_complete, init_start};
        ADDR_STATUS:        read_data = {16'd0, victims_loaded, 5'd0, status_kind, busy};
        ADDR_ERROR:         read_data = {26'd0, error};
        ADDR_ACT_COUNT:     read_data = act_count;
        ADDR_FLIP_COUNT:    read_data = flip_count;
        ADDR_SKIP_EDGE:     read_data = {16'd0, skip_edge_count};
        ADDR_SKIP_REPAIRED: read_data = {16'd0, skip_repaired_count};
        ADDR_REWIND_COUNT:  read_data = {16'd0, rewind_count};
        ADDR_REOPEN_COUNT:  read_data = {16'd0, reopen_count};
        ADDR_REF_COUNT:     read_data = {16'd0, ref_count};
        ADDR_PARAMS:        read_data = params;
        default:            read_data = '0;
      endcase
    end
  end

  // Answer pipeline, matched to the hammer-list read latency. A register
  // read is looked up in the cycle after it is served, which still comes
  // before any later write takes effect, so only its address is held.
  logic        answer_valid [2];
  logic        answer_list [2];
  logic [31:0] answer_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 2; i++) begin
        answer_valid[i] <= 1'b0;
        answer_list[i] <= 1'b0;
      end
      answer_read <= 1'b0;
      answer_addr <= '0;
      answer_data <= '0;
      rsp_valid <= 1'b0;
      rsp_data <= '0;
    end else begin
      answer_valid[0] <= head_valid && !head_write;
      answer_list[0] <= is_list;
      answer_read <= reg_read;
      answer_addr <= reg_addr;
      answer_data <= answer_read ? read_data : 32'd0;
      answer_valid[1] <= answer_valid[0];
      answer_list[1] <= answer_list[0];
      rsp_valid <= answer_valid[1];
      rsp_data <= answer_list[1] ? list_rdata : answer_data;
    end
  end

  // Override tables
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      override_valid[k] = override_log[k][16];
      override_logical[16*k +: 16] = override_log[k][15:0];
      override_physical[17*k +: 17] = override_phy[k][16:0];
    end
  end

  // Checks
`ifndef SYNTHESIS
  // The checks hold from the first reset on: from a power-up state that no reset has set they judge
  // nothing. Nor do they judge while scan_mode is 1, when every flop shifts, since a reset must follow.
  logic reset_seen;
  initial reset_seen = 1'b0;
  always @(posedge clk) if (!rst_n) reset_seen <= 1'b1;
  a_raw_room: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) raw_write |-> raw_count != 2'd2);
  a_list_answer: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen || scan_mode) (answer_valid[1] && answer_list[1]) |-> list_rdata_valid);
`endif

endmodule
