if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  puts "vt_mix: FAIL no readable database in DATABASE"
  exit 1
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

# cells by flavour
set counts [dict create RVT 0 LVT 0 SLVT 0 tap 0 fill 0 decap 0 macro 0]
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
