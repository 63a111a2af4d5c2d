# deliberate test bug: every RVT cell of the routed database is swapped for its SLVT twin, which breaks both
# limits of the Vt mix
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/results/asap7/sucrose_mfnr/scan/6_final.odb"}]
read_db $database
set db [ord::get_db]

set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $name _ASAP7_75t_SL twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && $master ne ""} {
      $inst swapMaster $master
      incr swapped
    }
  }
}
puts "slvt_swap: $swapped cells swapped"
if {!$swapped} {
  error "slvt_swap: no RVT cell has an SLVT twin in the database"
}
write_db $database
