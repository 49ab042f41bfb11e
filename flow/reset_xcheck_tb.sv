// Four-state check that no control output is unknown once the resets have been applied and released,
// and on the top netlist that each reset reaches every register it should
`timescale 1ns/1ps

module reset_xcheck_tb;

  logic dfi_clk = 1'b0;
  logic host_clk = 1'b0;
  logic trace_clk = 1'b0;
  logic scan_clk = 1'b0;

  always #3.636 dfi_clk = ~dfi_clk;
  always #5.0 host_clk = ~host_clk;
  always #4.0 trace_clk = ~trace_clk;
  always #20.0 scan_clk = ~scan_clk;

  // Each reset is held for 12 cycles of the slowest functional clock, over the four that the
  // interface asks of every clock.
  localparam real RESET_NS = 120.0;
  localparam real SETTLE_NS = 400.0;
  localparam real WINDOW_NS = 2000.0;

  int x_samples [string];
  int reset_faults [string];
  int samples = 0;
  bit checking = 1'b0;

  initial $timeformat(-9, 0, " ns", 0);

  always #1 begin
    if (checking) begin
      samples++;
    end
  end

  function automatic void note(string name, bit unknown);
    if (unknown) begin
      if (!x_samples.exists(name)) begin
        $display("reset xcheck: at %0t %s is unknown", $time, name);
        x_samples[name] = 0;
      end
      x_samples[name]++;
    end
  endfunction

`ifdef RESET_XCHECK_PARTITION

  // Partition netlist: one reset on its only clock
  logic         rst_n = 1'b0;
  logic [4:0]   scan_out;
  logic         cfg_req_ready;
  logic         cfg_rsp_valid;
  logic [31:0]  cfg_rsp_data;
  logic         phase_busy;
  logic         phase_done;
  logic         flip_valid;
  logic [63:0]  flip_data;
  logic [63:0]  dfi_address;
  logic [11:0]  dfi_bank;
  logic [3:0]   dfi_cs_n;
  logic [3:0]   dfi_ras_n;
  logic [3:0]   dfi_cas_n;
  logic [3:0]   dfi_we_n;
  logic [3:0]   dfi_cke;
  logic [3:0]   dfi_odt;
  logic [3:0]   dfi_reset_n;
  logic [3:0]   dfi_wrdata_en;
  logic [127:0] dfi_wrdata;
  logic [15:0]  dfi_wrdata_mask;
  logic [3:0]   dfi_rddata_en;
  logic         dfi_init_start;

  rhe_channel u_dut (
    .dfi_clk           (dfi_clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (5'd0),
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
    .flip_ready        (1'b1),
    .dfi_address       (dfi_address),
    .dfi_bank          (dfi_bank),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_ras_n         (dfi_ras_n),
    .dfi_cas_n         (dfi_cas_n),
    .dfi_we_n          (dfi_we_n),
    .dfi_cke           (dfi_cke),
    .dfi_odt           (dfi_odt),
    .dfi_reset_n       (dfi_reset_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_init_start    (dfi_init_start),
    .dfi_rddata        (128'd0),
    .dfi_rddata_valid  (4'd0),
    .dfi_init_complete (1'b0)
  );

  always #1 begin
    if (checking) begin
      note("cfg_req_ready", $isunknown(cfg_req_ready));
      note("cfg_rsp_valid", $isunknown(cfg_rsp_valid));
      note("phase_busy", $isunknown(phase_busy));
      note("phase_done", $isunknown(phase_done));
      note("flip_valid", $isunknown(flip_valid));
      note("dfi_cs_n", $isunknown(dfi_cs_n));
      note("dfi_ras_n", $isunknown(dfi_ras_n));
      note("dfi_cas_n", $isunknown(dfi_cas_n));
      note("dfi_we_n", $isunknown(dfi_we_n));
      note("dfi_cke", $isunknown(dfi_cke));
      note("dfi_odt", $isunknown(dfi_odt));
      note("dfi_reset_n", $isunknown(dfi_reset_n));
      note("dfi_wrdata_en", $isunknown(dfi_wrdata_en));
      note("dfi_rddata_en", $isunknown(dfi_rddata_en));
      note("dfi_init_start", $isunknown(dfi_init_start));
      note("dfi_wrdata_mask", $isunknown(dfi_wrdata_mask));
      // Data is read only under its strobe, so it may be unknown while the strobe is off.
      note("cfg_rsp_data (valid)", cfg_rsp_valid === 1'b1 && $isunknown(cfg_rsp_data));
      note("flip_data (valid)", flip_valid === 1'b1 && $isunknown(flip_data));
      note("dfi_wrdata (wrdata_en)", dfi_wrdata_en !== 4'h0 && $isunknown(dfi_wrdata));
      for (int phase = 0; phase < 4; phase++) begin
        note("dfi_address, dfi_bank (cs_n low)", dfi_cs_n[phase] === 1'b0
             && $isunknown({dfi_address[16*phase +: 16], dfi_bank[3*phase +: 3]}));
      end
    end
  end

  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    #(WINDOW_NS);

    // reset alone in mid-run, then a second window
    rst_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    #(WINDOW_NS);
    finish_check();
  end

`else

  // Top RTL or top netlist: three resets, each applied and released on its own
`ifdef RESET_XCHECK_TOP_NETLIST
  // The netlist's resets start unknown and fall at 1 ns, so that their first assertion is an event
  // that every register sees, however the simulator orders time 0.
  logic dfi_rst_n = 1'bx;
  logic host_rst_n = 1'bx;
  logic trace_rst_n = 1'bx;
`else
  logic dfi_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic trace_rst_n = 1'b0;
`endif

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
  logic [23:0]       scan_out;

`define RESET_XCHECK_CHANNEL(n) \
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
    .dfi_rst_n       (dfi_rst_n),
    .host_rst_n      (host_rst_n),
    .trace_rst_n     (trace_rst_n),
    .host_in_valid   (1'b0),
    .host_in_ready   (host_in_ready),
    .host_in_data    (32'd0),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (1'b1),
    .host_out_data   (host_out_data),
    .trace_in_valid  (1'b0),
    .trace_in_data   (96'd0),
    .trace_out_valid (trace_out_valid),
    .trace_out_data  (trace_out_data),
    `RESET_XCHECK_CHANNEL(0),
    `RESET_XCHECK_CHANNEL(1),
    `RESET_XCHECK_CHANNEL(2),
    `RESET_XCHECK_CHANNEL(3),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (24'd0),
    .scan_out        (scan_out)
  );

  always #1 begin
    if (checking) begin
      note("host_in_ready", $isunknown(host_in_ready));
      note("host_out_valid", $isunknown(host_out_valid));
      note("trace_out_valid", $isunknown(trace_out_valid));
      // A trace reset clears the pass-through data too.
      note("trace_out_data", $isunknown(trace_out_data));
      note("host_out_data (valid)", host_out_valid === 1'b1 && $isunknown(host_out_data));
      for (int channel = 0; channel < 4; channel++) begin
        note($sformatf("ch%0d_dfi_cs_n", channel), $isunknown(dfi_cs_n[channel]));
        note($sformatf("ch%0d_dfi_ras_n", channel), $isunknown(dfi_ras_n[channel]));
        note($sformatf("ch%0d_dfi_cas_n", channel), $isunknown(dfi_cas_n[channel]));
        note($sformatf("ch%0d_dfi_we_n", channel), $isunknown(dfi_we_n[channel]));
        note($sformatf("ch%0d_dfi_cke", channel), $isunknown(dfi_cke[channel]));
        note($sformatf("ch%0d_dfi_odt", channel), $isunknown(dfi_odt[channel]));
        note($sformatf("ch%0d_dfi_reset_n", channel), $isunknown(dfi_reset_n[channel]));
        note($sformatf("ch%0d_dfi_wrdata_en", channel), $isunknown(dfi_wrdata_en[channel]));
        note($sformatf("ch%0d_dfi_rddata_en", channel), $isunknown(dfi_rddata_en[channel]));
        note($sformatf("ch%0d_dfi_init_start", channel), $isunknown(dfi_init_start[channel]));
        note($sformatf("ch%0d_dfi_wrdata_mask", channel), $isunknown(dfi_wrdata_mask[channel]));
        note($sformatf("ch%0d_dfi_wrdata (wrdata_en)", channel),
             dfi_wrdata_en[channel] !== 4'h0 && $isunknown(dfi_wrdata[channel]));
        for (int phase = 0; phase < 4; phase++) begin
          note($sformatf("ch%0d_dfi_address, dfi_bank (cs_n low)", channel), dfi_cs_n[channel][phase] === 1'b0
               && $isunknown({dfi_address[channel][16*phase +: 16], dfi_bank[channel][3*phase +: 3]}));
        end
      end
    end
  end

  // Data outputs that the interface leaves open while their strobe is off, counted for the log only
  int open_samples [string];

  always #1 begin
    if (checking) begin
      if ($isunknown(host_out_data)) open_samples["host_out_data"]++;
      for (int channel = 0; channel < 4; channel++) begin
        if ($isunknown(dfi_address[channel])) open_samples[$sformatf("ch%0d_dfi_address", channel)]++;
        if ($isunknown(dfi_bank[channel])) open_samples[$sformatf("ch%0d_dfi_bank", channel)]++;
        if ($isunknown(dfi_wrdata[channel])) open_samples[$sformatf("ch%0d_dfi_wrdata", channel)]++;
      end
    end
  end

`ifdef RESET_XCHECK_TOP_NETLIST

  // Registers of the top and of the four partitions, with their reset ports
  `include "reset_flops.svh"

  int register_checks = 0;

  function automatic void fault(string what);
    $display("reset xcheck: at %0t %s", $time, what);
    reset_faults[what] = 1;
  endfunction

  // Every register of the mask holds its reset value of 0 with its reset pin low. The layout has
  // only flops that reset to 0, so a register that resets to 1 is kept inverted and is checked the same way.
  task automatic check_registers(string when, bit [RESET_FLOPS-1:0] mask);
    int wrong = 0;
    int checked = 0;
    for (int index = 0; index < RESET_FLOPS; index++) begin
      if (mask[index]) begin
        checked++;
        if (reset_flop_q[index] !== 1'b0 || reset_flop_pin[index] !== 1'b0) begin
          wrong++;
          if (wrong <= 10) begin
            $display("reset xcheck: %s, %s holds %b with its reset pin at %b", when,
                     reset_flop_name[index], reset_flop_q[index], reset_flop_pin[index]);
          end
        end
      end
    end
    $display("reset xcheck: %s, %0d of %0d registers not reset", when, wrong, checked);
    if (checked == 0) fault({when, ", no register to check"});
    if (wrong != 0) fault($sformatf("%s, %0d registers not reset", when, wrong));
    register_checks++;
  endtask

  // Port values that the interface gives while a reset is held
  task automatic check_reset_ports(string when, bit dfi, bit host, bit trace);
    if (dfi || host) begin
      if (host_in_ready !== 1'b0) fault($sformatf("%s, host_in_ready is %b", when, host_in_ready));
      if (host_out_valid !== 1'b0) fault($sformatf("%s, host_out_valid is %b", when, host_out_valid));
    end
    if (dfi) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (dfi_cs_n[channel] !== 4'hF) begin
          fault($sformatf("%s, ch%0d_dfi_cs_n is %b", when, channel, dfi_cs_n[channel]));
        end
      end
    end
    if (trace) begin
      if (trace_out_valid !== 1'b0) fault($sformatf("%s, trace_out_valid is %b", when, trace_out_valid));
      if (trace_out_data !== '0) fault($sformatf("%s, trace_out_data is %h", when, trace_out_data));
    end
  endtask

  // Asserted before the first clock edge, every register is reset by the reset alone.
  initial begin
    #(1.0);
    {dfi_rst_n, host_rst_n, trace_rst_n} = 3'b000;
    #(1.0);
    check_registers("all resets asserted, no clock edge yet", '1);
  end

`endif

  initial begin
    // all three released apart, with every clock running
    #(RESET_NS);
`ifdef RESET_XCHECK_TOP_NETLIST
    check_registers("end of all resets", '1);
    check_reset_ports("end of all resets", 1'b1, 1'b1, 1'b1);
`endif
    dfi_rst_n = 1'b1;
    #(37.0);
    host_rst_n = 1'b1;
    #(23.0);
    trace_rst_n = 1'b1;
    #(SETTLE_NS);
    checking = 1'b1;
    #(WINDOW_NS);

    // each reset alone in mid-run; the outputs stay under check throughout
    dfi_rst_n = 1'b0;
    #(RESET_NS);
`ifdef RESET_XCHECK_TOP_NETLIST
    check_registers("end of dfi_rst_n alone", RESET_MASK_DFI_RST_N);
    check_reset_ports("end of dfi_rst_n alone", 1'b1, 1'b0, 1'b0);
`endif
    dfi_rst_n = 1'b1;
    #(WINDOW_NS);
    host_rst_n = 1'b0;
    #(RESET_NS);
`ifdef RESET_XCHECK_TOP_NETLIST
    check_registers("end of host_rst_n alone", RESET_MASK_HOST_RST_N);
    check_reset_ports("end of host_rst_n alone", 1'b0, 1'b1, 1'b0);
`endif
    host_rst_n = 1'b1;
    #(WINDOW_NS);
    trace_rst_n = 1'b0;
    #(RESET_NS);
`ifdef RESET_XCHECK_TOP_NETLIST
    check_registers("end of trace_rst_n alone", RESET_MASK_TRACE_RST_N);
    check_reset_ports("end of trace_rst_n alone", 1'b0, 1'b0, 1'b1);
`endif
    trace_rst_n = 1'b1;
    #(WINDOW_NS);

    foreach (open_samples[name]) begin
      $display("reset xcheck: %s unknown in %0d samples, allowed with its strobe off", name, open_samples[name]);
    end
`ifdef RESET_XCHECK_TOP_NETLIST
    if (register_checks != 5) fault($sformatf("%0d register checks ran, not 5", register_checks));
`endif
    finish_check();
  end

`endif

  task automatic finish_check();
    foreach (x_samples[name]) begin
      $display("reset xcheck: %s unknown in %0d samples", name, x_samples[name]);
    end
    $display("reset xcheck: %0d samples, one a nanosecond, up to %0t", samples, $time);
    if (samples == 0) begin
      $error("reset xcheck: FAIL, nothing was sampled");
    end else if (x_samples.num() != 0 || reset_faults.num() != 0) begin
      $error("reset xcheck: FAIL, %0d outputs unknown after reset%s", x_samples.num(),
             reset_faults.num() == 0 ? "" : $sformatf(", %0d reset checks failed", reset_faults.num()));
    end else begin
      $display("reset xcheck: PASS, no control output unknown after reset");
    end
    $finish;
  endtask

endmodule
