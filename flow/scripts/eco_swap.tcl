# Cell swaps on a routed database

read_db $::env(INPUT)

proc swap {name master} {
  set inst [[ord::get_db_block] findInst $name]
  set twin [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $twin eq "NULL"} {
    error "eco: cannot swap $name to $master"
  }
  $inst swapMaster $twin
  puts "eco: $name swapped to $master"
}

source $::env(SWAPS)
write_db $::env(OUTPUT)
