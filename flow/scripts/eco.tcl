proc fail {message} {
  puts "eco: FAIL $message"
  exit 1
}

foreach name {FLOW_VARS NUM_CORES ECO_INPUT ECO_ROUTED ECO_OUTPUT ECO_SPEF ECO_DRC_REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)
# With ECO_PLAN set to 1, the script stops after the clock edits and reports their predicted arrivals.
set plan_only [expr {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) eq "1"}]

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

# extracted parasitics
# The SPEF is read once for each corner, since a single read leaves the fast corner with the slow one's wires.
proc read_parasitics {file} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $file
  }
}

# extract_parasitics rewrites every wire of the database in its own form and drops segments and patches that the
# GDS and the rule deck need (run r13). It runs in this session only ahead of the full reroute, which replaces every
# wire. A routed database is extracted from a written copy in a session of its own.
proc extract_here {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  read_parasitics $::env(ECO_SPEF)
}

proc extract_apart {database} {
  set log [file rootname $::env(ECO_SPEF)]_extract.log
  if {[catch {exec env EXTRACT_DB=$database EXTRACT_SPEF=$::env(ECO_SPEF) \
      openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $::env(PROJECT_SCRIPTS)/eco_extract.tcl >$log 2>@1}]} {
    fail "the extraction of $database failed; see $log"
  }
  read_parasitics $::env(ECO_SPEF)
}

extract_here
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

# registers on port paths
# Inputs are followed forward and outputs back, as the port budgets see them. The scan enable is held in the
# functional mode and reaches every flop, so it is left out. Only names with a clock arrival are registers.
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

proc report {when} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco: %s, worst setup %.1f ps, worst hold %.1f ps" $when $setup $hold]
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
    puts [format "eco: %s, %s clk mean %.1f ps, port registers worst %+.1f ps, %d over 45 ps" \
      $when $corner $mean $worst $over]
  }
  # clock-pin slew at the slow corner, where it is highest
  set worst_slew 0.0
  set over 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$slew > 60.0} {
      incr over
    }
  }
  puts [format "eco: %s, clock-pin slew at SS worst %.1f ps, %d pins over 60 ps" $when $worst_slew $over]
  return [list $setup $hold]
}
report "before the ECO"

# cells as they are, to find the new, resized and moved ones later
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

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

set route_args [list -output_drc $::env(ECO_DRC_REPORT) -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
proc route_detail {} {
  detailed_route {*}$::route_args
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$::route_args
  }
}

# round 1: clock edits
# They are planned on the extracted arrivals. The nets that the edits change are estimated from the placement, and
# every other net keeps its extracted wires during the repair.
# nets with a driver and no load, which the router refuses (DRT-0222)
proc one_pin_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      lappend found [$net getName]
    }
  }
  return $found
}
set lone_before [one_pin_nets]
set before [snapshot]
remove_fillers
source $::env(PROJECT_SCRIPTS)/eco_clock.tcl
set lone_after [one_pin_nets]
if {[llength $lone_after] > [llength $lone_before]} {
  fail "the clock edits left nets with one pin: [lrange [lmap name $lone_after { expr {$name in $lone_before ? [continue] : $name} }] 0 9]"
}
estimate_parasitics -placement
set changed_file [file rootname $::env(ECO_SPEF)]_changed.txt
set kept_spef [file rootname $::env(ECO_SPEF)]_kept.spef
set handle [open $changed_file w]
puts $handle [join [dict keys $::eco_changed] \n]
close $handle
if {[catch {exec python3 $::env(PROJECT_SCRIPTS)/spef_drop_nets.py $::env(ECO_SPEF) $kept_spef $changed_file} message]} {
  fail "spef_drop_nets: $message"
}
puts [lindex [split $message \n] end]
read_parasitics $kept_spef
report "after the clock edits"
if {$plan_only} {
  lassign [clk_arrivals] arrivals means
  foreach name [port_registers] {
    if {![dict exists $arrivals $name]} continue
    set slow [expr {[dict get $arrivals $name slow] - [dict get $means slow]}]
    set fast [expr {[dict get $arrivals $name fast] - [dict get $means fast]}]
    if {abs($slow) > 40.0 || abs($fast) > 40.0} {
      puts [format "eco: planned, port register %s at %+.1f/%+.1f ps" $name $slow $fast]
    }
  }
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > 60.0} {
      puts [format "eco: planned, %s slew %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
    }
  }
  exit 0
}

# The margins cover the difference between this extraction and sign-off's, and the full reroute below.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 10 -verbose
legalize $before

# A detailed route in a new session takes every net from its guides, and wires left in place were routed twice, so
# every signal wire is taken out and the block is routed again as the flow does.
set wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wires
  }
}
puts "eco: wires of $wires nets taken out"
source $::env(PROJECT_SCRIPTS)/pre_drt.tcl
route_detail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(ECO_ROUTED)
extract_apart $::env(ECO_ROUTED)
lassign [report "after the route"] setup hold

# round 2: repair on the routed wires
# In this session the global and detailed routers keep their state, so only the nets of new, resized or moved
# cells are routed again.
if {$setup < 3.0 || $hold < 3.0} {
  set before [snapshot]
  remove_fillers
  global_route -start_incremental
  repair_timing -setup -setup_margin 4 -verbose
  repair_timing -hold -hold_margin 4 -verbose
  legalize $before
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  puts "eco: round 2, [dict size $touched] nets routed again"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  route_detail
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(ECO_OUTPUT)
  extract_apart $::env(ECO_OUTPUT)
  report "after the ECO"
} else {
  file copy -force $::env(ECO_ROUTED) $::env(ECO_OUTPUT)
  puts "eco: round 2 not needed"
}
