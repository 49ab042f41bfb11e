{
  "top": "turriff_rhe",
  "files": [
    "rtl/rhe_sram_1p_256x32.sv",
    "rtl/rhe_sram_2p_256x32.sv",
    "rtl/rhe_clock_gate.sv",
    "rtl/rhe_clock_mux.sv",
    "rtl/rhe_sync.sv",
    "rtl/rhe_reset_sync.sv",
    "rtl/rhe_row_remap.sv",
    "rtl/rhe_neighbor.sv",
    "rtl/rhe_pattern_random.sv",
    "rtl/rhe_pattern_gen.sv",
    "rtl/rhe_compare.sv",
    "rtl/rhe_flip_serializer.sv",
    "rtl/rhe_flip_log.sv",
    "rtl/rhe_hammer_list.sv",
    "rtl/rhe_victim_table.sv",
    "rtl/rhe_bank_sched.sv",
    "rtl/rhe_act_arbiter.sv",
    "rtl/rhe_dfi_cmd.sv",
    "rtl/rhe_wr_data.sv",
    "rtl/rhe_rd_tag.sv",
    "rtl/rhe_ch_regs.sv",
    "rtl/rhe_ch_ctrl.sv",
    "rtl/rhe_channel.sv",
    "rtl/rhe_host_rx.sv",
    "rtl/rhe_packet_decoder.sv",
    "rtl/rhe_host_tx.sv",
    "rtl/rhe_cdc_fifo.sv",
    "rtl/rhe_sequencer.sv",
    "rtl/rhe_merge.sv",
    "rtl/rhe_result_buffer.sv",
    "rtl/rhe_trace_pipe.sv",
    "rtl/turriff_rhe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dfi_clk",
      "period_ns": 6.0,
      "target_ns": 6.0
    },
    {
      "port": "host_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "trace_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "dfi_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trace_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "turriff_rhe_tb",
    "files": [
      "tb/rhe_tb_pkg.sv",
      "tb/rhe_tb_clock.sv",
      "tb/rhe_tb_dram.sv",
      "tb/rhe_tb_host.sv",
      "tb/rhe_tb_trace.sv",
      "tb/rhe_tb_scoreboard.sv",
      "tb/turriff_rhe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex",
      "tests/cases/ddr3_1333/*.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=flips",
      "+test=invert",
      "+test=remap",
      "+test=packet",
      "+test=reset_dfi",
      "+test=reset_host",
      "+test=trace",
      "+test=refresh",
      "+test=wrlat",
      "+test=victims",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rhe_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rhe_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/top.mk",
    "sdc": [
      "constraints/dfi_grade_1333.sdc",
      "constraints/turriff_rhe.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_activates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Rowhammer Vulnerability Counter (RVC): A Victim-Centric Paradigm for RowHammer Mitigation"
    ]
  }
}