if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "vt_mix: FAIL no readable database in DATABASE"
  exit 1
}

# liberty for leakage
# LEAKAGE_CORNERS names the corners (SS TT), and LEAKAGE_LIBS_<corner> their cell and macro Liberty.
set leakage_corners [expr {[info exists ::env(LEAKAGE_CORNERS)] ? $::env(LEAKAGE_CORNERS) : {}}]
if {[llength $leakage_corners]} {
  define_corners {*}$leakage_corners
  foreach corner $leakage_corners {
    if {![info exists ::env(LEAKAGE_LIBS_$corner)] || [llength $::env(LEAKAGE_LIBS_$corner)] == 0} {
      puts "vt_mix: FAIL no Liberty for corner $corner in LEAKAGE_LIBS_$corner"
      exit 1
    }
    foreach library $::env(LEAKAGE_LIBS_$corner) {
      if {![file readable $library]} {
        puts "vt_mix: FAIL Liberty $library is not readable"
        exit 1
      }
      read_liberty -corner $corner $library
    }
  }
}

read_db $::env(DATABASE)
set block [ord::get_db_block]

# The unit is the first level of the hierarchy. The alternates' units share one row, and cells that the flow
# added at the top (buffers, clock tree, hold repair) and the top-level glue count as other.
proc unit_of {name} {
  set parts [split [string map {"\\" ""} $name] "./"]
  set first [lindex $parts 0]
  if {[regexp {^g_alt\[\d+\]$} $first] && [llength $parts] > 1} {
    return "g_alt.[lindex $parts 1]"
  }
  if {[string match u_* $first] && [llength $parts] > 1} {
    return $first
  }
  return other
}

# cells by flavour
set counts [dict create RVT 0 LVT 0 SLVT 0 tap 0 fill 0 decap 0 macro 0]
set unit_counts [dict create]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set group macro
  } elseif {[regexp {^TAPCELL} $name] || [$master getType] eq "CORE_WELLTAP"} {
    set group tap
  } elseif {[regexp {^FILLER} $name] || [$master getType] eq "CORE_SPACER"} {
    set group fill
  } elseif {[regexp {^DECAP} $name]} {
    set group decap
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> suffix]} {
    set group [dict get {R RVT L LVT SL SLVT} $suffix]
    dict incr unit_counts [list [unit_of [$inst getName]] $group]
  } else {
    lappend unknown "[$inst getName] ($name)"
    continue
  }
  dict incr counts $group
}

if {[llength $unknown]} {
  puts "vt_mix: FAIL the flavour of [llength $unknown] cells can't be told, first [lindex $unknown 0]"
  exit 1
}

set logic [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
if {$logic == 0} {
  puts "vt_mix: FAIL no logic cells in $::env(DATABASE)"
  exit 1
}

puts "vt_mix: $::env(DATABASE)"
foreach group {RVT LVT SLVT} {
  puts [format "  %-6s %7d  %5.1f%%" $group [dict get $counts $group] [expr {100.0 * [dict get $counts $group] / $logic}]]
}
puts [format "  %-6s %7d" logic $logic]
foreach group {tap fill decap macro} {
  puts [format "  %-6s %7d  (not counted)" $group [dict get $counts $group]]
}

# cells by unit
set units [lsort -unique [lmap key [dict keys $unit_counts] {lindex $key 0}]]
set units [concat [lsearch -all -inline -not $units other] other]
puts [format "  %-22s %7s %7s %6s %7s %6s %7s %6s" unit cells SLVT % LVT % RVT %]
foreach unit $units {
  set total 0
  foreach group {SLVT LVT RVT} {
    set count($group) [expr {[dict exists $unit_counts [list $unit $group]] ? [dict get $unit_counts [list $unit $group]] : 0}]
    incr total $count($group)
  }
  if {$total == 0} {
    continue
  }
  puts [format "  %-22s %7d %7d %5.1f%% %7d %5.1f%% %7d %5.1f%%" $unit $total \
    $count(SLVT) [expr {100.0 * $count(SLVT) / $total}] $count(LVT) [expr {100.0 * $count(LVT) / $total}] \
    $count(RVT) [expr {100.0 * $count(RVT) / $total}]]
}

# leakage by flavour
proc sum_of {sums corner group} {
  return [expr {[dict exists $sums $corner $group] ? [dict get $sums $corner $group] : 0.0}]
}

if {[llength $leakage_corners]} {
  set logic_cells {}
  foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $master] && [regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
      lappend logic_cells $inst [dict get {R RVT L LVT SL SLVT} $suffix]
    }
  }

  # The timer prepares a corner's power on its first query, so the corners are taken one after the other.
  set leakage [dict create]
  foreach corner $leakage_corners {
    set scene [sta::find_scene $corner]
    foreach {inst group} $logic_cells {
      set power [lindex [sta::instance_power $inst $scene] 2]
      dict set leakage $corner $group [expr {[sum_of $leakage $corner $group] + $power}]
    }
  }
  set header [format "  %-6s" flavour]
  foreach corner $leakage_corners {
    append header [format " %12s %6s" "$corner uW" %]
  }
  puts $header
  foreach group {SLVT LVT RVT} {
    set line [format "  %-6s" $group]
    foreach corner $leakage_corners {
      set total [tcl::mathop::+ {*}[dict values [dict get $leakage $corner]]]
      if {$total <= 0.0} {
        puts "vt_mix: FAIL no leakage at corner $corner"
        exit 1
      }
      set value [sum_of $leakage $corner $group]
      append line [format " %12.2f %5.1f%%" [expr {$value * 1e6}] [expr {100.0 * $value / $total}]]
    }
    puts $line
  }
  set line [format "  %-6s" logic]
  foreach corner $leakage_corners {
    append line [format " %12.2f" [expr {[tcl::mathop::+ {*}[dict values [dict get $leakage $corner]]] * 1e6}]]
  }
  puts $line
}

# the specification's limits
set slvt_share [expr {100.0 * [dict get $counts SLVT] / $logic}]
set rvt_share [expr {100.0 * [dict get $counts RVT] / $logic}]
set failed 0
if {$slvt_share > 35.0} {
  puts [format "vt_mix: FAIL SLVT share %.1f%% is above 35%%" $slvt_share]
  set failed 1
}
if {$rvt_share < 30.0} {
  puts [format "vt_mix: FAIL RVT share %.1f%% is below 30%%" $rvt_share]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "vt_mix: PASS SLVT %.1f%% (at most 35%%), RVT %.1f%% (at least 30%%)" $slvt_share $rvt_share]
