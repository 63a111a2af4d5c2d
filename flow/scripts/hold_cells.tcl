# Hold repair with the kit's delay cells
# The platform's dont-use list bars every fractional-drive cell (*xp*), and with them the delay cells HB1xp67 to
# HB4xp67. At FF an HB4xp67 gives about 40 ps for the area of a BUFx4, where a BUFx2 gives about 16 ps for
# 71% of that area, so each hold fix needs fewer cells and less area with the delay cells. Hold repair runs with
# the RVT delay cells freed; setup repair and every other step keep them barred.
set ::hold_cells {}
foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R} {
  set cells [get_lib_cells -quiet $name]
  if {![llength $cells]} {
    error "hold_cells: $name is in no library read"
  }
  lappend ::hold_cells {*}$cells
}

# setup repair, then hold repair with the delay cells (arguments are repair_timing's)
proc ::repair_setup_then_hold {repair args} {
  $repair -setup {*}$args
  unset_dont_use $::hold_cells
  $repair -hold {*}$args
  set_dont_use $::hold_cells
}
