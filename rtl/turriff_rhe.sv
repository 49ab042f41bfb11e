// Turriff-RHE top level: host interface, sequencer, flip-log merge, result buffer, pass-through
// and the four channel partitions
module turriff_rhe (
  input  logic         dfi_clk,
  input  logic         host_clk,
  input  logic         trace_clk,
  input  logic         scan_clk,

  input  logic         dfi_rst_n,
  input  logic         host_rst_n,
  input  logic         trace_rst_n,

  input  logic         host_in_valid,
  output logic         host_in_ready,
  input  logic [31:0]  host_in_data,
  output logic         host_out_valid,
  input  logic         host_out_ready,
  output logic [31:0]  host_out_data,

  input  logic         trace_in_valid,
  input  logic [95:0]  trace_in_data,
  output logic         trace_out_valid,
  output logic [95:0]  trace_out_data,

  output logic [63:0]  ch0_dfi_address,
  output logic [11:0]  ch0_dfi_bank,
  output logic [3:0]   ch0_dfi_cs_n,
  output logic [3:0]   ch0_dfi_ras_n,
  output logic [3:0]   ch0_dfi_cas_n,
  output logic [3:0]   ch0_dfi_we_n,
  output logic [3:0]   ch0_dfi_cke,
  output logic [3:0]   ch0_dfi_odt,
  output logic [3:0]   ch0_dfi_reset_n,
  output logic [3:0]   ch0_dfi_wrdata_en,
  output logic [127:0] ch0_dfi_wrdata,
  output logic [15:0]  ch0_dfi_wrdata_mask,
  output logic [3:0]   ch0_dfi_rddata_en,
  output logic         ch0_dfi_init_start,
  input  logic [127:0] ch0_dfi_rddata,
  input  logic [3:0]   ch0_dfi_rddata_valid,
  input  logic         ch0_dfi_init_complete,

  output logic [63:0]  ch1_dfi_address,
  output logic [11:0]  ch1_dfi_bank,
  output logic [3:0]   ch1_dfi_cs_n,
  output logic [3:0]   ch1_dfi_ras_n,
  output logic [3:0]   ch1_dfi_cas_n,
  output logic [3:0]   ch1_dfi_we_n,
  output logic [3:0]   ch1_dfi_cke,
  output logic [3:0]   ch1_dfi_odt,
  output logic [3:0]   ch1_dfi_reset_n,
  output logic [3:0]   ch1_dfi_wrdata_en,
  output logic [127:0] ch1_dfi_wrdata,
  output logic [15:0]  ch1_dfi_wrdata_mask,
  output logic [3:0]   ch1_dfi_rddata_en,
  output logic         ch1_dfi_init_start,
  input  logic [127:0] ch1_dfi_rddata,
  input  logic [3:0]   ch1_dfi_rddata_valid,
  input  logic         ch1_dfi_init_complete,

  output logic [63:0]  ch2_dfi_address,
  output logic [11:0]  ch2_dfi_bank,
  output logic [3:0]   ch2_dfi_cs_n,
  output logic [3:0]   ch2_dfi_ras_n,
  output logic [3:0]   ch2_dfi_cas_n,
  output logic [3:0]   ch2_dfi_we_n,
  output logic [3:0]   ch2_dfi_cke,
  output logic [3:0]   ch2_dfi_odt,
  output logic [3:0]   ch2_dfi_reset_n,
  output logic [3:0]   ch2_dfi_wrdata_en,
  output logic [127:0] ch2_dfi_wrdata,
  output logic [15:0]  ch2_dfi_wrdata_mask,
  output logic [3:0]   ch2_dfi_rddata_en,
  output logic         ch2_dfi_init_start,
  input  logic [127:0] ch2_dfi_rddata,
  input  logic [3:0]   ch2_dfi_rddata_valid,
  input  logic         ch2_dfi_init_complete,

  output logic [63:0]  ch3_dfi_address,
  output logic [11:0]  ch3_dfi_bank,
  output logic [3:0]   ch3_dfi_cs_n,
  output logic [3:0]   ch3_dfi_ras_n,
  output logic [3:0]   ch3_dfi_cas_n,
  output logic [3:0]   ch3_dfi_we_n,
  output logic [3:0]   ch3_dfi_cke,
  output logic [3:0]   ch3_dfi_odt,
  output logic [3:0]   ch3_dfi_reset_n,
  output logic [3:0]   ch3_dfi_wrdata_en,
  output logic [127:0] ch3_dfi_wrdata,
  output logic [15:0]  ch3_dfi_wrdata_mask,
  output logic [3:0]   ch3_dfi_rddata_en,
  output logic         ch3_dfi_init_start,
  input  logic [127:0] ch3_dfi_rddata,
  input  logic [3:0]   ch3_dfi_rddata_valid,
  input  logic         ch3_dfi_init_complete,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [23:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [23:0]  scan_out
);

  logic             dfi_clock;
  logic             host_clock;
  logic             trace_clock;
  logic             dfi_reset_n;
  // host_reset_n is also the data of u_host_up_sync
  /* verilator lint_off SYNCASYNCNET */
  logic             host_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic             trace_reset_n;
  logic             host_up_at_dfi;
  logic             link_up;

  logic             word_valid;
  logic [31:0]      word_data;
  logic             word_pop;
  logic             command_push;
  logic [31:0]      command_push_data;
  logic             command_full;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       command_level;
  logic             response_full;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             command_valid;
  logic [31:0]      command_data;
  logic             command_pop;
  logic             job_valid;
  logic [2:0]       job_opcode;
  logic [3:0]       job_mask;
  logic [5:0]       job_length;
  logic [7:0]       job_address;
  logic             job_full;
  logic [7:0]       dropped_count;

  logic             response_push;
  logic [31:0]      response_push_data;
  logic [2:0]       response_level;
  logic             response_valid;
  logic [31:0]      response_data;
  logic             response_pop;

  logic             record_valid;
  logic [63:0]      record_data;
  logic             record_full;
  logic [9:0]       result_count;
  logic             result_pop;
  logic [63:0]      result_data;

  logic [3:0]       cfg_req_valid;
  logic [3:0]       cfg_req_write;
  logic [3:0][8:0]  cfg_req_addr;
  logic [3:0][31:0] cfg_req_wdata;
  logic [3:0]       cfg_req_ready;
  logic [3:0]       cfg_rsp_valid;
  logic [3:0][31:0] cfg_rsp_data;
  logic [3:0]       phase_start;
  logic [3:0][1:0]  phase_kind;
  logic [3:0]       phase_busy;
  logic [3:0]       phase_done;
  logic [3:0]       flip_valid;
  logic [3:0][63:0] flip_data;
  logic [3:0]       flip_ready;

  // clock roots
  rhe_clock_mux u_dfi_clock_mux (
    .functional_clk (dfi_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (dfi_clock)
  );

  rhe_clock_mux u_host_clock_mux (
    .functional_clk (host_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (host_clock)
  );

  rhe_clock_mux u_trace_clock_mux (
    .functional_clk (trace_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk            (trace_clock)
  );

  // domain resets
  rhe_reset_sync u_dfi_reset_sync (
    .clk         (dfi_clock),
    .async_rst_n (dfi_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (dfi_reset_n)
  );

  rhe_reset_sync u_host_reset_sync (
    .clk         (host_clock),
    .async_rst_n (host_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (host_reset_n)
  );

  rhe_reset_sync u_trace_reset_sync (
    .clk         (trace_clock),
    .async_rst_n (trace_rst_n),
    .scan_mode   (scan_mode),
    .rst_n       (trace_reset_n)
  );

  // Crossing clears. The dfi halves are cleared while host_up_at_dfi is low, that is while the
  // host is in reset as seen through two dfi flops. host_up_at_dfi also falls at once with a dfi
  // reset, and the host halves are cleared until it has come back through two host flops, so the
  // host side stays off (host_in_ready and host_out_valid low) until both halves run.
  rhe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_host_up_sync (
    .clk   (dfi_clock),
    .rst_n (dfi_reset_n),
    .d     (host_reset_n),
    .q     (host_up_at_dfi)
  );

  rhe_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_link_up_sync (
    .clk   (host_clock),
    .rst_n (host_reset_n),
    .d     (host_up_at_dfi),
    .q     (link_up)
  );

  // host side
  rhe_host_rx u_host_rx (
    .clk        (host_clock),
    .rst_n      (host_reset_n),
    .enable     (link_up),
    .in_valid   (host_in_valid),
    .in_ready   (host_in_ready),
    .in_data    (host_in_data),
    .word_valid (word_valid),
    .word_data  (word_data),
    .word_pop   (word_pop)
  );

  rhe_packet_decoder u_packet_decoder (
    .clk           (host_clock),
    .rst_n         (host_reset_n),
    .enable        (link_up),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_pop      (word_pop),
    .command_valid (command_push),
    .command_data  (command_push_data),
    .command_full  (command_full),
    .job_valid     (job_valid),
    .job_opcode    (job_opcode),
    .job_mask      (job_mask),
    .job_length    (job_length),
    .job_address   (job_address),
    .job_full      (job_full),
    .dropped_count (dropped_count)
  );

  rhe_host_tx u_host_tx (
    .clk            (host_clock),
    .rst_n          (host_reset_n),
    .enable         (link_up),
    .job_valid      (job_valid),
    .job_opcode     (job_opcode),
    .job_mask       (job_mask),
    .job_length     (job_length),
    .job_address    (job_address),
    .job_full       (job_full),
    .response_valid (response_valid),
    .response_data  (response_data),
    .response_pop   (response_pop),
    .result_count   (result_count),
    .result_pop     (result_pop),
    .result_data    (result_data),
    .dropped_count  (dropped_count),
    .out_valid      (host_out_valid),
    .out_data       (host_out_data),
    .out_ready      (host_out_ready)
  );

  // crossings
  rhe_cdc_fifo #(
    .WIDTH (32),
    .DEPTH (8)
  ) u_command_fifo (
    .write_clk   (host_clock),
    .write_rst_n (host_reset_n),
    .write_clear (~link_up),
    .write_valid (command_push),
    .write_data  (command_push_data),
    .write_full  (command_full),
    .write_level (command_level),
    .read_clk    (dfi_clock),
    .read_rst_n  (dfi_reset_n),
    .read_clear  (~host_up_at_dfi),
    .read_valid  (command_valid),
    .read_data   (command_data),
    .read_pop    (command_pop)
  );

  rhe_cdc_fifo #(
    .WIDTH (32),
    .DEPTH (4)
  ) u_response_fifo (
    .write_clk   (dfi_clock),
    .write_rst_n (dfi_reset_n),
    .write_clear (~host_up_at_dfi),
    .write_valid (response_push),
    .write_data  (response_push_data),
    .write_full  (response_full),
    .write_level (response_level),
    .read_clk    (host_clock),
    .read_rst_n  (host_reset_n),
    .read_clear  (~link_up),
    .read_valid  (response_valid),
    .read_data   (response_data),
    .read_pop    (response_pop)
  );

  rhe_result_buffer u_result_buffer (
    .write_clk   (dfi_clock),
    .write_rst_n (dfi_reset_n),
    .write_clear (~host_up_at_dfi),
    .write_valid (record_valid),
    .write_data  (record_data),
    .write_full  (record_full),
    .read_clk    (host_clock),
    .read_rst_n  (host_reset_n),
    .read_clear  (~link_up),
    .read_count  (result_count),
    .read_pop    (result_pop),
    .read_data   (result_data)
  );

  // dfi side
  rhe_sequencer u_sequencer (
    .clk            (dfi_clock),
    .rst_n          (dfi_reset_n),
    .scan_mode      (scan_mode),
    .link_up        (host_up_at_dfi),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .command_pop    (command_pop),
    .response_valid (response_push),
    .response_data  (response_push_data),
    .response_level (response_level),
    .cfg_req_valid  (cfg_req_valid),
    .cfg_req_write  (cfg_req_write),
    .cfg_req_addr   (cfg_req_addr),
    .cfg_req_wdata  (cfg_req_wdata),
    .cfg_req_ready  (cfg_req_ready),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp_data   (cfg_rsp_data),
    .phase_start    (phase_start),
    .phase_kind     (phase_kind),
    .phase_busy     (phase_busy),
    .phase_done     (phase_done)
  );

  rhe_merge u_merge (
    .clk          (dfi_clock),
    .rst_n        (dfi_reset_n),
    .flip_valid   (flip_valid),
    .flip_data    (flip_data),
    .flip_ready   (flip_ready),
    .record_valid (record_valid),
    .record_data  (record_data),
    .record_full  (record_full)
  );

  // pass-through
  rhe_trace_pipe u_trace_pipe (
    .clk       (trace_clock),
    .rst_n     (trace_reset_n),
    .in_valid  (trace_in_valid),
    .in_data   (trace_in_data),
    .out_valid (trace_out_valid),
    .out_data  (trace_out_data)
  );

  // The top's own chains 0 to 3 are stitched after synthesis.
  assign scan_out[3:0] = 4'b0000;

  // channel partitions

  rhe_channel u_channel0 (
    .dfi_clk           (dfi_clock),
    .rst_n             (dfi_reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[8:4]),
    .scan_out          (scan_out[8:4]),
    .cfg_req_valid     (cfg_req_valid[0]),
    .cfg_req_write     (cfg_req_write[0]),
    .cfg_req_addr      (cfg_req_addr[0]),
    .cfg_req_wdata     (cfg_req_wdata[0]),
    .cfg_req_ready     (cfg_req_ready[0]),
    .cfg_rsp_valid     (cfg_rsp_valid[0]),
    .cfg_rsp_data      (cfg_rsp_data[0]),
    .phase_start       (phase_start[0]),
    .phase_kind        (phase_kind[0]),
    .phase_busy        (phase_busy[0]),
    .phase_done        (phase_done[0]),
    .flip_valid        (flip_valid[0]),
    .flip_data         (flip_data[0]),
    .flip_ready        (flip_ready[0]),
    .dfi_address       (ch0_dfi_address),
    .dfi_bank          (ch0_dfi_bank),
    .dfi_cs_n          (ch0_dfi_cs_n),
    .dfi_ras_n         (ch0_dfi_ras_n),
    .dfi_cas_n         (ch0_dfi_cas_n),
    .dfi_we_n          (ch0_dfi_we_n),
    .dfi_cke           (ch0_dfi_cke),
    .dfi_odt           (ch0_dfi_odt),
    .dfi_reset_n       (ch0_dfi_reset_n),
    .dfi_wrdata_en     (ch0_dfi_wrdata_en),
    .dfi_wrdata        (ch0_dfi_wrdata),
    .dfi_wrdata_mask   (ch0_dfi_wrdata_mask),
    .dfi_rddata_en     (ch0_dfi_rddata_en),
    .dfi_init_start    (ch0_dfi_init_start),
    .dfi_rddata        (ch0_dfi_rddata),
    .dfi_rddata_valid  (ch0_dfi_rddata_valid),
    .dfi_init_complete (ch0_dfi_init_complete)
  );

  rhe_channel u_channel1 (
    .dfi_clk           (dfi_clock),
    .rst_n             (dfi_reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[13:9]),
    .scan_out          (scan_out[13:9]),
    .cfg_req_valid     (cfg_req_valid[1]),
    .cfg_req_write     (cfg_req_write[1]),
    .cfg_req_addr      (cfg_req_addr[1]),
    .cfg_req_wdata     (cfg_req_wdata[1]),
    .cfg_req_ready     (cfg_req_ready[1]),
    .cfg_rsp_valid     (cfg_rsp_valid[1]),
    .cfg_rsp_data      (cfg_rsp_data[1]),
    .phase_start       (phase_start[1]),
    .phase_kind        (phase_kind[1]),
    .phase_busy        (phase_busy[1]),
    .phase_done        (phase_done[1]),
    .flip_valid        (flip_valid[1]),
    .flip_data         (flip_data[1]),
    .flip_ready        (flip_ready[1]),
    .dfi_address       (ch1_dfi_address),
    .dfi_bank          (ch1_dfi_bank),
    .dfi_cs_n          (ch1_dfi_cs_n),
    .dfi_ras_n         (ch1_dfi_ras_n),
    .dfi_cas_n         (ch1_dfi_cas_n),
    .dfi_we_n          (ch1_dfi_we_n),
    .dfi_cke           (ch1_dfi_cke),
    .dfi_odt           (ch1_dfi_odt),
    .dfi_reset_n       (ch1_dfi_reset_n),
    .dfi_wrdata_en     (ch1_dfi_wrdata_en),
    .dfi_wrdata        (ch1_dfi_wrdata),
    .dfi_wrdata_mask   (ch1_dfi_wrdata_mask),
    .dfi_rddata_en     (ch1_dfi_rddata_en),
    .dfi_init_start    (ch1_dfi_init_start),
    .dfi_rddata        (ch1_dfi_rddata),
    .dfi_rddata_valid  (ch1_dfi_rddata_valid),
    .dfi_init_complete (ch1_dfi_init_complete)
  );

  rhe_channel u_channel2 (
    .dfi_clk           (dfi_clock),
    .rst_n             (dfi_reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[18:14]),
    .scan_out          (scan_out[18:14]),
    .cfg_req_valid     (cfg_req_valid[2]),
    .cfg_req_write     (cfg_req_write[2]),
    .cfg_req_addr      (cfg_req_addr[2]),
    .cfg_req_wdata     (cfg_req_wdata[2]),
    .cfg_req_ready     (cfg_req_ready[2]),
    .cfg_rsp_valid     (cfg_rsp_valid[2]),
    .cfg_rsp_data      (cfg_rsp_data[2]),
    .phase_start       (phase_start[2]),
    .phase_kind        (phase_kind[2]),
    .phase_busy        (phase_busy[2]),
    .phase_done        (phase_done[2]),
    .flip_valid        (flip_valid[2]),
    .flip_data         (flip_data[2]),
    .flip_ready        (flip_ready[2]),
    .dfi_address       (ch2_dfi_address),
    .dfi_bank          (ch2_dfi_bank),
    .dfi_cs_n          (ch2_dfi_cs_n),
    .dfi_ras_n         (ch2_dfi_ras_n),
    .dfi_cas_n         (ch2_dfi_cas_n),
    .dfi_we_n          (ch2_dfi_we_n),
    .dfi_cke           (ch2_dfi_cke),
    .dfi_odt           (ch2_dfi_odt),
    .dfi_reset_n       (ch2_dfi_reset_n),
    .dfi_wrdata_en     (ch2_dfi_wrdata_en),
    .dfi_wrdata        (ch2_dfi_wrdata),
    .dfi_wrdata_mask   (ch2_dfi_wrdata_mask),
    .dfi_rddata_en     (ch2_dfi_rddata_en),
    .dfi_init_start    (ch2_dfi_init_start),
    .dfi_rddata        (ch2_dfi_rddata),
    .dfi_rddata_valid  (ch2_dfi_rddata_valid),
    .dfi_init_complete (ch2_dfi_init_complete)
  );

  rhe_channel u_channel3 (
    .dfi_clk           (dfi_clock),
    .rst_n             (dfi_reset_n),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[23:19]),
    .scan_out          (scan_out[23:19]),
    .cfg_req_valid     (cfg_req_valid[3]),
    .cfg_req_write     (cfg_req_write[3]),
    .cfg_req_addr      (cfg_req_addr[3]),
    .cfg_req_wdata     (cfg_req_wdata[3]),
    .cfg_req_ready     (cfg_req_ready[3]),
    .cfg_rsp_valid     (cfg_rsp_valid[3]),
    .cfg_rsp_data      (cfg_rsp_data[3]),
    .phase_start       (phase_start[3]),
    .phase_kind        (phase_kind[3]),
    .phase_busy        (phase_busy[3]),
    .phase_done        (phase_done[3]),
    .flip_valid        (flip_valid[3]),
    .flip_data         (flip_data[3]),
    .flip_ready        (flip_ready[3]),
    .dfi_address       (ch3_dfi_address),
    .dfi_bank          (ch3_dfi_bank),
    .dfi_cs_n          (ch3_dfi_cs_n),
    .dfi_ras_n         (ch3_dfi_ras_n),
    .dfi_cas_n         (ch3_dfi_cas_n),
    .dfi_we_n          (ch3_dfi_we_n),
    .dfi_cke           (ch3_dfi_cke),
    .dfi_odt           (ch3_dfi_odt),
    .dfi_reset_n       (ch3_dfi_reset_n),
    .dfi_wrdata_en     (ch3_dfi_wrdata_en),
    .dfi_wrdata        (ch3_dfi_wrdata),
    .dfi_wrdata_mask   (ch3_dfi_wrdata_mask),
    .dfi_rddata_en     (ch3_dfi_rddata_en),
    .dfi_init_start    (ch3_dfi_init_start),
    .dfi_rddata        (ch3_dfi_rddata),
    .dfi_rddata_valid  (ch3_dfi_rddata_valid),
    .dfi_init_complete (ch3_dfi_init_complete)
  );

endmodule
