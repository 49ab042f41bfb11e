# Sign-off of the channel partition, the parts that both speed grades share
patience = 2

# One layout serves both grades
[files]
synth = "build/rhe_channel/synth/rhe_channel.v"
def = "build/rhe_channel/final.def"
gds = "build/rhe_channel/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the partition (specification, Sizes and margins): the
# DFI budgets of the requirements, which do not shrink with the period, and
# the scan ports in shift. Each grade's own file adds the catch-all entry,
# which comes after these because included entries are read first.
[[timing.port]]
name = "dfi_rddata*"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dfi_init_complete"
modes = ["func"]
input_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "dfi_*"
modes = ["func"]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[allow]]
what = "constant_output"
names = ["dfi_wrdata_mask"]
reason = "no byte is ever masked: the write mask is zero by specification (interface, DFI ports)"

[[allow]]
what = "unread_input"
names = ["dfi_rddata_valid[1]", "dfi_rddata_valid[2]", "dfi_rddata_valid[3]"]
reason = "the PHY raises all four valid bits together for a whole beat, so the channel reads bit 0 only (interface, DFI ports)"

# Partition bench on the partition's own ports, for what the top's sequencer never asks of a channel
[[extra_bench]]
top = "rhe_channel_tb"
files = [
  "rtl/rhe_sram_1p_256x32.sv",
  "rtl/rhe_sram_2p_256x32.sv",
  "rtl/rhe_clock_gate.sv",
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
  "tb/rhe_channel_tb.sv"
]
plusargs = ["+test=done", "+test=raw"]
