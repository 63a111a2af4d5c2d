set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_arrival {name} {
  set pin [get_pins $name]
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

proc driver_inst {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  return [$driver getInst]
}

proc input_iterm {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc sink_count {net} {
  expr {[llength [$net getITerms]] - 1}
}

# A buffer is taken out by moving its loads to its input net.
proc remove_buffer {inst} {
  set input [[input_iterm $inst] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  [input_iterm $inst] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  list [expr {$sum_x / $count / $::dbu}] [expr {$sum_y / $count / $::dbu}]
}

set edits 0
proc next_name {prefix} {
  incr ::edits
  return ${prefix}_$::edits
}

lassign [clk_arrivals] arrivals means
set mean [dict get $means slow]
set mean_fast [dict get $means fast]
set registers [port_registers]
puts [format "eco_clock: %d registers on port paths, clk mean %.1f ps slow, %.1f ps fast" \
  [llength $registers] $mean $mean_fast]

# port registers by the clock gate above them
set gated {}
set late {}
set gate_of {}
foreach name $registers {
  if {![dict exists $arrivals $name]} continue
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set inst [driver_inst $iterm]
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set inst [driver_inst [input_iterm $inst]]
  }
  set offset [expr {[dict get $arrivals $name slow] - $mean}]
  dict set late $name $offset
  if {$inst ne "NULL" && [is_gate $inst]} {
    dict lappend gated [$inst getName] $offset
    dict set gate_of $name [$inst getName]
  }
}

# late gated branches
# The tree builder balanced the gated branches with delay buffers above the gate, so their registers come late.
# The buffers below the gate are taken out first, since that leaves the enable's budget at the gate as it is. A gate
# drives at most 24 sinks. Branches with fewer than four port registers are left to the leaf moves below. Every plan
# is made on the unchanged tree.
set gate_limit 24
set removals {}
set retaps {}
set treated {}
dict for {gate offsets} $gated {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset <= 30.0 || [llength $offsets] < 4} continue
  set inst [$block findInst $gate]
  set level [list $inst]
  set removed {}
  while {$offset > 15.0} {
    set next {}
    set sinks 0
    foreach driver $level {
      set output [[$driver findITerm [expr {[is_gate $driver] ? "GCLK" : "Y"}]] getNet]
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {$load eq $driver} continue
        if {[is_buffer $load] && [[$load findITerm Y] getNet] ne "NULL"} {
          lappend next $load
          incr sinks [sink_count [[$load findITerm Y] getNet]]
        } else {
          incr sinks
        }
      }
    }
    if {![llength $next] || $sinks > $gate_limit} break
    set saving 0.0
    foreach load $next {
      set name [$load getName]
      set saving [expr {max($saving, [pin_arrival $name/Y] - [pin_arrival $name/A])}]
    }
    lappend removed {*}$next
    set offset [expr {$offset - $saving + 8.0}]
    set level $next
  }
  lappend removals {*}$removed
  lappend treated $gate

  # A branch that is still late takes its clock from above the delay buffer that drives the gate.
  set above ""
  set driver [driver_inst [$inst findITerm CLK]]
  if {$offset > 25.0 && $driver ne "NULL" && [is_buffer $driver]} {
    set above [[input_iterm $driver] getNet]
    set name [$driver getName]
    set offset [expr {$offset - ([pin_arrival $name/Y] - [pin_arrival $name/A]) + 3.0}]
    dict set retaps $gate $above
  }
  puts [format "eco_clock: gate %s, %d port registers, %d buffers to take out%s, %.1f ps predicted" \
    $gate [llength $offsets] [llength $removed] [expr {$above eq "" ? "" : ", clocked from [$above getName]"}] $offset]
}

# early gated branches
# Delay buffers go ahead of the gate, so that the whole branch moves and its enable stays with it.
set delay_cell BUFx8_ASAP7_75t_R
set delay_step 32.0
set delays {}
dict for {gate offsets} $gated {
  set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
  if {$offset >= -45.0} continue
  set count [expr {int(round(-$offset / $delay_step))}]
  dict set delays $gate $count
  puts [format "eco_clock: gate %s, %d port registers at %.1f ps, %d delay buffers" $gate [llength $offsets] $offset $count]
}

# far leaves
# Registers whose leaf wire is long get a buffer of their own beside them, driven from the net above their leaf, so
# their slew falls and they are clocked no later. Late port registers outside the branches above move the same way.
set slew_limit 62.0
set moves {}
set removed_names [lmap inst $removals { $inst getName }]
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set slew [get_property $pin slew_max]
  set late_register [expr {[dict exists $late $name] && [dict get $late $name] > 40.0 && \
    (![dict exists $gate_of $name] || [dict get $gate_of $name] ni $treated)}]
  if {$slew <= $slew_limit && !$late_register} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [driver_inst $iterm]
  if {$leaf eq "NULL" || ![is_buffer $leaf] || [$leaf getName] in $removed_names} continue
  dict lappend moves [$leaf getName] $iterm
}

# edits
foreach inst $removals {
  remove_buffer $inst
}
dict for {gate net} $retaps {
  set clock [[$block findInst $gate] findITerm CLK]
  set driver [driver_inst $clock]
  $clock disconnect
  $clock connect $net
  set output [[$driver findITerm Y] getNet]
  if {[sink_count $output] == 0} {
    [input_iterm $driver] disconnect
    [$driver findITerm Y] disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $output
  }
}
dict for {gate count} $delays {
  lassign [[$block findInst $gate] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name [next_name eco_clock_delay]
    insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  }
}
dict for {leaf iterms} $moves {
  set leaf_inst [$block findInst $leaf]
  set parent [[input_iterm $leaf_inst] getNet]
  set name [next_name eco_clock_leaf]
  set pins [lmap iterm $iterms { get_pins [$iterm getName] }]
  insert_buffer -load_pins $pins -buffer_cell [[$leaf_inst getMaster] getName] -location [centroid $iterms] \
    -buffer_name $name -net_name ${name}_net
  set input [[driver_inst [lindex $iterms 0]] findITerm A]
  $input disconnect
  $input connect $parent
  puts "eco_clock: [llength $iterms] registers of $leaf behind $name, driven from [$parent getName]"

  # a leaf left without loads would be a net with one pin, which the router refuses
  set output [[$leaf_inst findITerm Y] getNet]
  if {[sink_count $output] == 0} {
    [input_iterm $leaf_inst] disconnect
    [$leaf_inst findITerm Y] disconnect
    odb::dbInst_destroy $leaf_inst
    odb::dbNet_destroy $output
  }
}
puts "eco_clock: [llength $removals] buffers taken out, [dict size $retaps] gates clocked earlier, [dict size $delays] gates delayed,\
 [dict size $moves] leaves split"
