set failures 0

proc judge {label value passed} {
  puts [format "%-4s %-44s %s" [expr {$passed ? "ok" : "FAIL"}] $label $value]
  if {!$passed} {
    incr ::failures
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}

proc pin_side {orientation} {
  return [expr {$orientation in {R0 MX} ? "west" : "east"}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc check {} {
  global env
  foreach name {FLOORPLAN_DB PLACED_DB FLOW_VARS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
      error "$name is not set or not readable"
    }
  }
  source $::env(FLOW_VARS)
  read_db $::env(PLACED_DB)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set row_site [[lindex [$block getRows] 0] getSite]
  set site_width [$row_site getWidth]
  set row_height [$row_site getHeight]
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]

  # outline
  set core_width [expr {[$core xMax] - [$core xMin]}]
  set core_height [expr {[$core yMax] - [$core yMin]}]
  set aspect [expr {double($core_width) / $core_height}]
  judge "core aspect (width / height)" [format "%.3f (%s x %s um)" $aspect [um $core_width] [um $core_height]] \
    [expr {abs($aspect - 2.0) <= 0.01}]
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  judge "die aspect (width / height)" [format %.3f $die_aspect] [expr {abs($die_aspect - 2.0) <= 0.02}]

  # macros
  set macros {}
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
      set macro_area [expr {$macro_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
  }
  judge "macro count" [llength $macros] [expr {[llength $macros] == 10}]

  # starting utilization, on the database that placement starts from
  set floorplan_db [odb::dbDatabase_create]
  if {[odb::read_db $floorplan_db $::env(FLOORPLAN_DB)] eq "NULL"} {
    error "cannot read $::env(FLOORPLAN_DB)"
  }
  set cell_area 0.0
  foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / (double($core_width) * $core_height)}]
  judge "starting utilization" [format "%.2f %% (cells %.0f um2, macros %.0f um2)" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]] [expr {abs($utilization - 54.0) <= 1.0}]

  set placed_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  puts [format "     %-44s %.2f %%" "placed utilization" \
    [expr {100.0 * ($placed_area + $macro_area) / (double($core_width) * $core_height)}]]

  # macro grid and orientation
  set m4 [$tech findLayer M4]
  set tracks [$block findTrackGrid $m4]
  lassign [$tracks getGridPatternY 0] track_origin track_count track_step
  foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orientation [$inst getOrient]
    judge "$name orientation" $orientation [expr {$orientation in {R0 MY MX R180}}]
    judge "$name fixed" [$inst getPlacementStatus] [$inst isFixed]
    set on_sites [expr {([$box xMin] - [$core xMin]) % $site_width == 0 && ([$box yMin] - [$core yMin]) % $row_height == 0}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    judge "$name on sites and grid" "[um [$box xMin]] [um [$box yMin]]" [expr {$on_sites && $on_grid}]
    set off_track 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
      if {($center - $track_origin) % $track_step != 0} {
        incr off_track
      }
    }
    judge "$name pins off the M4 tracks" $off_track [expr {$off_track == 0}]
  }

  # north row
  set row_bottom [$core yMax]
  set row_top [$core yMin]
  foreach inst $macros {
    set row_bottom [expr {min($row_bottom, [[$inst getBBox] yMin])}]
    set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
  }
  judge "macro row height" "[um [expr {$row_top - $row_bottom}]] um" [expr {$row_top - $row_bottom <= 85 * $dbu}]
  judge "macro row gap to north core edge" "[um [expr {[$core yMax] - $row_top}]] um" \
    [expr {$row_top <= [$core yMax] && [$core yMax] - $row_top < 2 * $dbu}]

  set line_banks {}
  set distance_banks {}
  foreach inst $macros {
    if {![regexp {^(.*)[./]u_(even|odd)[./]u_macro$} [$inst getName] -> parent bank]} {
      error "unexpected macro [$inst getName]"
    }
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
      dict set line_banks $parent $bank $inst
    } else {
      dict set distance_banks $bank $inst
    }
  }
  set frames [lsort -dictionary [dict keys $line_banks]]
  set frames [concat [lsearch -all -inline $frames *ref*] [lsearch -all -inline -not $frames *ref*]]
  judge "line buffers, reference first" $frames [expr {[llength $frames] == 4 && [string match *ref* [lindex $frames 0]]}]
  judge "distance buffer banks" [dict keys $distance_banks] [expr {[dict size $distance_banks] == 2}]
  set previous_end [$core xMin]
  set previous_unit "west core edge"
  foreach unit $frames {
    set even [[dict get $line_banks $unit even] getBBox]
    set odd [[dict get $line_banks $unit odd] getBBox]
    set even_side [pin_side [[dict get $line_banks $unit even] getOrient]]
    set odd_side [pin_side [[dict get $line_banks $unit odd] getOrient]]
    judge "$unit banks face each other" "even pins $even_side, odd pins $odd_side" \
      [expr {$even_side eq "east" && $odd_side eq "west" && [$even xMax] < [$odd xMin]}]
    set channel [expr {[$odd xMin] - [$even xMax]}]
    judge "$unit pin channel" "[um $channel] um" [expr {$channel >= 12 * $dbu && $channel <= 16 * $dbu}]
    judge "$unit east of $previous_unit" "[um [$even xMin]] um" [expr {[$even xMin] >= $previous_end}]
    if {$unit ne [lindex $frames 0]} {
      set covered 0
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= $previous_end && [$area xMax] >= [$even xMin]
            && [$area yMin] <= [$even yMin] && [$area yMax] >= [$even yMax]} {
          set covered 1
        }
      }
      judge "blockage west of $unit" "[um [expr {[$even xMin] - $previous_end}]] um gap" $covered
    }
    set previous_end [$odd xMax]
    set previous_unit $unit
  }
  set upper [[dict get $distance_banks even] getBBox]
  set lower [[dict get $distance_banks odd] getBBox]
  set sides "[pin_side [[dict get $distance_banks even] getOrient]] [pin_side [[dict get $distance_banks odd] getOrient]]"
  judge "distance buffer faces west" $sides [expr {$sides eq "west west"}]
  judge "distance buffer in one column" "[um [$upper xMin]] [um [$lower xMin]]" \
    [expr {[$upper xMin] == [$lower xMin] && ([$upper yMin] >= [$lower yMax] || [$lower yMin] >= [$upper yMax])}]
  set channel [expr {[$lower xMin] - $previous_end}]
  judge "distance buffer pin channel" "[um $channel] um" [expr {$channel >= 12 * $dbu && $channel <= 16 * $dbu}]

  # keep-outs
  set halo [expr {2 * $dbu}]
  set keepouts {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  set rows_inside 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    foreach keepout $keepouts {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        incr rows_inside
      }
    }
  }
  judge "rows within 2 um of a macro" $rows_inside [expr {$rows_inside == 0}]
  set cells_inside 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
      if {[overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $keepout]} {
        incr cells_inside
      }
    }
  }
  judge "cells within 2 um of a macro" $cells_inside [expr {$cells_inside == 0}]

  # pins
  set sides {in_* west out_* east s_axi_* south scan_* south clk south aclk south rst_n south aresetn south}
  set counts {}
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [$bterm getSigType]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
      lappend misplaced "$name unplaced"
      continue
    }
    if {$type in {POWER GROUND}} {
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          dict incr counts "supply pin shapes on [[$box getTechLayer] getName]"
        }
      }
      continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box xMin] <= [$die xMin]} {
      set side west
    } elseif {[$box xMax] >= [$die xMax]} {
      set side east
    } elseif {[$box yMin] <= [$die yMin]} {
      set side south
    } elseif {[$box yMax] >= [$die yMax]} {
      set side north
    }
    set expected ""
    foreach {pattern target} $sides {
      if {[string match $pattern $name]} {
        set expected $target
        break
      }
    }
    if {$expected eq ""} {
      lappend misplaced "$name has no side"
    } elseif {$side ne $expected} {
      lappend misplaced "$name on the $side edge"
    } elseif {$side eq "west" && [$box yMax] > $row_bottom} {
      lappend misplaced "$name beside the macro row"
    }
    set level [[$box getTechLayer] getRoutingLevel]
    if {$level < [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
        || $level > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} {
      lappend misplaced "$name on $layer"
    }
    dict incr counts "$side pins"
  }
  foreach key [lsort [dict keys $counts]] {
    puts [format "     %-44s %s" $key [dict get $counts $key]]
  }
  judge "pins off their side or layer" [llength $misplaced] [expr {![llength $misplaced]}]
  foreach line [lrange $misplaced 0 9] {
    puts "       $line"
  }
  set supply_layers [lmap key [dict keys [dict filter $counts key "supply*"]] {lindex $key end}]
  judge "supply pin layers" $supply_layers [expr {$supply_layers eq "M7"}]

  # routing layers
  judge "MIN_ROUTING_LAYER" $::env(MIN_ROUTING_LAYER) [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}]
  judge "MAX_ROUTING_LAYER" $::env(MAX_ROUTING_LAYER) [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}]
}

if {[catch check message]} {
  puts "FAIL check_floorplan: $message"
  exit 1
}
puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
