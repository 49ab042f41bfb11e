# Final netlist of one level with its supply pins

source $env(HANDOFF_SETTINGS)

read_kit slow
read_db $build_dir/final.odb
write_verilog -include_pwr_gnd $env(HANDOFF_NETLIST)
