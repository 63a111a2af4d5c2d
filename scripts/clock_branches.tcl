proc fail {message} {
  puts "clock_branches: FAIL $message"
  exit 1
}

# SPEF=placement estimates the wires as the clock-tree stage does, SPEF=global_route from fresh global routes
set estimate [expr {[info exists ::env(SPEF)] && $::env(SPEF) in {placement global_route} ? $::env(SPEF) : ""}]
set placement [expr {$estimate ne ""}]
foreach name [expr {$placement ? {DATABASE FLOW_VARS} : {DATABASE SPEF FLOW_VARS}}] {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
  }
}
source $::env(FLOW_VARS)

# one corner, slow unless BRANCH_CORNER=fast
set corner [expr {[info exists ::env(BRANCH_CORNER)] ? $::env(BRANCH_CORNER) : "slow"}]
if {$corner ni {slow fast}} {
  fail "unknown corner $corner"
}
define_corners $corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $library
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {$placement} {
  set_wire_rc -clock -layer M5
} elseif {[catch {read_spef -corner $corner $::env(SPEF)} message]} {
  fail "can't read $::env(SPEF): $message"
}
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
if {$estimate eq "placement"} {
  estimate_parasitics -placement
} elseif {$estimate eq "global_route"} {
  source $::env(FASTROUTE_TCL)
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.40
  global_route -congestion_iterations 30 -allow_congestion
  estimate_parasitics -global_routing
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [::clock_arrival::measure clk] name pins means
if {![dict size $pins]} {
  fail "clk reaches no register"
}
set mean [expr {[dict get $means $corner] * 1e12}]

# die thirds for the regions
set die [$block getDieArea]
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
proc region {x y} {
  upvar #0 width width height height
  set column [lindex {west centre east} [expr {min(2, int(3.0 * $x / $width))}]]
  set row [lindex {south middle north} [expr {min(2, int(3.0 * $y / $height))}]]
  return "$row $column"
}

# each register's leaf, gate and depth
set groups [dict create]
dict for {pin corners} $pins {
  set offset [expr {[dict get $corners $corner] * 1e12 - $mean}]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set fanout [expr {[llength [$net getITerms]] - 1}]
  set gate free
  set depth 0
  set driver [$net getFirstOutput]
  while {$driver ne "NULL"} {
    incr depth
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $gate eq "free"} {
      set gate [regsub {\.u_icg$} [regsub -all {\\} [$inst getName] {}] {}]
      regsub -all {\[[0-9]+\]} $gate {[]} gate
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  lassign [$iterm getAvgXY] found x y
  set fanout_class [expr {$fanout <= 8 ? "1-8" : $fanout <= 16 ? "9-16" : $fanout <= 24 ? "17-24" : "25+"}]
  foreach key [list "branch $gate" "depth $depth" "region [region [expr {$x - [$die xMin]}] [expr {$y - [$die yMin]}]]" \
    "leaf fanout $fanout_class"] {
    dict lappend groups $key $offset
  }
}

set offsets {}
dict for {pin corners} $pins {
  lappend offsets [expr {[dict get $corners $corner] * 1e12 - $mean}]
}
puts [format "clock_branches: clk mean %.1f ps at %s, %d registers, skew %.1f ps (%+.1f to %+.1f)" $mean \
  [dict get {slow SS fast FF} $corner] [dict size $pins] \
  [expr {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets]}] \
  [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
puts [format "%-56s %8s %8s %8s %8s" group registers mean min max]
foreach key [lsort [dict keys $groups]] {
  set values [dict get $groups $key]
  puts [format "%-56s %8d %+8.1f %+8.1f %+8.1f" $key [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
