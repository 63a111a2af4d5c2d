# Hold endpoints of a database before hold repair, split by the cause of their shortfall.
# For each register endpoint whose hold slack is under the repair margin at one corner, the nominal clock skew of
# its path (capture minus launch register arrival, each midway between early and late, as the sign-off procedures
# measure it) is taken out of the slack. An endpoint that would still be under the margin with that skew at zero
# misses for the rest of the clock term: the derate on the tree below the common point of its two clock paths,
# the hold uncertainty and the margin itself, against a short data path.
# Environment: DATABASE, FLOW_VARS, HOLD_CORNER (slow or fast, default fast), HOLD_MARGIN (ps, default 10), and
# HOLD_DERATE=0 to time without the constraints' OCV derates, as a what-if.
proc fail {message} {
  puts "hold_study: FAIL $message"
  exit 1
}

foreach name {DATABASE FLOW_VARS} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
  }
}
source $::env(FLOW_VARS)
set corner [expr {[info exists ::env(HOLD_CORNER)] ? $::env(HOLD_CORNER) : "fast"}]
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? double($::env(HOLD_MARGIN)) : 10.0}]

# one corner a session, since a generated clock's latency mixes corners
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(HOLD_DERATE)] && $::env(HOLD_DERATE) eq "0"} {
  foreach side {-early -late} {
    set_timing_derate $side -cell_delay 1.0
    set_timing_derate $side -net_delay 1.0
  }
  puts "hold_study: what-if without the OCV derates"
}
estimate_parasitics -placement

# nominal register arrivals (seconds) by clock pin
set nominal {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set nominal [get_full_name $pin] [dict get $corners $corner]
  }
}
if {![dict size $nominal]} {
  fail "no register arrival found"
}

set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
set registers 0
set others 0
set by_skew [dict create]
set still 0
foreach path_end $ends {
  set slack [expr {[$path_end slack] * 1e12}]
  set start [get_full_name [get_property $path_end startpoint]]
  if {![dict exists $nominal $start]} {
    regsub {/[^/]+$} $start {/CLK} start
  }
  set capture [get_property $path_end endpoint_clock_pin]
  if {$capture eq "" || $capture eq "NULL" || ![dict exists $nominal $start] \
      || ![dict exists $nominal [get_full_name $capture]]} {
    # ports and macro pins
    incr others
    continue
  }
  incr registers
  set skew [expr {([dict get $nominal [get_full_name $capture]] - [dict get $nominal $start]) * 1e12}]
  dict incr by_skew [expr {int(floor($skew / 10.0)) * 10}]
  if {$slack + $skew < $margin} {
    incr still
  }
}
puts [format "hold_study: %s, %d register endpoints under %.1f ps of hold slack, %d at ports or macros" \
  $corner $registers $margin $others]
foreach bucket [lsort -integer [dict keys $by_skew]] {
  puts [format "hold_study: %s, nominal capture minus launch %+4d to %+4d ps: %d" $corner $bucket \
    [expr {$bucket + 10}] [dict get $by_skew $bucket]]
}
puts [format "hold_study: %s, %d of %d would still be under the margin with no nominal skew" $corner $still \
  $registers]
