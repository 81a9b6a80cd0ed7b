read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# Write_verilog drops a port whose net has another name, as the depth_data pad nets have
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getName] ne [$bterm getName] && [$block findNet [$bterm getName]] eq "NULL"} {
    $net rename [$bterm getName]
  }
}

write_verilog $::env(SCAN_NETLIST)
