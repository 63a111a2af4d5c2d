set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock port of a tree net
# The hook is sourced inside a procedure, so the cache lives in the global namespace.
array unset ::scan_restitch_port
proc scan_restitch_port {net} {
  set name [$net getName]
  if {[info exists ::scan_restitch_port($name)]} {
    return $::scan_restitch_port($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  if {$port eq ""} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan_restitch: clock net $name has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [scan_restitch_port [[$inst findITerm CLK] getNet]]
    } elseif {[string match BUF* $master]} {
      set port [scan_restitch_port [[$inst findITerm A] getNet]]
    } else {
      error "scan_restitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  set ::scan_restitch_port($name) $port
  return $port
}

# buffers left without a load
# A cut link can leave repair buffers that drive nothing. They go, back to the first cell that still has a load.
proc scan_restitch_prune {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend inputs [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    if {$input ne "NULL"} {
      scan_restitch_prune $input
    }
  }
}

proc scan_restitch_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_restitch_length {chains} {
  set length 0
  foreach entry $chains {
    set flops [lindex $entry 1]
    for {set index 1} {$index < [llength $flops]} {incr index} {
      lassign [scan_restitch_center [lindex $flops [expr {$index - 1}] 0]] x0 y0
      lassign [scan_restitch_center [lindex $flops $index 0]] x1 y1
      set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
  }
  return [expr {double($length) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc scan_restitch_hold_misses {} {
  estimate_parasitics -placement
  set paths [find_timing_paths -path_delay min -corner fast -to [get_pins -hierarchical */SI] \
    -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  return [llength $paths]
}

# chains as stitched at placement
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file]
set header [gets $stream]
if {$header ne "chain position instance inversion"} {
  error "scan_restitch: $chain_file starts with '$header'"
}
set old_chains {}
while {[gets $stream line] >= 0} {
  if {![regexp {^(\d+) (\d+) (\S+) ([01])$} $line -> chain position name inversion]} {
    error "scan_restitch: $chain_file line not understood: $line"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "scan_restitch: chain $chain instance $name is not in the block"
  }
  dict lappend old_chains $chain [list $inst]
}
close $stream
if {[lsort -integer [dict keys $old_chains]] ne {0 1 2 3 4 5 6 7}} {
  error "scan_restitch: $chain_file holds chains [dict keys $old_chains], not 0 to 7"
}
set old_list {}
dict for {chain flops} $old_chains {
  lappend old_list [list $chain $flops]
}
set length_before [scan_restitch_length $old_list]
set misses_before [scan_restitch_hold_misses]

# register clock arrivals at the fast corner
lassign [::clock_arrival::measure clk] name clk_pins means
lassign [::clock_arrival::measure aclk] name aclk_pins means
set arrival [dict create]
foreach pins [list $clk_pins $aclk_pins] {
  dict for {pin corners} $pins {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [dict exists $corners fast]} {
      dict set arrival [[$iterm getInst] getName] [expr {[dict get $corners fast] * 1e12}]
    }
  }
}

# scan flops by leaf
set leaf_flops [dict create]
set leaves [dict create clk {} aclk {}]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    error "scan_restitch: $name has no leaf"
  }
  set port [scan_restitch_port $net]
  if {![dict exists $leaves $port]} {
    error "scan_restitch: $name is clocked from port $port"
  }
  if {![dict exists $arrival $name]} {
    error "scan_restitch: $name has no clock arrival at the fast corner"
  }
  dict lappend leaf_flops $port,[$net getName] [list $inst [dict get $arrival $name]]
  dict set leaves $port [$net getName] {}
  incr flop_count
}
foreach port {clk aclk} {
  dict for {leaf entry} [dict get $leaves $port] {
    set flops [lsort -real -decreasing -index 1 [dict get $leaf_flops $port,$leaf]]
    set driver [[[$block findNet $leaf] getFirstOutput] getInst]
    lassign [scan_restitch_center $driver] x y
    dict set leaves $port $leaf [list $x $y $flops]
  }
}

# leaf order
# The leaves are cut into an even number of vertical stripes, taken upwards and downwards in turn. Within a
# leaf the latest clock comes first, so every link inside a leaf runs from a later or equal clock to an earlier one.
proc scan_restitch_walk {leaves} {
  set entries {}
  dict for {leaf entry} $leaves {
    lappend entries [list $leaf {*}$entry]
  }
  set count [llength $entries]
  set stripes [expr {max(2, 2 * int(round(sqrt($count / 6.0))))}]
  set stripes [expr {min($stripes, 2 * max(1, $count / 2))}]
  set by_x [lsort -integer -index 1 $entries]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    foreach entry [lsort -integer $direction -index 2 [lrange $by_x $first $last]] {
      lappend order {*}[lindex $entry 3]
    }
  }
  return $order
}

# chains by domain
set chains {}
set clk_order [scan_restitch_walk [dict get $leaves clk]]
set total [llength $clk_order]
for {set chain 0} {$chain < 7} {incr chain} {
  lappend chains [list clk [lrange $clk_order [expr {$chain * $total / 7}] [expr {($chain + 1) * $total / 7 - 1}]]]
}
lappend chains [list aclk [scan_restitch_walk [dict get $leaves aclk]]]
set listed 0
foreach entry $chains {
  incr listed [llength [lindex $entry 1]]
}
if {$listed != $flop_count} {
  error "scan_restitch: $listed flops in the chains for $flop_count scan flops"
}
if {$flop_count != [llength [join [dict values $old_chains]]]} {
  error "scan_restitch: $flop_count scan flops, but the placement chains hold [llength [join [dict values $old_chains]]]"
}

# chain ends
# The scan input keeps the net that feeds the old first flop, which may sit behind the port buffer. The scan
# output moves with the cell that drives its port, port buffer or flop.
set heads {}
set tails {}
dict for {chain flops} $old_chains {
  set head [[[lindex $flops 0 0] findITerm SI] getNet]
  if {$head eq "NULL"} {
    error "scan_restitch: chain $chain has an unconnected first scan input"
  }
  dict set heads $chain $head
  set port [$block findBTerm scan_out\[$chain\]]
  set net [$port getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    dict set tails $chain [[$driver getInst] findITerm A]
  } else {
    dict set tails $chain $port
  }
}

# cut every link
set cut {}
foreach entry $chains {
  foreach flop [lindex $entry 1] {
    set si [[lindex $flop 0] findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      lappend cut [$net getName]
    }
  }
}
dict for {chain tail} $tails {
  set net [$tail getNet]
  $tail disconnect
  lappend cut [$net getName]
}
set head_names [lmap head [dict values $heads] {$head getName}]

# stitch
# The placement's list stays as it is, so that a new run of this stage reads the same chains.
set chain_file [file join $::env(RESULTS_DIR) scan_chains_tree.txt]
set stream [open $chain_file w]
puts $stream "chain position instance inversion"
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  if {![llength $flops]} {
    error "scan_restitch: chain $chain on $clock has no flops"
  }
  set previous [dict get $heads $chain]
  set position 0
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_restitch_${chain}_$position"]
      if {$previous eq "NULL"} {
        error "scan_restitch: can't create net scan_restitch_${chain}_$position"
      }
      $qn connect $previous
    }
    puts $stream "$chain $position [$inst getName] [expr {($position + 1) % 2}]"
    incr position
  }
  [dict get $tails $chain] connect $previous
  dict set counts $chain [list $clock $position]
  incr chain
}
close $stream

# remove what the cut left unread
foreach name [lsort -unique $cut] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $name ni $head_names} {
    scan_restitch_prune $net
  }
}

# summary
set length_after [scan_restitch_length $chains]
set misses_after [scan_restitch_hold_misses]
dict for {chain entry} $counts {
  lassign $entry clock count
  puts [format "scan_restitch: chain %d on %-4s %5d flops" $chain $clock $count]
}
puts "scan_restitch: [expr {$flop_count - 8}] links, 0 lock-up latches"
puts "scan_restitch: scan input hold misses at the fast corner $misses_before before, $misses_after after"
puts [format "scan_restitch: scan wire length estimate %.0f um before, %.0f um after" $length_before $length_after]
puts "scan_restitch: chains written to $chain_file"
