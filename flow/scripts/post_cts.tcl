set block [ord::get_db_block]
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# register tree of clk
# Leaves are the tree nets that reach a flip-flop directly. Clock gates end the search, since a macro must never
# hang behind a gate.
set tree_nets [list [[$block findBTerm clk] getNet]]
set leaves {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  set net [lindex $tree_nets $index]
  set reaches_register 0
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [lrange [$iterm getAvgXY] 1 2]
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      # dummy loads that balance the tree drive nothing
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend tree_nets $output
      }
    } elseif {![$master isBlock] && ![string match ICG* [$master getName]]} {
      set reaches_register 1
    }
  }
  if {$reaches_register && $index > 0} {
    lappend leaves [list $net $points]
  }
}
if {![llength $leaves]} {
  error "post_cts: the clk tree has no leaf buffer"
}

# macro clock pins
# Each macro gets a leaf buffer of its own, driven by the net that drives the nearest register leaf. The buffer is
# placed beside the leaf's driver, so that the long wire along the macro row is its own and does not make the
# registers on that leaf late.
set dbu [$block getDbUnitsPerMicron]
set macro_leaves {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm pin_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net points
    foreach point $points {
      lassign $point point_x point_y
      set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  lassign [$leaf_buffer getLocation] x y
  $iterm connect [[$leaf_buffer findITerm A] getNet]
  lappend macro_leaves [list $pin_name [[$leaf_buffer getMaster] getName] [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}] [$best getName]]
}

# The pins were joined in the database, so the parasitics are estimated again before the resizer edits the nets.
estimate_parasitics -placement
set macro_index 0
foreach entry $macro_leaves {
  lassign $entry pin_name cell x y leaf
  insert_buffer -load_pins [get_pins $pin_name] -buffer_cell $cell -location [list $x $y] \
    -buffer_name macro_clock_$macro_index -net_name macro_clock_$macro_index
  puts "post_cts: $pin_name behind macro_clock_$macro_index, beside leaf $leaf"
  incr macro_index
}

# mean register arrivals
# The sign-off procedures measure both clocks as the port budgets do, at each corner.
proc mean_arrivals {} {
  set means {}
  foreach clock {clk aclk} {
    lassign [::clock_arrival::measure $clock] name pins corners
    dict for {corner seconds} $corners {
      dict set means $clock $corner [expr {$seconds * 1e12}]
    }
  }
  return $means
}

proc arrival_offsets {means} {
  set offsets {}
  dict for {corner clk_mean} [dict get $means clk] {
    dict set offsets $corner [expr {[dict get $means aclk $corner] - $clk_mean}]
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst 0.0
  dict for {corner offset} $offsets {
    set worst [expr {max($worst, abs($offset))}]
  }
  return $worst
}

# macro clock lead
# Every macro input has a hold time of 50 ps, which at the register arrival costs about five hold buffers a pin,
# crowded at the pin edge. Each macro's buffer is moved up the register tree, one level a round, while that brings
# its clock earlier at every corner, until the macro is clocked at least 50 ps before the mean register arrival. A
# move is taken back where the longer wire to a higher tree net makes the clock later at any corner, or where it
# would put the macro more than 200 ps ahead, since the paths into the macros give up that much setup.
proc macro_leads {} {
  upvar 1 macro_leaves macro_leaves
  set clk_means [dict get [mean_arrivals] clk]
  set leads {}
  foreach entry $macro_leaves {
    set pin [get_pins [lindex $entry 0]]
    set arrivals [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
    set lead {}
    dict for {corner seconds} $arrivals {
      dict set lead $corner [expr {[dict get $clk_means $corner] - $seconds * 1e12}]
    }
    lappend leads $lead
  }
  return $leads
}

proc macro_buffer {index} {
  set iterm [lindex $::macro_clock_pins $index 0]
  return [[[$iterm getNet] getFirstOutput] getInst]
}

proc drive_from {index net} {
  set input [[macro_buffer $index] findITerm A]
  $input disconnect
  $input connect $net
}

proc retimed_leads {} {
  uplevel 1 {
    estimate_parasitics -placement
    sta::delays_invalid
    macro_leads
  }
}

set leads [macro_leads]
for {set index 0} {$index < $macro_index} {incr index} {
  set net [[[macro_buffer $index] findITerm A] getNet]
  puts "post_cts: [[macro_buffer $index] getName] on [$net getName], lead over the clk mean (ps): [lindex $leads $index]"
}
set held {}
for {set round 1} {$round <= 4} {incr round} {
  set moved {}
  for {set index 0} {$index < $macro_index} {incr index} {
    if {$index in $held || [tcl::mathfunc::min {*}[dict values [lindex $leads $index]]] >= 50.0} continue
    set net [[[macro_buffer $index] findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    drive_from $index [[[$driver getInst] findITerm A] getNet]
    lappend moved [list $index $net]
  }
  if {![llength $moved]} break
  set new_leads [retimed_leads]
  set reverted 0
  foreach entry $moved {
    lassign $entry index net
    set better 1
    dict for {corner lead} [lindex $new_leads $index] {
      if {$lead <= [dict get [lindex $leads $index] $corner] || $lead > 200.0} {
        set better 0
      }
    }
    if {!$better} {
      drive_from $index $net
      lappend held $index
      incr reverted
    }
  }
  set leads $new_leads
  if {$reverted} {
    set leads [retimed_leads]
  }
}
for {set index 0} {$index < $macro_index} {incr index} {
  set net [[[macro_buffer $index] findITerm A] getNet]
  puts "post_cts: [[macro_buffer $index] getName] driven from [$net getName], lead over the clk mean (ps): [lindex $leads $index]"
}

# long leaves
# The 150 registers that no gate serves lie all over the block, so the tree builder's leaves of clk_regs span up to
# 136 um. In run r23 the four longest of them (76 um to 136 um of half perimeter, seven to nine registers each)
# gave 12 register clock pins over the 60 ps slew limit at TT on the routed wires, though their BUFx8 drivers
# switched in 31 ps to 36 ps. The builder places a leaf buffer on its H-tree, which left some 40 um to 60 um away
# from all of its registers. With those leaves split (run r24), the sign-off run of r26 found four pins over the
# limit, up to 60.9 ps, all on one leaf of a gated branch of the quad delay: 14 registers over 61.7 um, with the
# BUFx12 near one end. 26 leaves of gated branches spanned more than 60 um in that build. So every leaf, gated or
# free, whose registers span more than 60 um is split: its registers are cut in two at the widest gap along the
# longer side, and the far part gets a buffer of the same cell of its own, placed at its centre and driven from
# the same net, so that both parts keep the leaf's depth. A leaf buffer whose registers and itself span more than
# 60 um then moves to the centre of its registers. The balance below measures the new leaves with the rest.
# the registers that a clock net drives directly, or nothing for a net that also drives a clock gate
proc leaf_registers {net} {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    return {}
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return {}
    }
    if {![$master isBlock] && ![string match BUF* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc leaf_span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set split_limit [expr {60 * $dbu}]
set split_leaves 0
foreach net [$block getNets] {
  set sinks [leaf_registers $net]
  if {[llength $sinks] < 2} continue
  set driver [$net getFirstOutput]
  lassign [leaf_span $sinks] width height
  if {$width + $height <= $split_limit} continue
  set axis [expr {$width >= $height ? 1 : 2}]
  set ordered [lsort -real -index 0 [lmap iterm $sinks { list [lindex [$iterm getAvgXY] $axis] $iterm }]]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $ordered]} {incr index} {
    set gap [expr {[lindex $ordered $index 0] - [lindex $ordered [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set far [lmap entry [lrange $ordered $cut end] { lindex $entry 1 }]
  set leaf_buffer [$driver getInst]
  set name leaf_split_$split_leaves
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  $buffer setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $buffer setPlacementStatus PLACED
  set new_net [odb::dbNet_create $block ${name}_net]
  $new_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $new_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $new_net
  }
  puts [format "post_cts: %s split (%.1f um of half perimeter), %d of %d registers on %s" [$net getName] \
    [expr {double($width + $height) / $dbu}] [llength $far] [llength $sinks] $name]
  incr split_leaves
}
puts "post_cts: $split_leaves long leaves split"
set moved_leaves 0
foreach net [$block getNets] {
  set sinks [leaf_registers $net]
  if {![llength $sinks]} continue
  set driver [$net getFirstOutput]
  lassign [leaf_span [concat $sinks [list $driver]]] width height
  if {$width + $height <= $split_limit} continue
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set leaf_buffer [$driver getInst]
  $leaf_buffer setLocation [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]
  puts [format "post_cts: %s moved to its %d registers (%.1f um of half perimeter with them)" \
    [$leaf_buffer getName] [llength $sinks] [expr {double($width + $height) / $dbu}]]
  incr moved_leaves
}
puts "post_cts: $moved_leaves leaf buffers moved"
estimate_parasitics -placement

# The branches are balanced with the macro buffers in place, since those load the free registers' leaves.
source $::env(PROJECT_SCRIPTS)/clock_balance.tcl

# aclk root delay
# The aclk tree is far smaller than the clk tree, so its registers are clocked early and every setting bit that
# crosses to clk would need hold buffers. A chain of buffers after the aclk port buffer brings the mean arrivals of
# the two clocks within 20 ps of each other at every corner.
set aclk_loads {}
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_loads $iterm
  }
}
set port_buffer [[lindex $aclk_loads 0] getInst]
if {[llength $aclk_loads] != 1 || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  error "post_cts: the aclk port does not drive exactly one buffer"
}
set root_net [[$port_buffer findITerm Y] getNet]
set delay_cell [[$port_buffer getMaster] getName]
set location [$port_buffer getLocation]
set location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]

# The port's driving cell is timed afresh only when every delay is invalidated.
proc measured_offsets {} {
  estimate_parasitics -placement
  sta::delays_invalid
  return [arrival_offsets [mean_arrivals]]
}

proc add_delay {count} {
  upvar 1 root_net root_net delay_cell delay_cell location location added added
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [$root_net getName] -buffer_cell $delay_cell -location $location \
      -buffer_name aclk_delay_$added -net_name aclk_delay_net_$added
    incr added
  }
}

proc shifted {offsets step count} {
  set result {}
  dict for {corner offset} $offsets {
    dict set result $corner [expr {$offset + $count * [dict get $step $corner]}]
  }
  return $result
}

# One buffer gives the step at each corner, from which the rest of the chain is sized.
set added 0
set offsets [measured_offsets]
puts "post_cts: aclk - clk mean arrival before delay (ps): $offsets"
if {[tcl::mathfunc::max {*}[dict values $offsets]] < -5.0} {
  add_delay 1
  set new_offsets [measured_offsets]
  set step {}
  dict for {corner offset} $new_offsets {
    dict set step $corner [expr {$offset - [dict get $offsets $corner]}]
  }
  set offsets $new_offsets
  set count 0
  for {set trial 1} {$trial <= 40} {incr trial} {
    if {[worst_offset [shifted $offsets $step $trial]] < [worst_offset [shifted $offsets $step $count]]} {
      set count $trial
    }
  }
  add_delay $count
  set offsets [measured_offsets]
}
puts "post_cts: $added $delay_cell added after [$port_buffer getName]"
puts "post_cts: aclk - clk mean arrival after delay (ps): $offsets"
if {[worst_offset $offsets] > 20.0} {
  puts "post_cts: WARNING aclk and clk mean arrivals differ by more than 20 ps"
}

source $::env(PROJECT_SCRIPTS)/scan_restitch.tcl

# port budgets count from the mean register arrival of the built tree
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement

source $::env(PROJECT_SCRIPTS)/hold_cells.tcl
repair_setup_then_hold repair_timing_helper
detailed_placement
check_placement -verbose

# summary
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold_buffers
  }
}
puts "post_cts: $hold_buffers hold buffers"
dict for {clock corners} [mean_arrivals] {
  dict for {corner mean} $corners {
    puts [format "post_cts: %-4s mean register arrival at %-4s %.1f ps" $clock $corner $mean]
  }
}
report_worst_slack -max
report_worst_slack -min
report_tns
