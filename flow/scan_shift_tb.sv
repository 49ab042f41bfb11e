// Scan shift of a stitched netlist: a pseudo-random stream through every chain, DFI clamps watched
`timescale 1ns/1ps

// Chain lengths, written from the layout's chain report: CHAINS, CHAIN_LENGTH[CHAINS]
`include "chain_lengths.svh"

module scan_shift_tb;

  localparam int SCAN_PERIOD = 40;

  logic scan_clk = 1'b0;
  logic dfi_clk = 1'b0;
  logic host_clk = 1'b0;
  logic trace_clk = 1'b0;

  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // The functional clocks keep running, so a clock mux that still passes one shows up as a mismatch.
  always #3.636 dfi_clk = ~dfi_clk;
  always #5.0 host_clk = ~host_clk;
  always #4.0 trace_clk = ~trace_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_SHIFT_TOP

  // Top level: every clock root switched to scan_clk by scan_mode
  logic [3:0][63:0]  dfi_address;
  logic [3:0][11:0]  dfi_bank;
  logic [3:0][3:0]   dfi_cs_n;
  logic [3:0][3:0]   dfi_ras_n;
  logic [3:0][3:0]   dfi_cas_n;
  logic [3:0][3:0]   dfi_we_n;
  logic [3:0][3:0]   dfi_cke;
  logic [3:0][3:0]   dfi_odt;
  logic [3:0][3:0]   dfi_reset_n;
  logic [3:0][3:0]   dfi_wrdata_en;
  logic [3:0][127:0] dfi_wrdata;
  logic [3:0][15:0]  dfi_wrdata_mask;
  logic [3:0][3:0]   dfi_rddata_en;
  logic [3:0]        dfi_init_start;
  logic              host_in_ready;
  logic              host_out_valid;
  logic [31:0]       host_out_data;
  logic              trace_out_valid;
  logic [95:0]       trace_out_data;

`define SCAN_SHIFT_CHANNEL(n) \
    .ch``n``_dfi_address       (dfi_address[n]), \
    .ch``n``_dfi_bank          (dfi_bank[n]), \
    .ch``n``_dfi_cs_n          (dfi_cs_n[n]), \
    .ch``n``_dfi_ras_n         (dfi_ras_n[n]), \
    .ch``n``_dfi_cas_n         (dfi_cas_n[n]), \
    .ch``n``_dfi_we_n          (dfi_we_n[n]), \
    .ch``n``_dfi_cke           (dfi_cke[n]), \
    .ch``n``_dfi_odt           (dfi_odt[n]), \
    .ch``n``_dfi_reset_n       (dfi_reset_n[n]), \
    .ch``n``_dfi_wrdata_en     (dfi_wrdata_en[n]), \
    .ch``n``_dfi_wrdata        (dfi_wrdata[n]), \
    .ch``n``_dfi_wrdata_mask   (dfi_wrdata_mask[n]), \
    .ch``n``_dfi_rddata_en     (dfi_rddata_en[n]), \
    .ch``n``_dfi_init_start    (dfi_init_start[n]), \
    .ch``n``_dfi_rddata        (128'd0), \
    .ch``n``_dfi_rddata_valid  (4'd0), \
    .ch``n``_dfi_init_complete (1'b0)

  turriff_rhe u_dut (
    .dfi_clk         (dfi_clk),
    .host_clk        (host_clk),
    .trace_clk       (trace_clk),
    .scan_clk        (scan_clk),
    .dfi_rst_n       (1'b1),
    .host_rst_n      (1'b1),
    .trace_rst_n     (1'b1),
    .host_in_valid   (1'b0),
    .host_in_ready   (host_in_ready),
    .host_in_data    (32'd0),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (1'b0),
    .host_out_data   (host_out_data),
    .trace_in_valid  (1'b0),
    .trace_in_data   (96'd0),
    .trace_out_valid (trace_out_valid),
    .trace_out_data  (trace_out_data),
    `SCAN_SHIFT_CHANNEL(0),
    `SCAN_SHIFT_CHANNEL(1),
    `SCAN_SHIFT_CHANNEL(2),
    `SCAN_SHIFT_CHANNEL(3),
    .scan_mode       (1'b1),
    .scan_en         (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  localparam int DFI_CHANNELS = 4;

`else

  // Partition: its clock port carries scan_clk, as the top's clock mux gives it in shift
  logic [0:0][63:0]  dfi_address;
  logic [0:0][11:0]  dfi_bank;
  logic [0:0][3:0]   dfi_cs_n;
  logic [0:0][3:0]   dfi_ras_n;
  logic [0:0][3:0]   dfi_cas_n;
  logic [0:0][3:0]   dfi_we_n;
  logic [0:0][3:0]   dfi_cke;
  logic [0:0][3:0]   dfi_odt;
  logic [0:0][3:0]   dfi_reset_n;
  logic [0:0][3:0]   dfi_wrdata_en;
  logic [0:0][127:0] dfi_wrdata;
  logic [0:0][15:0]  dfi_wrdata_mask;
  logic [0:0][3:0]   dfi_rddata_en;
  logic [0:0]        dfi_init_start;
  logic              cfg_req_ready;
  logic              cfg_rsp_valid;
  logic [31:0]       cfg_rsp_data;
  logic              phase_busy;
  logic              phase_done;
  logic              flip_valid;
  logic [63:0]       flip_data;

  rhe_channel u_dut (
    .dfi_clk           (scan_clk),
    .rst_n             (1'b1),
    .scan_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .cfg_req_valid     (1'b0),
    .cfg_req_write     (1'b0),
    .cfg_req_addr      (9'd0),
    .cfg_req_wdata     (32'd0),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_data      (cfg_rsp_data),
    .phase_start       (1'b0),
    .phase_kind        (2'd0),
    .phase_busy        (phase_busy),
    .phase_done        (phase_done),
    .flip_valid        (flip_valid),
    .flip_data         (flip_data),
    .flip_ready        (1'b0),
    .dfi_address       (dfi_address[0]),
    .dfi_bank          (dfi_bank[0]),
    .dfi_cs_n          (dfi_cs_n[0]),
    .dfi_ras_n         (dfi_ras_n[0]),
    .dfi_cas_n         (dfi_cas_n[0]),
    .dfi_we_n          (dfi_we_n[0]),
    .dfi_cke           (dfi_cke[0]),
    .dfi_odt           (dfi_odt[0]),
    .dfi_reset_n       (dfi_reset_n[0]),
    .dfi_wrdata_en     (dfi_wrdata_en[0]),
    .dfi_wrdata        (dfi_wrdata[0]),
    .dfi_wrdata_mask   (dfi_wrdata_mask[0]),
    .dfi_rddata_en     (dfi_rddata_en[0]),
    .dfi_init_start    (dfi_init_start[0]),
    .dfi_rddata        (128'd0),
    .dfi_rddata_valid  (4'd0),
    .dfi_init_complete (1'b0)
  );

  localparam int DFI_CHANNELS = 1;

`endif

  // DFI clamps
  // Checked on both scan_clk edges, so a clamp that only holds for part of the cycle is caught too.
  int clamp_errors = 0;

  task automatic check_level(string name, int channel, logic [3:0] value, logic [3:0] expected);
    if (value !== expected) begin
      clamp_errors++;
      if (clamp_errors <= 20) begin
        $display("scan shift: at %0t %s%s is %b, expected %b", $time,
                 DFI_CHANNELS == 1 ? "dfi_" : $sformatf("ch%0d_dfi_", channel), name, value, expected);
      end
    end
  endtask

  initial $timeformat(-9, 0, " ns", 0);

  always @(scan_clk) begin
    #1;
    for (int channel = 0; channel < DFI_CHANNELS; channel++) begin
      check_level("cs_n", channel, dfi_cs_n[channel], 4'hf);
      check_level("cke", channel, dfi_cke[channel], 4'hf);
      check_level("reset_n", channel, dfi_reset_n[channel], 4'hf);
      check_level("odt", channel, dfi_odt[channel], 4'h0);
      check_level("wrdata_en", channel, dfi_wrdata_en[channel], 4'h0);
      check_level("rddata_en", channel, dfi_rddata_en[channel], 4'h0);
      check_level("init_start", channel, {3'b000, dfi_init_start[channel]}, 4'h0);
    end
  end

  // Stream
  // Each chain gets its own 32-bit LFSR. After t rising edges, scan_out[k] must show the bit that was
  // driven CHAIN_LENGTH[k] edges before, and an X counts as a mismatch.
  int longest;
  int cycles;
  int mismatches [CHAINS];
  int compared [CHAINS];
  bit sent [CHAINS][$];
  logic [31:0] lfsr [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      lfsr[chain] = 32'h1 + 32'h9e37_79b9 * (chain + 1);
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
    cycles = 2 * longest + 16;

    for (int edges = 0; edges <= cycles; edges++) begin
      // compare, then drive the next bit, half a period from the shift edge
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= CHAIN_LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][edges - CHAIN_LENGTH[chain]]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5) begin
              $display("scan shift: chain %0d after %0d edges shows %b, expected %b", chain, edges,
                       scan_out[chain], sent[chain][edges - CHAIN_LENGTH[chain]]);
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain].push_back(lfsr[chain][0]);
        scan_in[chain] = lfsr[chain][0];
      end
      @(posedge scan_clk);
      #(SCAN_PERIOD / 2);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan shift: chain %0d length %0d compared %0d mismatches %0d", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain]);
    end
    $display("scan shift: DFI clamp violations %0d over %0d shift cycles", clamp_errors, cycles);

    if (clamp_errors != 0 || mismatches.sum() != 0) begin
      $error("scan shift: FAIL");
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
