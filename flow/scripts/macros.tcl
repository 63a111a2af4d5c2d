set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# banks by frame
# Each line buffer holds an even and an odd bank. The reference frame goes first, then the alternates in order.
set line_banks {}
set distance_banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)[./]u_(even|odd)[./]u_macro$} [$inst getName] -> parent bank]} continue
  if {$master eq "fakeram_256x128"} {
    dict set line_banks $parent $bank $inst
  } elseif {$master eq "fakeram_256x64"} {
    dict set distance_banks $bank $inst
  }
}
set frames [lsort -dictionary [dict keys $line_banks]]
set reference [lsearch -all -inline $frames *ref*]
set frames [concat $reference [lsearch -all -inline -not $frames *ref*]]
if {[llength $frames] != 4 || [llength $reference] != 1 || [dict size $distance_banks] != 2} {
  error "macros: expected four line buffers and one distance buffer, found $frames and [dict keys $distance_banks]"
}

proc snap_up {value grid origin} {
  return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}

# The macro pins lie on a 48 nm pitch like the M4 tracks. A macro is moved along the row grid, by step, until its
# pins fall on the tracks.
proc place_bank {inst x y orientation step} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set tracks [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} break
  }
  for {set tries 0} {$tries < 16} {incr tries} {
    place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -orientation $orientation -exact
    set pin [$iterm getBBox]
    if {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step == 0} break
    incr y $step
  }
  if {$tries == 16} {
    error "macros: no track-aligned place for [$inst getName]"
  }
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-4s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  return $y
}

# macro row
set line_height [[[dict get $line_banks [lindex $frames 0] even] getMaster] getHeight]
set line_width [[[dict get $line_banks [lindex $frames 0] even] getMaster] getWidth]
set row_y [expr {[$core yMin] + (([$core yMax] - $line_height - [$core yMin]) / $row_height) * $row_height}]

# line buffer pairs
# Each even bank is mirrored so that both banks of a frame face one pin channel. Pairs stand back to back.
set channel [expr {14 * $dbu}]
set gap [expr {round(0.5 * $dbu)}]
set x [$core xMin]
set gaps {}
foreach frame $frames {
  set row_y [place_bank [dict get $line_banks $frame even] $x $row_y MY -$row_height]
  set odd_x [snap_up [expr {$x + $line_width + $channel}] $site_width [$core xMin]]
  place_bank [dict get $line_banks $frame odd] $odd_x $row_y R0 $row_height
  set pair_end [expr {$odd_x + $line_width}]
  set x [snap_up [expr {$pair_end + $gap}] $site_width [$core xMin]]
  lappend gaps [list $pair_end $x]
}

# distance buffer column
# Both banks face west, across a pin channel behind the last line buffer. The upper bank is flipped so that its pins
# meet the tracks within the height of the row.
set distance_x [snap_up [expr {$pair_end + $channel}] $site_width [$core xMin]]
set lower [dict get $distance_banks odd]
set upper [dict get $distance_banks even]
place_bank $lower $distance_x $row_y R0 $row_height
set upper_y [snap_up [expr {$row_y + [[$lower getMaster] getHeight]}] $row_height [$core yMin]]
place_bank $upper $distance_x $upper_y MX $row_height

# blockages between pairs
foreach span [lrange $gaps 0 end-1] {
  lassign $span left right
  odb::dbBlockage_create $block $left $row_y $right [expr {$row_y + $line_height}]
  puts [format "macros: blockage %.3f to %.3f um" [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}
