# Clock and setup repair by threshold voltage on the routed database
# After the ECO's route a few setup paths can end under the margin on the extracted wires, since the ECO repaired
# setup on estimates of the nets that it changed (run r23: -5.8 ps at SS on g_alt[0].u_mean/column_sum). A cell of
# the ASAP7 library has the same outline and pins in every threshold voltage, only its implant layers differ, so
# a swap to a faster flavour needs no new wire and keeps the routed database and its SPEF valid. On each path under
# the margin at SS, the logic cell with the longest delay goes from RVT to LVT or from LVT to SLVT, a round at a
# time. Registers, clock gates, clock buffers and hold buffers are left as they are there, and hold is checked at
# both corners after the swaps. Before that, clock buffers above port registers that arrive late go to a faster
# flavour (see "late port registers" below).
proc fail {message} {
  puts "eco_vt: FAIL $message"
  exit 1
}

foreach name {FLOW_VARS NUM_CORES VT_INPUT VT_SPEF VT_OUTPUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
foreach name {VT_INPUT VT_SPEF} {
  if {![file readable $::env($name)]} {
    fail "no readable file $::env($name)"
  }
}
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)
set margin [expr {[info exists ::env(VT_MARGIN)] ? double($::env(VT_MARGIN)) : 5.0}]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VT_INPUT)
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
# once for each corner, since a single read leaves the fast corner with the slow one's wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(VT_SPEF)
}

proc worst {corner side} {
  return [expr {[sta::time_ui_sta [sta::worst_slack -corner $corner -$side]] * 1e12}]
}
proc report {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco_vt: %s, %s worst setup %.1f ps, worst hold %.1f ps" $when $corner [worst $corner max] \
      [worst $corner min]]
  }
}

proc faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      return [string range $master 0 end-[string length $from]]$to
    }
  }
  return ""
}

# Each instance of a dict of name to instance goes one flavour faster; returns {name from to} for each.
proc swap_faster {picked} {
  set swaps {}
  dict for {name inst} $picked {
    set from [[$inst getMaster] getName]
    set to [faster $from]
    set master [[ord::get_db] findMaster $to]
    if {$master eq "NULL"} {
      fail "no master $to for $name"
    }
    $inst swapMaster $master
    lappend swaps [list $name $from $to]
  }
  return $swaps
}

report "before the swaps"
set hold_before [dict create]
foreach corner $::env(CORNERS) {
  dict set hold_before $corner [worst $corner min]
}

proc swappable {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL|ICG|fakeram)} $name]} {
    return 0
  }
  if {[regexp {(^|/)(hold[0-9]+|clkbuf|delaybuf|clock_balance|macro_clock|aclk_delay)} [$inst getName]]} {
    return 0
  }
  return [expr {[faster $name] ne ""}]
}

set block [ord::get_db_block]

# late port registers
# The ECO judges its clock moves on the route stage's extracted wires, in which an edited clock net keeps its old
# wires, so a moved branch can still arrive late. Here, on the extraction of the ECO's own route, a port register
# that arrives more than 35 ps after the mean at some corner gets a faster clock: the lowest tree buffer on its
# clock path that has a faster flavour goes one step, from RVT to LVT or from LVT to SLVT, a round at a time. A
# round that would put a port register more than 35 ps before the mean at some corner (or one already that early
# 1 ps earlier still) is taken back, and the step ends there. The limit is 50 ps; the rest covers the difference
# between this extraction and sign-off's.
source $::env(PROJECT_SCRIPTS)/port_registers.tcl
set registers [port_registers]
set clock_limit 35.0

proc clock_extremes {offsets} {
  set late {}
  set earliest 1e9
  dict for {corner values} $offsets {
    dict for {inst offset} $values {
      if {$offset > $::clock_limit && $inst ni $late} {
        lappend late $inst
      }
      set earliest [expr {min($earliest, $offset)}]
    }
  }
  return [list $late $earliest]
}

# the lowest buffer above a register's clock pin that has a faster flavour; clock gates are passed through
proc faster_clock_buffer {inst} {
  set iterm [$inst findITerm CLK]
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set above [$driver getInst]
    set master [[$above getMaster] getName]
    if {[regexp {^BUF} $master] && [faster $master] ne ""} {
      return $above
    }
    if {![regexp {^(BUF|ICG)} $master]} {
      return NULL
    }
    set iterm [$above findITerm [expr {[regexp {^ICG} $master] ? "CLK" : "A"}]]
  }
}

set clock_swapped {}
lassign [clock_extremes [port_register_offsets $registers]] late earliest_before
for {set round 1} {$round <= 6} {incr round} {
  lassign [clock_extremes [port_register_offsets $registers]] late earliest
  if {![llength $late]} break
  set picked [dict create]
  foreach inst $late {
    set buffer [faster_clock_buffer $inst]
    if {$buffer eq "NULL"} {
      puts "eco_vt: no faster clock buffer above [$inst getName]"
      continue
    }
    dict set picked [$buffer getName] $buffer
  }
  if {![dict size $picked]} break
  set round_swaps [swap_faster $picked]
  lassign [clock_extremes [port_register_offsets $registers]] after earliest
  if {$earliest < -$clock_limit && $earliest < $earliest_before - 1.0} {
    foreach entry $round_swaps {
      lassign $entry name from to
      [$block findInst $name] swapMaster [[ord::get_db] findMaster $from]
    }
    puts [format "eco_vt: clock round %d taken back, a port register would arrive %.1f ps before the mean" \
      $round [expr {-$earliest}]]
    break
  }
  lappend clock_swapped {*}$round_swaps
  puts [format "eco_vt: clock round %d, %d late port registers, %d clock buffers swapped, %d still late" $round \
    [llength $late] [llength $round_swaps] [llength $after]]
}
foreach entry $clock_swapped {
  puts "eco_vt: clock buffer swapped [join $entry { }]"
}
set offsets [port_register_offsets $registers]
foreach corner $::env(CORNERS) {
  set values [dict values [dict get $offsets $corner]]
  puts [format "eco_vt: %s port registers from %+.1f to %+.1f ps of the mean" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set swapped {}
for {set round 1} {$round <= 40} {incr round} {
  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $margin]
  if {![llength $ends]} break
  set picked [dict create]
  foreach path_end $ends {
    set best ""
    set best_delay -1
    set previous ""
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [$pin is_driver]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        set delay [expr {$arrival - $previous}]
        if {$inst ne "NULL" && [swappable $inst] && $delay > $best_delay} {
          set best $inst
          set best_delay $delay
        }
      }
      set previous $arrival
    }
    if {$best ne ""} {
      dict set picked [$best getName] $best
    }
  }
  if {![dict size $picked]} {
    puts "eco_vt: no cell left to swap on [llength $ends] paths"
    break
  }
  lappend swapped {*}[swap_faster $picked]
  puts [format "eco_vt: round %d, %d paths under %.1f ps, %d cells swapped, worst setup at SS %.1f ps" $round \
    [llength $ends] $margin [dict size $picked] [worst slow max]]
}
foreach entry $swapped {
  puts "eco_vt: swapped [join $entry { }]"
}
report "after the swaps"
set setup [worst slow max]
if {$setup < 0} {
  fail [format "setup still fails at SS (%.1f ps) after %d swaps" $setup [llength $swapped]]
}
foreach corner $::env(CORNERS) {
  set hold [worst $corner min]
  if {$hold < 0 && $hold < [dict get $hold_before $corner]} {
    fail [format "the swaps broke hold at %s (%.1f ps)" $corner $hold]
  }
}
write_db $::env(VT_OUTPUT)
puts "eco_vt: [llength $clock_swapped] clock buffers and [llength $swapped] cells swapped, written $::env(VT_OUTPUT)"
