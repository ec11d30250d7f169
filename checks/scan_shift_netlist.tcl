read_db $::env(SCAN_SHIFT_DB)

# An edit script can break the database before the netlist is written.
if {[info exists ::env(SCAN_SHIFT_EDIT)] && $::env(SCAN_SHIFT_EDIT) ne ""} {
  set chain_report $::env(SCAN_SHIFT_CHAINS)
  source $::env(SCAN_SHIFT_EDIT)
}

write_verilog $::env(SCAN_SHIFT_NETLIST)
