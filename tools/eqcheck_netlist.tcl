# Netlist for the equivalence check

# Drop the scan outputs, because the RTL ties them low and the stitched chains drive them.
read_db $::env(STAGE_INPUT)
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
