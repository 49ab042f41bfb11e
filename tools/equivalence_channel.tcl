# laypnr: writes the stitched netlist for the equivalence check, without the scan outputs,
# which the reference leaves out as well

read_db $env(CHANNEL_BUILD)/scan_stitch.odb
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $env(EQCHECK_NETLIST)
