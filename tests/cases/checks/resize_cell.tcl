read_db $::env(RESIZE_FROM)
set instance [[ord::get_db_block] findInst $::env(RESIZE_INSTANCE)]
set master [[ord::get_db] findMaster $::env(RESIZE_MASTER)]
if {$instance eq "NULL" || $master eq "NULL"} {
  error "no instance $::env(RESIZE_INSTANCE) or no master $::env(RESIZE_MASTER)"
}
puts "[$instance getName]: [[$instance getMaster] getName] -> [$master getName]"
$instance swapMaster $master
write_db $::env(RESIZE_TO)
