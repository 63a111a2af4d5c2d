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

# extracted parasitics
# The SPEF is read once for each corner, since a single read leaves the fast corner with the slow one's wires.
proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_SPEF)
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
}
extract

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
  return [list $setup $hold]
}
report "before the ECO"

# clock edits
# They are planned on the extracted arrivals. The SPEF is read again afterwards, so that every net the edits left
# alone keeps its extracted wires during the repair.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
source $::env(PROJECT_SCRIPTS)/eco_clock.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# repair
# The margins cover the difference between this extraction and sign-off's.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 8 -verbose

# legalization
# Cells that were there before are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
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

# routing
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
set route_args [list -output_drc $::env(ECO_DRC_REPORT) -or_seed $::env(OR_SEED) \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The database is written ahead of the extraction, which rewrites every wire in its own form and drops segments
# and patches that the GDS and the rule deck need (run r13).
write_db $::env(ECO_OUTPUT)
extract
report "after the ECO"
