# Clock trim on the ECO's routed database
# The ECO (eco.tcl) left two faults that the sign-off clock check shows (run r16): registers that it moved for
# slew crowded other leaves to 16-18 flops with sinks up to 72 um from their driver, and registers that it hung on
# nets above the leaves were joined by the router far from the driver. This stage moves such registers to a leaf
# of their own clock domain whose driver is near them, gives a register with no such leaf a leaf buffer of its own,
# and late registers below a long, heavily loaded net a branch from the net above it. It then repairs setup and
# hold on the extracted wires of every other net and routes the block again.
proc fail {message} {
  puts "trim: FAIL $message"
  exit 1
}

foreach name {FLOW_VARS NUM_CORES TRIM_INPUT TRIM_INPUT_SPEF TRIM_OUTPUT TRIM_SPEF TRIM_DRC_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)
# With TRIM_PLAN set to 1, the script stops after the clock edits and reports their predictions.
set plan_only [expr {[info exists ::env(TRIM_PLAN)] && $::env(TRIM_PLAN) eq "1"}]

define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TRIM_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The SPEF is read once for each corner, since a single read leaves the fast corner with the slow one's wires.
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}
read_parasitics $::env(TRIM_INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# clock arrivals in ps, midway between early and late as the port budgets count them
proc clk_arrivals {} {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [get_full_name $pin] [dict map {corner seconds} $corners { expr {$seconds * 1e12} }]
  }
  return [list $arrivals [dict map {corner seconds} $means { expr {$seconds * 1e12} }]]
}

# registers on port paths, as the port budgets see them; the scan enable is held in the functional mode
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk aclk scan_en}} continue
    lappend inputs $port
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    dict set registers [get_full_name [$pin instance]]/CLK 1
  }
  return [dict keys $registers]
}

# The slow corner's clock-pin slew stands in for the typical one, which the flow has no view for: on the r15
# database the sign-off slews at SS were 1.03 to 1.2 times those at TT, so 60 ps at TT is about 70 at SS.
set slew_limit 66.0
proc report {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "trim: %s, worst setup %.1f ps, worst hold %.1f ps" $when $setup $hold]
  lassign [clk_arrivals] arrivals means
  set registers [port_registers]
  dict for {corner mean} $means {
    set worst 0.0
    set over 0
    foreach name $registers {
      if {![dict exists $arrivals $name $corner]} continue
      set offset [expr {[dict get $arrivals $name $corner] - $mean}]
      if {abs($offset) > abs($worst)} {
        set worst $offset
      }
      if {abs($offset) > 45.0} {
        incr over
      }
    }
    puts [format "trim: %s, %s clk mean %.1f ps, port registers worst %+.1f ps, %d over 45 ps" \
      $when $corner $mean $worst $over]
  }
  set worst_slew 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > $::slew_limit} {
      incr over
    }
  }
  puts [format "trim: %s, clock-pin slew at SS worst %.1f ps, %d pins over %.0f ps" $when $worst_slew $over $::slew_limit]
  return [list $setup $hold]
}
report "before the trim"

# clock tree structure
proc driver_iterm {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return NULL
  }
  return [[$iterm getNet] getFirstOutput]
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# The tree builder's dummy loads (clkload) are buffers with no output net.
proc is_dummy {inst} {
  expr {[is_buffer $inst] && [[$inst findITerm Y] getNet] eq "NULL"}
}

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# The clock domain of a clock net is the first gate above it, or the net at the clock port. A register may take
# its clock from any net of its own domain, so the enable that gates it stays the same.
proc net_domain {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "net:[$net getName]"
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[clock_input $inst] getNet]
  }
}

proc xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# mid arrival of a pin at both corners, in ps
proc pin_times {iterm} {
  set pin [get_pins [$iterm getName]]
  set times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk]
  list [expr {[dict get $times slow] * 1e12}] [expr {[dict get $times fast] * 1e12}]
}

# A leaf is a buffer's net whose loads are all flop clock pins. Its pins, the driver's place and arrivals, and a
# wire slope per um from the sinks, are kept for the prediction.
proc leaf_info {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return ""
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    set inst [$iterm getInst]
    if {[is_dummy $inst]} continue
    if {[[$iterm getMTerm] getName] ne "CLK" || [is_gate $inst] || [[$inst getMaster] isBlock]} {
      return ""
    }
    lappend sinks $iterm
  }
  if {![llength $sinks]} {
    return ""
  }
  set here [xy $driver]
  # nets of the aclk tree carry no clk arrival and are no targets
  if {[catch {pin_times $driver} times]} {
    return ""
  }
  lassign $times slow fast
  set slope_slow 0.35
  set slope_fast 0.20
  set reach 0.0
  foreach iterm $sinks {
    set gap [distance $here [xy $iterm]]
    set reach [expr {max($reach, $gap)}]
    if {$gap < 10.0} continue
    lassign [pin_times $iterm] sink_slow sink_fast
    set slope_slow [expr {max($slope_slow, ($sink_slow - $slow) / $gap)}]
    set slope_fast [expr {max($slope_fast, ($sink_fast - $fast) / $gap)}]
  }
  dict create net $net place $here slow $slow fast $fast slope_slow $slope_slow slope_fast $slope_fast \
    sinks [llength $sinks] reach $reach cell [[[$driver getInst] getMaster] getName]
}

# every leaf by clock domain
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set info [leaf_info $net]
  if {$info eq ""} continue
  dict lappend leaves [net_domain $net] $info
}
puts "trim: [tcl::mathop::+ {*}[lmap {domain items} $leaves { llength $items }]] leaves in [dict size $leaves] clock domains"

# targets
# A register is moved if its clock-pin slew at SS is over the limit, or if it is a port register more than 45 ps
# from the mean at either corner. Every other register stays where it is.
lassign [clk_arrivals] arrivals means
set mean_slow [dict get $means slow]
set mean_fast [dict get $means fast]
set port_set [dict create]
foreach name [port_registers] {
  dict set port_set $name 1
}
set port_window 45.0
set target_window 22.0
set leaf_reach 50.0
# A BUFx8 leaf of the tree builder drove 13 to 14 flops up to 50 um away within the TT slew limit (run r11), and
# 16 to 18 flops up to 72 um away missed it (run r16).
set leaf_limit 14
set leaf_span 55.0
set added [dict create]
set moves {}
set own_leaves {}
set edits 0
proc next_name {prefix} {
  incr ::edits
  return ${prefix}_$::edits
}

foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {![dict exists $arrivals $name]} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  set slow [expr {[dict get $arrivals $name slow] - $mean_slow}]
  set fast [expr {[dict get $arrivals $name fast] - $mean_fast}]
  set is_port [dict exists $port_set $name]
  set slew [get_property $pin slew_max]
  set off_port [expr {$is_port && (abs($slow) > $port_window || abs($fast) > $port_window)}]
  set off_slew [expr {$slew > $slew_limit}]
  if {!$off_port && !$off_slew} continue
  set upper [expr {[leaf_info $net] eq ""}]

  set here [xy $iterm]
  set current_gap [distance $here [xy $driver]]
  set domain [net_domain $net]
  set best ""
  set best_cost 1e9
  foreach candidate [expr {[dict exists $leaves $domain] ? [dict get $leaves $domain] : {}}] {
    set target [dict get $candidate net]
    if {$target eq $net} continue
    set gap [distance $here [dict get $candidate place]]
    if {$gap > $leaf_reach || ($off_slew && $gap > 0.8 * $current_gap)} continue
    set extra [expr {[dict exists $added [$target getName]] ? [dict get $added [$target getName]] : 0}]
    if {[dict get $candidate sinks] + $extra >= $leaf_limit} continue
    if {max($gap, [dict get $candidate reach]) > $leaf_span} continue
    # the driver's arrival, the wire to the register, and 1 ps for the added load
    set pred_slow [expr {[dict get $candidate slow] + [dict get $candidate slope_slow] * $gap + 1.0 - $mean_slow}]
    set pred_fast [expr {[dict get $candidate fast] + [dict get $candidate slope_fast] * $gap + 0.5 - $mean_fast}]
    if {$is_port && (abs($pred_slow) > $target_window || abs($pred_fast) > $target_window)} continue
    if {!$is_port && abs($pred_slow - $slow) > 15.0} continue
    set cost [expr {($is_port ? abs($pred_slow) + abs($pred_fast) : abs($pred_slow - $slow)) + 0.5 * $gap}]
    if {$cost < $best_cost} {
      set best $target
      set best_cost $cost
      set best_slow $pred_slow
      set best_fast $pred_fast
      set best_gap $gap
    }
  }
  set why [join [concat [expr {$off_port ? "port" : {}}] [expr {$off_slew ? "slew" : {}}] [expr {$upper ? "upper net" : {}}]] ", "]
  if {$best ne ""} {
    dict lappend moves [$best getName] $iterm
    dict incr added [$best getName]
    puts [format "trim: %s (%s; %+.1f/%+.1f ps, %.0f ps slew, on %s) to %s (%+.1f/%+.1f ps predicted, driver %.1f um)" \
      $name $why $slow $fast $slew [$net getName] [$best getName] $best_slow $best_fast $best_gap]
  } else {
    lappend own_leaves [list $iterm $slow $fast $is_port]
    puts [format "trim: %s (%s; %+.1f/%+.1f ps, %.0f ps slew, on %s): no leaf in reach, a leaf of its own" \
      $name $why $slow $fast $slew [$net getName]]
  }
}

# own leaves
# A register with no leaf in reach gets a buffer beside it, fed from a net above the leaves of its domain: for a
# port register the one whose predicted arrival there, with the buffer's delay, lies nearest the mean, and for any
# other the one nearest its arrival, within 30 ps. The prediction starts from the extracted arrival at the net's
# pin nearest to the register, since the router has to reach that pin anyway, and adds 0.35 ps per um from there. The buffer's
# delay allows for the slow edge at the far end of a long net (175 ps at g_alt[0] in run r16). Registers of one
# source within 30 um share a buffer, up to four.
set own_cell BUFx4_ASAP7_75t_R
set own_delay_slow 30.0
set own_delay_fast 15.0
set own_reach 45.0
set own_window 35.0
set domain_nets [dict create]
foreach inst [$block getInsts] {
  if {![is_buffer $inst]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set buffers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [is_buffer [$iterm getInst]] && ![is_dummy [$iterm getInst]]} {
      incr buffers
    }
  }
  if {$buffers} {
    dict lappend domain_nets [net_domain $net] $net
  }
}
set own_plans [dict create]
set left {}
foreach item $own_leaves {
  lassign $item iterm slow fast is_port
  set net [$iterm getNet]
  set here [xy $iterm]
  set domain [net_domain $net]
  set best ""
  set best_cost 1e9
  set seen {}
  foreach source [expr {[dict exists $domain_nets $domain] ? [dict get $domain_nets $domain] : {}}] {
    set gap 1e9
    foreach pin [$source getITerms] {
      set reach [distance $here [xy $pin]]
      if {$reach < $gap} {
        set gap $reach
        set nearest $pin
      }
    }
    if {$gap > $own_reach || [catch {pin_times $nearest} times]} continue
    lassign $times pin_slow pin_fast
    set pred_slow [expr {$pin_slow + 0.35 * $gap + $own_delay_slow - $mean_slow}]
    set pred_fast [expr {$pin_fast + 0.20 * $gap + $own_delay_fast - $mean_fast}]
    lappend seen [list [expr {abs($pred_slow) + abs($pred_fast)}] [format "%s %+.1f/%+.1f ps, pin %.1f um" \
      [$source getName] $pred_slow $pred_fast $gap]]
    if {$is_port} {
      if {abs($pred_slow) > $own_window || abs($pred_fast) > $own_window} continue
      set cost [expr {abs($pred_slow) + abs($pred_fast) + 0.2 * $gap}]
    } else {
      if {abs($pred_slow - $slow) > 30.0} continue
      set cost [expr {abs($pred_slow - $slow) + 0.2 * $gap}]
    }
    if {$cost < $best_cost} {
      set best $source
      set best_cost $cost
      set best_slow $pred_slow
      set best_fast $pred_fast
      set best_gap $gap
    }
  }
  set name [[$iterm getInst] getName]/CLK
  if {$best eq ""} {
    puts "trim: $name: no source for a leaf of its own; nearest: [join [lmap item [lrange [lsort -real -index 0 $seen] 0 4] { lindex $item 1 }] {; }]"
    lappend left $iterm
    continue
  }
  puts [format "trim: %s: a leaf of its own, fed from %s (%+.1f/%+.1f ps predicted, pin %.1f um)" \
    $name [$best getName] $best_slow $best_fast $best_gap]
  # the first group of this source within 30 um of the register, with room
  set placed 0
  set groups [expr {[dict exists $own_plans [$best getName]] ? [dict get $own_plans [$best getName]] : {}}]
  for {set index 0} {$index < [llength $groups]} {incr index} {
    set group [lindex $groups $index]
    if {[llength $group] < 4 && [distance $here [xy [lindex $group 0]]] <= 30.0} {
      lset groups $index [concat $group [list $iterm]]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $iterm]
  }
  dict set own_plans [$best getName] $groups
}

# branches
# A register that no net near it can clock in time hangs on, or below, a net above the leaves that is long and
# heavily loaded: in run r16 the net that feeds the line-buffer macros' clock buffers along the macro row reached
# its far end 59 ps after its driver, with 197 ps of slew, and the read_pending registers there came 26 to 68 ps
# late. Such registers get a branch of their own: a buffer beside the long net's driver, fed from the net above
# it, and a leaf buffer among the registers.
proc chain_up {net} {
  set chain {}
  while {$net ne "NULL"} {
    lappend chain $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} break
    set net [[clock_input [$driver getInst]] getNet]
  }
  return $chain
}
set branch_upper [dict create]
set branch_registers [dict create]
foreach iterm $left {
  set name [[$iterm getInst] getName]/CLK
  if {[dict get $arrivals [get_full_name [get_pins $name]] slow] < $mean_slow} {
    puts "trim: $name: early, left"
    continue
  }
  set chain [chain_up [$iterm getNet]]
  set upper ""
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    if {[leaf_info [lindex $chain $index]] eq ""} {
      set upper [lindex $chain $index]
      set above [lindex $chain [expr {$index + 1}]]
      break
    }
  }
  if {$upper eq ""} {
    puts "trim: $name: no net above it to branch from, left"
    continue
  }
  dict set branch_upper [$above getName] $upper
  dict lappend branch_registers [$above getName] $iterm
}
dict for {above_name registers} $branch_registers {
  set names [lmap iterm $registers { [$iterm getInst] getName }]
  puts "trim: a branch from $above_name beside the driver of [[dict get $branch_upper $above_name] getName] for [join $names {, }]"
}

# edits
# The global router is started first, so that it sees every net that the edits and the repair change. It takes
# the routed database's guides, and only the nets whose wires are taken out below are routed again.
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}
remove_fillers
set before [snapshot]
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
global_route -start_incremental

# Nets whose pins change lose their extracted parasitics and are estimated from the placement instead.
set changed [dict create]
proc changed {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}
set moved 0
dict for {net_name items} $moves {
  set target [$block findNet $net_name]
  changed $target
  foreach iterm $items {
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $target
    incr moved
  }
}
set own 0
dict for {source_name groups} $own_plans {
  set source [$block findNet $source_name]
  foreach group $groups {
    lassign [centroid $group] x y
    set name [next_name trim_leaf]
    changed $source
    set buffer [odb::dbInst_create $block [$db findMaster $own_cell] $name]
    $buffer setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $group {
      changed [$iterm getNet]
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm Y] connect $output
    [$buffer findITerm A] connect $source
    changed $output
    incr own
  }
}
set branch_cell BUFx12_ASAP7_75t_R
set branch_leaf_cell BUFx8_ASAP7_75t_R
dict for {above_name registers} $branch_registers {
  set above [$block findNet $above_name]
  set upper_driver [[dict get $branch_upper $above_name] getFirstOutput]
  changed $above
  set name [next_name trim_branch]
  set trunk [odb::dbInst_create $block [$db findMaster $branch_cell] $name]
  lassign [$upper_driver getAvgXY] found x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  set trunk_net [odb::dbNet_create $block ${name}_net]
  $trunk_net setSigType CLOCK
  [$trunk findITerm A] connect $above
  [$trunk findITerm Y] connect $trunk_net
  changed $trunk_net
  set name [next_name trim_leaf]
  set leaf [odb::dbInst_create $block [$db findMaster $branch_leaf_cell] $name]
  lassign [centroid $registers] x y
  $leaf setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block ${name}_net]
  $leaf_net setSigType CLOCK
  [$leaf findITerm A] connect $trunk_net
  [$leaf findITerm Y] connect $leaf_net
  changed $leaf_net
  foreach iterm $registers {
    changed [$iterm getNet]
    $iterm disconnect
    $iterm connect $leaf_net
  }
  incr own
}
global_connect

# A leaf that the moves leave without loads would drive a net with one pin, which the router refuses (DRT-0222).
# Such a leaf goes, and then a buffer above it that only it loaded.
proc unloaded {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} {
    return 0
  }
  set driver [[$net getFirstOutput] getInst]
  if {![is_buffer $driver]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $driver && ![is_dummy [$iterm getInst]]} {
      return 0
    }
  }
  return 1
}
set swept 0
foreach net_name [dict keys $changed] {
  set net [$block findNet $net_name]
  while {[unloaded $net]} {
    set inst [[$net getFirstOutput] getInst]
    set input [[clock_input $inst] getNet]
    changed $input
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $inst} {
        set dummy [$iterm getInst]
        $iterm disconnect
        odb::dbInst_destroy $dummy
        incr swept
      }
    }
    [clock_input $inst] disconnect
    [$inst findITerm Y] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr swept
    set net $input
  }
}
puts "trim: $moved registers moved to [dict size $moves] leaves, $own leaves of their own or branches, $swept buffers without loads taken out"

# predictions: the changed nets are estimated from the placement, every other net keeps its extracted wires
estimate_parasitics -placement
set changed_file [file rootname $::env(TRIM_SPEF)]_changed.txt
set kept_spef [file rootname $::env(TRIM_SPEF)]_kept.spef
set handle [open $changed_file w]
puts $handle [join [lmap name [dict keys $changed] { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }] \n]
close $handle
if {[catch {exec python3 $::env(PROJECT_SCRIPTS)/spef_drop_nets.py $::env(TRIM_INPUT_SPEF) $kept_spef $changed_file} message]} {
  fail "spef_drop_nets: $message"
}
puts [lindex [split $message \n] end]
read_parasitics $kept_spef
report "after the clock edits"
lassign [clk_arrivals] arrivals means
foreach name [dict keys $port_set] {
  if {![dict exists $arrivals $name]} continue
  set slow [expr {[dict get $arrivals $name slow] - [dict get $means slow]}]
  set fast [expr {[dict get $arrivals $name fast] - [dict get $means fast]}]
  if {abs($slow) > 35.0 || abs($fast) > 35.0} {
    puts [format "trim: planned, port register %s at %+.1f/%+.1f ps" $name $slow $fast]
  }
}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $slew_limit - 6.0} {
    puts [format "trim: planned, %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
  }
}
if {$plan_only} {
  exit 0
}

# repair on the extracted wires, with margins for the difference to sign-off's extraction and the new wires
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose

# Cells that were there before are locked, so that only new and resized cells move.
proc legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# the nets of new, resized or moved cells, and the clock nets that the edits changed
proc touched_nets {before} {
  set touched $::changed
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] 1
    }
  }
  return $touched
}

set route_args [list -output_drc $::env(TRIM_DRC_REPORT) -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc route_detail {} {
  detailed_route {*}$::route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::route_args
  }
}

# In a new session the detailed router's pin access sees the wires of the routed nets, and it stopped on a pin
# without an access point (DRT-1231) on a net that no edit had touched, so the first round takes out every signal
# wire and routes the block again from its guides; the guides of the changed nets are made anew. In the same
# session the router keeps its state, so the second round takes out only the touched nets' wires.
proc reroute {before all} {
  legalize $before
  set touched [touched_nets $before]
  set wires 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {!$all && ![dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  puts "trim: [dict size $touched] nets changed, wires of $wires nets taken out"
  global_route -end_incremental
  route_detail
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# extract_parasitics rewrites the wires of the database it reads (run r13), so a written copy is extracted in a
# session of its own.
proc extract_apart {database} {
  set log [file rootname $::env(TRIM_SPEF)]_extract.log
  if {[catch {exec env EXTRACT_DB=$database EXTRACT_SPEF=$::env(TRIM_SPEF) \
      openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(PROJECT_SCRIPTS)/eco_extract.tcl >$log 2>@1}]} {
    fail "the extraction of $database failed; see $log"
  }
  read_parasitics $::env(TRIM_SPEF)
}

reroute $before 1
write_db $::env(TRIM_OUTPUT)
extract_apart $::env(TRIM_OUTPUT)
lassign [report "after the route"] setup hold

# a second round on the routed wires, in the same session
if {$setup < 1.0 || $hold < 1.0} {
  set before [snapshot]
  set ::changed [dict create]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 4 -verbose
  repair_timing -hold -hold_margin 4 -verbose
  reroute $before 0
  write_db $::env(TRIM_OUTPUT)
  extract_apart $::env(TRIM_OUTPUT)
  report "after the second round"
} else {
  puts "trim: second round not needed"
}
