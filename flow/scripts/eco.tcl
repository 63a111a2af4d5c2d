proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

foreach name {FLOW_VARS NUM_CORES ECO_INPUT ECO_OUTPUT ECO_SPEF ECO_DRC_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)

# corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

# extracted parasitics
# extract_parasitics rewrites every wire of the database it reads and drops segments and patches that the GDS and
# the rule deck need (run r13), so a written database is extracted in a session of its own. The SPEF is read once
# for each corner, since a single read leaves the fast corner with the slow one's wires.
proc extract {database spef} {
  set log [file rootname $spef]_extract.log
  if {[catch {exec env EXTRACT_DB=$database EXTRACT_SPEF=$spef \
      openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(PROJECT_SCRIPTS)/eco_extract.tcl >$log 2>@1}]} {
    fail "the extraction of $database failed; see $log"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc report {when} {
  foreach corner $::env(CORNERS) {
    set setup [expr {[sta::time_ui_sta [sta::worst_slack -corner $corner -max]] * 1e12}]
    set hold [expr {[sta::time_ui_sta [sta::worst_slack -corner $corner -min]] * 1e12}]
    puts [format "eco: %s, %s worst setup %.1f ps, worst hold %.1f ps" $when $corner $setup $hold]
  }
}

# cells and nets as they are
proc cells {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

proc pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] { $iterm getName }]
    dict set pins [$net getName] [lsort [concat $names [lmap bterm [$net getBTerms] { $bterm getName }]]]
  }
  return $pins
}

remove_fillers
set cells_before [cells]
set pins_before [pins]

# Every placed cell is locked here, and the cells that the repair resizes are freed after it, so that only they
# and the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked [$inst getName]
  }
}

set input_spef [file rootname $::env(ECO_SPEF)]_input.spef
extract $::env(ECO_INPUT) $input_spef
report "before the ECO"

# late port registers
# Registers on port paths must arrive within 50 ps of the mean register arrival. On the routed block some clock
# drivers above such registers come out late, so each driver whose port registers arrive more than 35 ps after the
# mean at the slow corner takes its clock from the net above its own input net, one buffer higher in the tree. The
# figures after the moves keep the extracted wires of the edited nets, without the moved pins.
source $::env(PROJECT_SCRIPTS)/port_registers.tcl

proc clock_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc late_drivers {registers limit} {
  set offsets [dict get [port_register_offsets $registers] slow]
  set drivers [dict create]
  set worst -1e9
  foreach inst $registers {
    if {![dict exists $offsets $inst]} continue
    set offset [dict get $offsets $inst]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $limit} {
      set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
      dict lappend drivers [$driver getInst] $offset
    }
  }
  return [list $drivers $worst]
}

set registers [port_registers]
set moved {}
set vacated {}
lassign [late_drivers $registers 35.0] drivers worst
puts [format "eco: port registers at most %+.1f ps from the mean at the slow corner, %d late drivers" \
  $worst [dict size $drivers]]
dict for {driver offsets} $drivers {
  # a driver behind a clock gate moves with its gate when the gate's output net has no buffer above it
  while 1 {
    set input [clock_input $driver]
    set net [$input getNet]
    set above [[$net getFirstOutput] getInst]
    set above_input [clock_input $above]
    if {[regexp {^(BUF|HB)} [[$above getMaster] getName]] || $above_input eq "NULL"} break
    set driver $above
  }
  if {$driver in $moved} continue
  if {$above_input eq "NULL" || [llength [[$above_input getNet] getBTerms]]} {
    puts "eco: [$driver getName] stays on [$net getName], driven by [$above getName]"
    continue
  }
  set parent [$above_input getNet]
  $input disconnect
  $input connect $parent
  lappend moved $driver
  lappend vacated [$net getName]
  puts [format "eco: %s moved from %s to %s, port registers up to %+.1f ps" [$driver getName] [$net getName] \
    [$parent getName] [tcl::mathfunc::max {*}$offsets]]
}

# A tree buffer whose every load moved up is taken out, since the router refuses a driver without a guide
# (DRT-0222).
set removed 0
foreach name $vacated {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads]} continue
  set buffer [[$net getFirstOutput] getInst]
  if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} continue
  puts "eco: [$buffer getName] and [$net getName] taken out, no load left"
  foreach iterm [$buffer getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  incr removed
}

lassign [late_drivers $registers 35.0] drivers worst
puts [format "eco: after the moves, port registers at most %+.1f ps from the mean at the slow corner" $worst]
set offsets [port_register_offsets $registers]
foreach corner $::env(CORNERS) {
  set values [dict values [dict get $offsets $corner]]
  puts [format "eco: after the moves, %s port registers from %+.1f to %+.1f ps of the mean" $corner \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# slew
# repair_design stopped on this session's parasitics (EST-0104), so the driver of each pin over its slew limit takes
# the next stronger cell of its family.
proc stronger {master} {
  if {![regexp {^(.*x)([0-9]+)(_ASAP7_.*)$} $master -> head drive tail]} {
    return NULL
  }
  for {set next [expr {$drive + 1}]} {$next <= $drive + 4} {incr next} {
    set found [[ord::get_db] findMaster $head$next$tail]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}

tee -variable slew_report {report_check_types -max_slew -violators}
set slew_drivers {}
foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $slew_report] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    if {$inst ni $slew_drivers} {
      lappend slew_drivers $inst
    }
  }
}
foreach inst $slew_drivers {
  set master [stronger [[$inst getMaster] getName]]
  if {$master eq "NULL"} {
    puts "eco: no stronger cell for [$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  puts "eco: [$inst getName] [[$inst getMaster] getName] to [$master getName] for slew"
  $inst swapMaster $master
}
tee -variable slew_report {report_check_types -max_slew -violators}
puts "eco: [regexp -all -line {\(VIOLATED\)} $slew_report] pins over their slew limit after the resizing"

# The placement estimate comes after these edits, since the estimator does not follow them (EST-0104 in the
# repair), and before the SPEF again, so that a net that the repair changes is estimated from the placement and
# every other net keeps its extracted wires. The edited clock nets keep theirs too, without the moved pins.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_spef
}
report "after the clock and slew edits"


source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
global_route -start_incremental

# On a routed block, repair_timing builds its buffer trees from the global routes, and the routes that the router
# took from the guides of a routed database missed pins of their nets (RSZ-0074). The wires are detached for the
# repair, so that it works from the placement, and the unchanged nets get them back after it.
set detached [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_detach $wire
    dict set detached [$net getName] $wire
  }
}
est::set_parasitics_src placement

# The margins cover the difference between this extraction and sign-off's, and the new wires.
source $::env(PROJECT_SCRIPTS)/hold_cells.tcl
repair_timing -setup -setup_margin 5 -verbose
set cells_after_setup [cells]
unset_dont_use $::hold_cells
repair_timing -hold -hold_margin 10 -verbose
set_dont_use $::hold_cells

# added and resized cells
proc is_buffer {master} {
  set cell [sta::find_liberty_cell $master]
  return [expr {$cell ne "NULL" && [$cell is_buffer]}]
}

set added(setup) 0
set added(hold) 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[dict exists $cells_before $name]} {
    if {[lindex [dict get $cells_before $name] 0] ne $master} {
      $inst setPlacementStatus PLACED
      incr resized
    }
  } elseif {[is_buffer $master]} {
    incr added([expr {[dict exists $cells_after_setup $name] ? "setup" : "hold"}])
  }
}
puts "eco: $added(setup) setup buffers and $added(hold) hold buffers added, $resized cells resized"

detailed_placement
foreach name $locked {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets whose pins changed or moved
set pins_after [pins]
set touched [dict create]
dict for {name pins} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}

global_route -end_incremental

# Every wire is routed again from its guide, the clock's too; the tree's cells stay as they are.
# Routing only the changed nets stopped twice on this block with DRT-1231 (a pin without access point) on nets that
# no edit touched: at the start on two scan-enable pins, and again in the second iteration on a scan input after the
# nets of every cell beside a new one had been added. The router finds its access points among the wires already
# there, so a pin crowded by kept wires can be left without one, and the fault shows only when a later iteration
# rips up that pin's wire. With no wire kept, access is found as in the full route. The guides of unchanged nets are
# those of the route stage.
dict for {name wire} $detached {
  odb::dbWire_destroy $wire
}
puts "eco: [dict size $touched] nets changed, wires of all [dict size $detached] routed nets taken out"

# detailed route
# Should the router still stop on a pin without an access point (DRT-1231), the wires that it made for the nets of
# that pin's cell are taken out and the route is run again, at most six times.
proc take_out {names} {
  set wires 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr wires
    }
  }
  return $wires
}

proc pin_net {pin} {
  set block [ord::get_db_block]
  set split [string last / $pin]
  if {$split > 0} {
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        return [[$iterm getNet] getName]
      }
    }
  }
  foreach name [list $pin [regsub {^PIN/} $pin {}]] {
    set bterm [$block findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      return [[$bterm getNet] getName]
    }
  }
  return ""
}

# the signal nets of the cell that owns a pin
proc cell_nets {pin} {
  set split [string last / $pin]
  if {$split <= 0} {
    return {}
  }
  set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$split - 1}]]]
  if {$inst eq "NULL"} {
    return {}
  }
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend names [$net getName]
    }
  }
  return $names
}

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc route {} {
  for {set attempt 0} {1} {incr attempt} {
    set output ""
    if {![catch {tee -variable output [list detailed_route {*}$::route_args]} message]} {
      return
    }
    set nets {}
    foreach {match pin} [regexp -all -inline -- {DRT-1231\] Pin (\S+) does not have access point} $output] {
      set net [pin_net $pin]
      if {$net eq ""} {
        fail "detailed_route: no net found for pin $pin"
      }
      lappend nets $net {*}[cell_nets $pin]
    }
    if {![llength $nets]} {
      fail "detailed_route: $message"
    }
    if {$attempt == 6} {
      fail "detailed_route still finds pins without access point after 6 reroutes: [lsort -unique $nets]"
    }
    set nets [lsort -unique $nets]
    puts "eco: DRT-1231 on [llength $nets] nets, wires of [take_out $nets] nets taken out"
  }
}

file delete -force $::env(ECO_DRC_REPORT)
route
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  route
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_OUTPUT)

# results
extract $::env(ECO_OUTPUT) $::env(ECO_SPEF)
report "after the ECO"
if {![file exists $::env(ECO_DRC_REPORT)]} {
  fail "detailed_route wrote no $::env(ECO_DRC_REPORT)"
}
set handle [open $::env(ECO_DRC_REPORT)]
set markers [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
puts "eco: $added(setup) setup buffers, $added(hold) hold buffers, $markers DRC markers"
