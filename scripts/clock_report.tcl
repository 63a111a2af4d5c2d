proc fail {message} {
  puts "clock_report: FAIL $message"
  exit 1
}

foreach name {DATABASE FLOW_VARS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
  }
}
source $::env(FLOW_VARS)

# parasitics files
# SPEF is one file for every corner, or one file a corner when its name holds {corner} (6_final_{corner}.spef).
set spef_files [dict create]
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    set file [string map [list "{corner}" $corner] $::env(SPEF)]
    if {![file readable $file]} {
      fail "SPEF $file is not readable"
    }
    dict set spef_files $corner $file
  }
}

# corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {[dict size $spef_files]} {
  dict for {corner file} $spef_files {
    if {[catch {read_spef -corner $corner $file} message]} {
      fail "can't read $file: $message"
    }
  }
} else {
  estimate_parasitics -placement
}

# The constraints measure port budgets from the built tree, and so give the procedures used below.
set ::clock_tree_built 1
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : $::env(PROJECT_SDC)}]
if {[catch {read_sdc $sdc} message]} {
  fail "can't read $sdc: $message"
}
if {[info commands ::clock_arrival::measure] eq ""} {
  fail "$sdc does not source the sign-off clock arrival procedures"
}

set_propagated_clock [all_clocks]

# arrivals at the registers
# Registers are the flops. Clock gates and macros are no sinks of the tree, as in the port budgets.
foreach clock {clk aclk} {
  if {[llength [get_clocks -quiet $clock]] == 0} {
    fail "no clock $clock in $sdc"
  }
}

set means [dict create]
puts [format "%-5s %-6s %9s %9s %9s %9s %9s %10s" clock corner registers mean min max skew insertion]
foreach clock {clk aclk} {
  lassign [::clock_arrival::measure $clock] name pins corner_means
  if {![dict size $pins]} {
    fail "clock $clock reaches no register"
  }

  set port_pin [sta::get_port_pin [get_ports $clock]]
  set port_times [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise]

  foreach corner $::env(CORNERS) {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [expr {[dict get $corners $corner] * 1e12}]
      }
    }
    if {![llength $times]} {
      fail "clock $clock has no arrival at corner $corner"
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set minimum [tcl::mathfunc::min {*}$times]
    set maximum [tcl::mathfunc::max {*}$times]
    set port_time 0.0
    if {[dict exists $port_times $clock $corner]} {
      set port_time [expr {[dict get $port_times $clock $corner] * 1e12}]
    }
    dict set means $clock $corner $mean
    puts [format "%-5s %-6s %9d %9.1f %9.1f %9.1f %9.1f %10.1f" $clock $corner [llength $times] $mean $minimum \
      $maximum [expr {$maximum - $minimum}] [expr {$mean - $port_time}]]
  }
}
puts "(ps; insertion is the mean arrival less the arrival at the clock port)"

# balance of the two trees
set failed 0
foreach corner $::env(CORNERS) {
  set difference [expr {[dict get $means aclk $corner] - [dict get $means clk $corner]}]
  set verdict [expr {abs($difference) <= 20.0 ? "within" : "outside"}]
  puts [format "clock_report: %s aclk - clk mean arrival %+.1f ps, %s 20 ps" $corner $difference $verdict]
  if {abs($difference) > 20.0} {
    set failed 1
  }
}
if {$failed} {
  fail "aclk and clk mean arrivals differ by more than 20 ps"
}
puts "clock_report: PASS"
