# gated branch balance
# The tree builder balances the gated branches on its own delay estimates, which leave whole branches a buffer
# level or more apart, later the deeper they are. Each branch is measured here on placement parasitics and moved as a
# whole: a late one takes its clock from the net above its driver, and an early one gets delay buffers ahead of its
# gate. The free registers count as one branch, entered at the buffer that drives clk_regs.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc branch_entry {iterm} {
  while 1 {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst findITerm CLK]
    }
    if {![string match BUF* $master]} {
      error "clock_balance: clock net [[$iterm getNet] getName] is driven by $master"
    }
    set iterm [$inst findITerm A]
    if {$inst eq $::clock_balance_free} {
      return $iterm
    }
  }
}

# mean offset of each branch from the clk mean, at each corner
proc branch_offsets {} {
  estimate_parasitics -placement
  sta::delays_invalid
  lassign [::clock_arrival::measure clk] name pins means
  set sums {}
  dict for {pin corners} $pins {
    set entry [branch_entry [sta::sta_to_db_pin $pin]]
    if {$entry eq ""} continue
    dict lappend sums $entry $corners
  }
  set offsets {}
  set spread {}
  dict for {entry list} $sums {
    foreach corner {slow fast} {
      set total 0.0
      foreach corners $list {
        set value [expr {([dict get $corners $corner] - [dict get $means $corner]) * 1e12}]
        set total [expr {$total + $value}]
        dict lappend spread $corner $value
      }
      dict set offsets $entry $corner [expr {$total / [llength $list]}]
    }
    dict set offsets $entry count [llength $list]
  }
  foreach corner {slow fast} {
    set values [dict get $spread $corner]
    puts [format "clock_balance: %s registers %+.1f to %+.1f ps from the mean (skew %.1f ps)" $corner \
      [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
      [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
  return $offsets
}

proc entry_name {entry} {
  return "[[$entry getInst] getName]/[[$entry getMTerm] getName]"
}

# one level up: the entry is driven from the input net of its driver
# Every edit goes through odb, and drivers left without a load are removed once the measuring is done, because the
# estimator stops with EST-0104 on a database that odb and the resizer have both edited between two estimates.
proc move_up {entry coarse} {
  set net [$entry getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  if {!$coarse && ![string match clock_balance_* [$driver getName]]} {
    return 0
  }
  set above [[$driver findITerm A] getNet]
  if {[llength [$above getBTerms]]} {
    return 0
  }
  $entry disconnect
  $entry connect $above
  return 1
}

proc idle_buffers {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {!$loads && ![llength [$output getBTerms]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc add_delay {entry count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_balance_cell]
  lassign [[$entry getInst] getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clock_balance_$::clock_balance_added
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set above [$entry getNet]
    $entry disconnect
    $entry connect $net
    [$buffer findITerm A] connect $above
    [$buffer findITerm Y] connect $net
    incr ::clock_balance_added
  }
}

# A delay buffer that drives one gate moves the branch about 17 ps at SS. Branches within the tolerance stay.
set ::clock_balance_dbu $dbu
set free_net [$block findNet clk_regs]
if {$free_net eq "NULL" || [$free_net getFirstOutput] eq "NULL"} {
  error "clock_balance: no driven clk_regs net"
}
set ::clock_balance_free [[$free_net getFirstOutput] getInst]
set ::clock_balance_cell BUFx4_ASAP7_75t_R
set ::clock_balance_added 0
set step 17.0
set tolerance 10.0

# Taking a gate above a tree buffer moves it 30 ps to 60 ps, so that is done only for a branch at least 25 ps late
# and not in the last two rounds. A gate behind one of the balance's own buffers moves one step.
set coarse_limit 25.0
set offsets [branch_offsets]
set moved_up 0
for {set round 1} {$round <= 8} {incr round} {
  set moved 0
  set delayed 0
  dict for {entry offset} $offsets {
    set late [dict get $offset slow]
    if {$late > $tolerance} {
      incr moved [move_up $entry [expr {$late > $coarse_limit && $round <= 6}]]
    } elseif {$late < -$tolerance} {
      add_delay $entry [expr {max(1, int(round(-$late / $step)))}]
      incr delayed
    }
  }
  if {!$moved && !$delayed} break
  incr moved_up $moved
  set offsets [branch_offsets]
  puts "clock_balance: round $round, $moved branches moved up, $delayed delayed"
}
foreach entry [lsort -command {apply {{a b} {string compare [entry_name $a] [entry_name $b]}}} [dict keys $offsets]] {
  set offset [dict get $offsets $entry]
  puts [format "clock_balance: %-60s %5d %+7.1f %+7.1f" [entry_name $entry] [dict get $offset count] \
    [dict get $offset slow] [dict get $offset fast]]
}
# one buffer a call, since remove_buffers strips every buffer of the block when its argument matches nothing
set idle [idle_buffers]
foreach name $idle {
  set cell [get_cells $name]
  if {[llength $cell] != 1} {
    error "clock_balance: idle buffer $name not found"
  }
  remove_buffers $cell
}
puts "clock_balance: $moved_up moves up, [llength $idle] idle buffers removed, $::clock_balance_added delay buffers"
