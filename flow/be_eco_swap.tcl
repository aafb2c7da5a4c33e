# Vt swaps of a timing-ECO round on its written database
# flow/be_eco_route.tcl chooses the swaps on the extracted wires and runs
# this script, which applies them to the routed database and writes it again.
# A swap keeps the footprint, pins and metal, so no wire changes.
source [file dirname [info script]]/be_setup.tcl

set output $::env(BE_ECO_OUTPUT)
source $::env(BE_ECO_SWAPS)
read_db $output
set block [ord::get_db_block]
dict for {name master} $swaps {
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "Vt swap: no cell $name or master $master"
  }
  $inst swapMaster $cell
}
write_db $output
puts "Vt swap: [dict size $swaps] cells swapped in $output"
