set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "^${pattern}\$" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc snap_up {value grid origin} {
  return [expr {$origin + (($value - $origin + $grid - 1) / $grid) * $grid}]
}

proc place {inst x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  place_macro -macro_name [$inst getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-40s %-6s at %.3f %.3f" [$inst getName] $orientation \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# macro row height
# The macro pins sit 12 nm above a multiple of the M4 pitch, as the M4 tracks do, so an origin on a multiple
# of the pitch puts every pin on a track.
set line_height [[[find_macro {u_line_ref[./]u_even[./]u_macro}] getMaster] getHeight]
set line_width [[[find_macro {u_line_ref[./]u_even[./]u_macro}] getMaster] getWidth]
set row_y [expr {[$core yMax] - $line_height}]
set row_y [expr {[$core yMin] + (($row_y - [$core yMin]) / $row_height) * $row_height}]
while {$row_y % $m4_pitch != 0} {
  incr row_y -$row_height
}

# line buffer pairs
# Each even bank is mirrored so that both banks of a frame face one pin channel. Pairs stand back to back.
set channel [expr {14 * $dbu}]
set gap [expr {round(0.5 * $dbu)}]
set x [$core xMin]
set gaps {}
foreach frame {ref alt1 alt2 alt3} {
  set even [find_macro "u_line_${frame}\[./\]u_even\[./\]u_macro"]
  set odd [find_macro "u_line_${frame}\[./\]u_odd\[./\]u_macro"]
  place $even $x $row_y MY
  set odd_x [snap_up [expr {$x + $line_width + $channel}] $site_width [$core xMin]]
  place $odd $odd_x $row_y R0
  set pair_end [expr {$odd_x + $line_width}]
  set x [snap_up [expr {$pair_end + $gap}] $site_width [$core xMin]]
  lappend gaps [list $pair_end $x]
}

# distance buffer column
# Both banks face west, across a pin channel behind the last line buffer.
set distance_x [snap_up [expr {$pair_end + $channel}] $site_width [$core xMin]]
set distance_height [[[find_macro {u_distance_buffer[./]u_odd[./]u_macro}] getMaster] getHeight]
place [find_macro {u_distance_buffer[./]u_odd[./]u_macro}] $distance_x $row_y R0
place [find_macro {u_distance_buffer[./]u_even[./]u_macro}] $distance_x [expr {$row_y + $distance_height}] R0

# blockages between pairs
foreach span [lrange $gaps 0 end-1] {
  lassign $span left right
  set blockage [odb::dbBlockage_create $block $left $row_y $right [expr {$row_y + $line_height}]]
  puts [format "macros: blockage %.3f to %.3f um" [expr {double($left) / $dbu}] [expr {double($right) / $dbu}]]
}
