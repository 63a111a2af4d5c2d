set db [ord::get_db]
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
  changed $input
  changed $output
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

# Nets whose pins change lose their extracted parasitics and are estimated from the placement instead.
set ::eco_changed [dict create]
proc changed {net} {
  if {$net ne "NULL"} {
    dict set ::eco_changed [$net getName] 1
  }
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

# gate sizes
# A gate that loses the buffers below it drives its registers directly, and an ICGx2 on 16 flops gave 63 ps of
# clock-pin slew at TT (run r13). Such a gate takes a size by its new fanout.
proc gate_cell {sinks} {
  if {$sinks <= 8} {
    return ""
  } elseif {$sinks <= 16} {
    return ICGx4_ASAP7_75t_R
  }
  return ICGx5_ASAP7_75t_R
}

# clock tree nets
# Each clock buffer gets the clock domain above it: the first gate, or the clock port. A register may take its clock
# from any net of its own domain, so the enable that gates it stays the same.
proc clock_domain {inst} {
  while {$inst ne "NULL" && [is_buffer $inst]} {
    set iterm [input_iterm $inst]
    set driver [driver_inst $iterm]
    if {$driver eq "NULL"} {
      return "net:[[$iterm getNet] getName]"
    }
    set inst $driver
  }
  if {$inst eq "NULL"} {
    return ""
  }
  return [$inst getName]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# arrival offsets of a pin from the clk mean at both corners, in ps
proc pin_offsets {name} {
  set pin [get_pins $name]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  list [expr {[dict get $times slow] * 1e12 - $::mean}] [expr {[dict get $times fast] * 1e12 - $::mean_fast}]
}

# The nets that the gate edits change are no targets: the nets a gate is moved to, and the ones it leaves.
set treated_names [concat $treated [dict keys $delays] [lmap net [dict values $retaps] { $net getName }] \
  [lmap gate [dict keys $retaps] { [[[$block findInst $gate] findITerm CLK] getNet] getName }]]
set removed_names [lmap inst $removals { $inst getName }]

# the nets of the tree in the domains of the registers to move, with their pins and arrivals
proc tree_nets {domain} {
  global tree_cache
  if {[info exists tree_cache($domain)]} {
    return $tree_cache($domain)
  }
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output ""
    if {[is_buffer $inst]} {
      set output Y
    } elseif {[is_gate $inst] && [$inst getName] eq $domain} {
      set output GCLK
    }
    if {$output eq "" || [$inst getName] in $::removed_names} continue
    set driver [$inst findITerm $output]
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getName] in $::treated_names} continue
    if {$output eq "Y" && [clock_domain $inst] ne $domain} continue
    set pins [list [list [pin_xy $driver] {*}[pin_offsets [$driver getName]]]]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set name [$iterm getName]
      if {[catch {pin_offsets $name} offsets]} continue
      lappend pins [list [pin_xy $iterm] {*}$offsets]
      if {[[$iterm getMTerm] getName] eq "CLK" && ![is_gate [$iterm getInst]]} {
        incr flops
      } else {
        incr others
      }
    }
    lappend nets [dict create net $net pins $pins flops $flops others $others]
  }
  set tree_cache($domain) $nets
  return $nets
}

# register moves
# A port register far from the mean, outside the branches above, or a register whose clock-pin slew is high, takes
# its clock from another net of its domain near it: for a port register one whose predicted arrival lies near the
# mean, for a slew one at about the same arrival but nearer. The prediction adds a wire delay per um to the arrival
# of the net's nearest pin. The r13 run split such leaves instead; its new buffers hung on the long net above the
# old leaf and clocked the registers later, not earlier.
set port_window 38.0
set target_window 25.0
set slew_limit 62.0
set leaf_limit 20
set upper_limit 3
set move_reach 35.0
set wire_slow 0.25
set wire_fast 0.15
set moves {}
set upsizes {}
set added [dict create]
set port_set [dict create]
foreach name $registers {
  dict set port_set $name 1
}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set leaf [driver_inst $iterm]
  if {$leaf eq "NULL" || ![is_buffer $leaf]} continue
  set leaf_name [$leaf getName]
  if {$leaf_name in $removed_names} continue
  set domain [clock_domain $leaf]
  if {$domain in $treated_names} continue
  set slow [expr {[dict get $arrivals $name slow] - $mean}]
  set fast [expr {[dict get $arrivals $name fast] - $mean_fast}]
  set is_port [dict exists $port_set $name]
  set off_port [expr {$is_port && (abs($slow) > $port_window || abs($fast) > $port_window)}]
  set slew [get_property $pin slew_max]
  set off_slew [expr {$slew > $slew_limit}]
  if {!$off_port && !$off_slew} continue

  set xy [pin_xy $iterm]
  set here [distance $xy [pin_xy [$leaf findITerm Y]]]
  set current [[$leaf findITerm Y] getNet]
  set best ""
  set best_cost 1e9
  # A port register with no net in reach looks twice as far.
  foreach limit [expr {$off_port ? [list $move_reach [expr {2 * $move_reach}]] : [list $move_reach]}] {
    if {$best ne ""} break
    foreach candidate [tree_nets $domain] {
      set net [dict get $candidate net]
      if {$net eq $current} continue
      set extra [expr {[dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0}]
      if {[dict get $candidate others] > 0} {
        if {$extra >= $upper_limit} continue
      } elseif {[dict get $candidate flops] + $extra >= $leaf_limit} continue
      set reach 1e9
      foreach item [dict get $candidate pins] {
        lassign $item pin_place pin_slow pin_fast
        set gap [distance $xy $pin_place]
        if {$gap < $reach} {
          set reach $gap
          set near_slow $pin_slow
          set near_fast $pin_fast
        }
      }
      if {$reach > $limit} continue
      set pred_slow [expr {$near_slow + $wire_slow * $reach + 1.0}]
      set pred_fast [expr {$near_fast + $wire_fast * $reach + 0.5}]
      if {$is_port && (abs($pred_slow) > $target_window || abs($pred_fast) > $target_window)} continue
      if {$off_slew && $reach > 0.6 * $here} continue
      if {!$is_port && abs($pred_slow - $slow) > 15.0} continue
      set cost [expr {($is_port ? abs($pred_slow) + abs($pred_fast) : abs($pred_slow - $slow)) + 0.3 * $reach}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
        set best_slow $pred_slow
        set best_fast $pred_fast
        set best_reach $reach
      }
    }
  }
  if {$best ne ""} {
    dict lappend moves [$best getName] $iterm
    dict incr added [$best getName]
    puts [format "eco_clock: %s (%s%+.1f/%+.1f ps, %.0f ps slew, %.1f um from %s) to %s (%+.1f/%+.1f ps predicted, %.1f um)" \
      $name [expr {$is_port ? "port register, " : ""}] $slow $fast $slew $here $leaf_name [$best getName] \
      $best_slow $best_fast $best_reach]
  } elseif {$off_slew} {
    dict set upsizes $leaf_name 1
    puts [format "eco_clock: %s (%.0f ps slew, %.1f um from %s): no net near, the leaf is sized up" $name $slew $here $leaf_name]
  } else {
    puts [format "eco_clock: %s (port register, %+.1f/%+.1f ps): no net of %s in reach" $name $slow $fast $domain]
  }
}

# edits
foreach inst $removals {
  remove_buffer $inst
}
dict for {gate net} $retaps {
  set clock [[$block findInst $gate] findITerm CLK]
  set driver [driver_inst $clock]
  changed [$clock getNet]
  changed $net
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
set resized 0
foreach gate $treated {
  set inst [$block findInst $gate]
  set cell [gate_cell [sink_count [[$inst findITerm GCLK] getNet]]]
  if {$cell ne "" && [[$inst getMaster] getName] ne $cell} {
    $inst swapMaster [$::db findMaster $cell]
    incr resized
  }
}
dict for {gate count} $delays {
  lassign [[$block findInst $gate] getLocation] x y
  changed [[[$block findInst $gate] findITerm CLK] getNet]
  for {set index 0} {$index < $count} {incr index} {
    set name [next_name eco_clock_delay]
    insert_buffer -load_pins [get_pins $gate/CLK] -buffer_cell $delay_cell \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  }
}
set moved 0
set left_leaves {}
dict for {net_name items} $moves {
  set target [$block findNet $net_name]
  if {$target eq "NULL"} {
    fail "eco_clock: the net $net_name is gone"
  }
  changed $target
  foreach iterm $items {
    changed [$iterm getNet]
    set leaf [driver_inst $iterm]
    if {$leaf ni $left_leaves} {
      lappend left_leaves $leaf
    }
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
}
# A leaf left without loads would drive a net with one pin, which the router refuses (DRT-0222). Such a leaf goes,
# and then a buffer above it that only it loaded.
proc unloaded {inst} {
  if {$inst eq "NULL" || ![is_buffer $inst]} {
    return 0
  }
  set output [[$inst findITerm Y] getNet]
  expr {$output ne "NULL" && [sink_count $output] == 0 && [llength [$output getBTerms]] == 0}
}
set swept 0
foreach inst $left_leaves {
  while {[unloaded $inst]} {
    set output [[$inst findITerm Y] getNet]
    set input [[input_iterm $inst] getNet]
    set above [driver_inst [input_iterm $inst]]
    changed $input
    changed $output
    [input_iterm $inst] disconnect
    [$inst findITerm Y] disconnect
    odb::dbNet_destroy $output
    dict unset upsizes [$inst getName]
    odb::dbInst_destroy $inst
    incr swept
    set inst $above
  }
}
set upsized 0
foreach leaf_name [dict keys $upsizes] {
  set inst [$block findInst $leaf_name]
  if {[[$inst getMaster] getName] ni {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}} {
    $inst swapMaster [$::db findMaster BUFx16f_ASAP7_75t_R]
    incr upsized
  }
}
puts "eco_clock: [llength $removals] buffers taken out, [dict size $retaps] gates clocked earlier, $resized gates sized up,\
 [dict size $delays] gates delayed, $moved registers moved to [dict size $moves] nets, $swept buffers without loads taken out, $upsized leaves sized up"
