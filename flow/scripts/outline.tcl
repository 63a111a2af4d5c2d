set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist that placement starts from
# The scan swap follows the floorplan, so each flop is counted at the size of its scan twin.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$master eq "NULL"} {
      error "outline: no SDFHx${drive}_ASAP7_75t_${flavour} in the libraries"
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core size
# The height is rounded to a whole number of steps that are multiples of both the row height and the M4 pitch,
# so that the macro row can sit on the row grid with every macro pin on an M4 track.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set row_height [$site getHeight]
set site_width [$site getWidth]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set step $row_height
while {$step % $m4_pitch != 0} {
  incr step $row_height
}
set utilization 0.54
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {round(sqrt($core_area / 2.0) * $dbu / $step) * $step}]
set width [expr {2 * $height}]
if {$width % $site_width != 0} {
  error "core width $width is not a multiple of the site width $site_width"
}

# die outline
# The side margins are twice the top and bottom ones, so that the die keeps the 2:1 shape of the core.
set margin_x [expr {2 * $step}]
set margin_y $step
set ::env(CORE_AREA) [list [expr {double($margin_x) / $dbu}] [expr {double($margin_y) / $dbu}] \
  [expr {double($margin_x + $width) / $dbu}] [expr {double($margin_y + $height) / $dbu}]]
set ::env(DIE_AREA) [list 0 0 [expr {double(2 * $margin_x + $width) / $dbu}] [expr {double(2 * $margin_y + $height) / $dbu}]]

puts [format "outline: cells with scan %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
  $cell_area $macro_area [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] \
  [expr {100.0 * ($cell_area + $macro_area) * $dbu * $dbu / (double($width) * $height)}]]
