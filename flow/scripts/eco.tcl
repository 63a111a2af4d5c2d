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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]

proc slacks {} {
  return [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min]]
}
lassign [slacks] setup hold
puts [format "eco: before repair, worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
if {$setup >= 0 && $hold >= 0} {
  puts "eco: nothing to repair"
  write_db $::env(ECO_OUTPUT)
  exit 0
}

# repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The margins cover the difference between this extraction and sign-off's.
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# nets of every new, resized or moved cell lose their wires and are routed again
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
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC_REPORT) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# timing after the repair
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
lassign [slacks] setup hold
puts [format "eco: after repair, worst setup %.1f ps, worst hold %.1f ps" [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
write_db $::env(ECO_OUTPUT)
