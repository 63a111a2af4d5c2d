set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The hook is sourced inside a procedure, so the clock cache lives in the global namespace.
array unset ::scan_clock_port
proc clock_port {net} {
  set name [$net getName]
  if {[info exists ::scan_clock_port($name)]} {
    return $::scan_clock_port($name)
  }
  set port ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set port [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[string match BUF* $master]} {
      set port [clock_port [[$inst findITerm A] getNet]]
    } else {
      error "scan_stitch: clock net $name is driven by [$inst getName] ($master)"
    }
  }
  if {$port eq ""} {
    error "scan_stitch: clock net $name has no driver"
  }
  set ::scan_clock_port($name) $port
  return $port
}

# serpentine order
# The flops are cut into an even number of vertical stripes of equal count, taken upwards and downwards in turn,
# so that a chain starts and ends at the south edge, where the scan ports are.
proc serpentine {flops} {
  set count [llength $flops]
  set xs {}
  set ys {}
  foreach flop $flops {
    lassign $flop inst x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {max(1.0, double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]))}]
  set height [expr {max(1.0, double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]))}]
  # a stripe as wide as sqrt(3 * area per flop) gives the shortest links on a uniform spread
  set stripe_width [expr {sqrt(3.0 * $width * $height / $count)}]
  set stripes [expr {max(2, 2 * int(round($width / $stripe_width / 2.0)))}]
  set stripes [expr {min($stripes, 2 * max(1, $count / 2))}]

  set by_x [lsort -real -index 1 $flops]
  set order {}
  for {set stripe 0} {$stripe < $stripes} {incr stripe} {
    set first [expr {$stripe * $count / $stripes}]
    set last [expr {($stripe + 1) * $count / $stripes - 1}]
    set direction [expr {$stripe % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort -real $direction -index 2 [lrange $by_x $first $last]]
  }
  return $order
}

# old drivers of a scan output
# Only a tie, perhaps behind buffers, may drive it, since anything else would be a function that the stitch cuts.
proc remove_unread_driver {net} {
  if {[llength [$net getBTerms]]} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIELO|TIEHI|BUF|HB)} $master]} {
      error "scan_stitch: a scan output is driven by [$inst getName] ($master), not by a tie"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unread_driver $input
  }
}

# scan flops by clock domain
set domains [dict create clk {} aclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {![$inst isPlaced]} {
    error "scan_stitch: [$inst getName] is not placed"
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "scan_stitch: [$inst getName] is clocked by port $port"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains by domain
# The clk flops are cut into seven vertical bands of equal count from west to east, one chain each.
set chains {}
set clk_flops [lsort -real -index 1 [dict get $domains clk]]
set total [llength $clk_flops]
for {set band 0} {$band < 7} {incr band} {
  set first [expr {$band * $total / 7}]
  set last [expr {($band + 1) * $total / 7 - 1}]
  lappend chains [list clk [serpentine [lrange $clk_flops $first $last]]]
}
lappend chains [list aclk [serpentine [dict get $domains aclk]]]

# stitch
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $chain_file w]
puts $stream "chain position instance inversion"
set chain 0
foreach entry $chains {
  lassign $entry clock flops
  if {![llength $flops]} {
    error "scan_stitch: chain $chain on $clock has no flops"
  }

  set scan_in [$block findBTerm scan_in\[$chain\]]
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block scan_in\[$chain\]]
    $scan_in connect $previous
  }

  set position 0
  set parity 0
  set link_length 0
  foreach flop $flops {
    lassign $flop inst x y
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    if {$position > 0} {
      set link_length [expr {$link_length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y

    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_${chain}_$position"]
      $qn connect $previous
    }
    set parity [expr {1 - $parity}]
    puts $stream "$chain $position [$inst getName] $parity"
    incr position
  }

  # The RTL ties every scan output low. The tie goes, and the port moves to the last flop.
  set scan_out [$block findBTerm scan_out\[$chain\]]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied ne "NULL"} {
    remove_unread_driver $tied
  }
  $scan_out connect $previous

  puts [format "scan_stitch: chain %d on %-4s %5d flops, %.2f um per link" $chain $clock $position \
    [expr {$position > 1 ? double($link_length) / ($position - 1) / $dbu : 0.0}]]
  incr chain
}
close $stream
puts "scan_stitch: chains written to $chain_file"
