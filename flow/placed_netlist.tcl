# Netlist and estimated parasitics of a placed or routed DEF, for the checks of flow/checks.mk

set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# Libraries
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram $srams {
  read_lef $sram_dir/lef/$sram.lef
  read_liberty $sram_dir/lib/${sram}_slow_1p08V_125C.lib
}

# The partition's timing view gives its buses, so the netlist connects them as vectors.
if {[info exists env(CHECK_PARTITION_VIEWS)] && $env(CHECK_PARTITION_VIEWS) ne ""} {
  read_lef $env(CHECK_PARTITION_VIEWS)/rhe_channel.lef
  read_liberty $env(CHECK_PARTITION_VIEWS)/rhe_channel_slow.lib
}

read_def $env(CHECK_DEF)

if {[info exists env(CHECK_VERILOG)] && $env(CHECK_VERILOG) ne ""} {
  write_verilog $env(CHECK_VERILOG)
}

# Wire estimate from the placement
if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $env(CHECK_SPEF)
}
