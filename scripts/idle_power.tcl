proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

proc milliwatts {watts} {
  return [format %.4f [expr {$watts * 1e3}]]
}

foreach name {DATABASE VCD VCD_SCOPE RCX_RULES SDC LIBERTY CORNER WORK MINIMUM_ANNOTATED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE VCD RCX_RULES SDC} {
  if {![file readable $::env($name)]} {
    fail "$::env($name) is not readable"
  }
}
set corner $::env(CORNER)
set work $::env(WORK)
set scope $::env(VCD_SCOPE)
set minimum_share $::env(MINIMUM_ANNOTATED)

foreach library $::env(LIBERTY) {
  if {![file readable $library]} {
    fail "Liberty $library is not readable"
  }
  read_liberty $library
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $work/sucrose_mfnr_$corner.spef
read_spef $work/sucrose_mfnr_$corner.spef

# The constraints place the port budgets against the built tree.
set ::clock_tree_built 1
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "can't read $::env(SDC): $message"
}
set_propagated_clock [all_clocks]

# activity of the idle window
if {[catch {read_vcd -scope $scope $::env(VCD)} message]} {
  fail "can't read $::env(VCD): $message"
}

# The tree buffers below a clock gate are not matched by name in the window, so they take the activity of the
# gate output by propagation.
set annotation_report $work/annotation_$corner.txt
report_activity_annotation -report_unannotated > $annotation_report
set annotation [open $annotation_report]
set annotated 0
set unannotated 0
set missing {}
while {[gets $annotation line] >= 0} {
  if {[regexp {^vcd\s+(\d+)} $line -> count]} {
    set annotated $count
  } elseif {[regexp {^unannotated\s+(\d+)} $line -> count]} {
    set unannotated $count
  } elseif {[regexp {^ (\S+)$} $line -> pin] && [llength $missing] < 5} {
    lappend missing $pin
  }
}
close $annotation
set pins [expr {$annotated + $unannotated}]
if {$pins == 0} {
  fail "$corner: no pin activity reported"
}
set share [expr {100.0 * $annotated / $pins}]
puts [format "idle_power: %s annotated %d of %d pins (%.2f%%) from %s with scope %s" $corner $annotated $pins $share \
  [file tail $::env(VCD)] $scope]
if {$share < $minimum_share} {
  if {[llength $missing]} {
    puts "  not annotated, for example: [join $missing {, }]"
  }
  fail [format "%s: the window annotates %.2f%% of the pins, below %.1f%%" $corner $share $minimum_share]
}

foreach clock {clk aclk} {
  set activity [get_property [get_ports $clock] activity]
  puts [format "idle_power: %s %s port at %.1f MHz" $corner $clock [expr {[lindex $activity 0] / 2e6}]]
}

# clock gates
set gates [get_cells -filter "ref_name =~ ICG*" *]
set open {}
foreach gate $gates {
  set output [get_pins -of_objects $gate -filter "direction == output"]
  if {[lindex [get_property $output activity] 0] > 0.0} {
    lappend open [get_full_name $gate]
  }
}
puts "idle_power: $corner clock gates open in the window: [llength $open] of [llength $gates]"
if {[llength $open]} {
  puts "  open, for example: [join [lrange $open 0 4] {, }]"
}

# power by group
report_power -digits 6
set scene [sta::cmd_scene]
set groups [sta::design_power $scene]
set total [lrange $groups 0 3]
if {[lindex $total 3] <= 0.0} {
  fail "$corner: no power reported"
}

# leakage by threshold voltage
set leakage [dict create R 0.0 L 0.0 SL 0.0 macro 0.0 other 0.0]
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
    set group $suffix
  } elseif {[string match fakeram_* $master]} {
    set group macro
  } else {
    set group other
  }
  dict set leakage $group [expr {[dict get $leakage $group] + [lindex [sta::instance_power $inst $scene] 2]}]
}
set summed [tcl::mathop::+ {*}[dict values $leakage]]
if {abs($summed - [lindex $total 2]) > 0.001 * [lindex $total 2]} {
  fail "$corner: leakage by instance adds up to [milliwatts $summed] mW, the design reports\
    [milliwatts [lindex $total 2]] mW"
}

lassign $total internal switching leaked all
puts "idle_power: $corner total [milliwatts $all] mW, internal [milliwatts $internal], switching [milliwatts $switching],\
  leakage [milliwatts $leaked]"
foreach {label first} {"clock network" 12 registers 4 logic 8 macros 16} {
  lassign [lrange $groups $first [expr {$first + 3}]] internal switching leaked all
  puts [format "idle_power: %s %s %s mW (%.1f%%), internal %s, switching %s, leakage %s" $corner $label \
    [milliwatts $all] [expr {100.0 * $all / [lindex $total 3]}] [milliwatts $internal] [milliwatts $switching] \
    [milliwatts $leaked]]
}
set line "idle_power: $corner leakage by Vt class"
foreach {group label} {R RVT L LVT SL SLVT macro macros other other} {
  set value [dict get $leakage $group]
  if {$group ne "other" || $value > 0.0} {
    append line [format ", %s %s mW (%.1f%%)" $label [milliwatts $value] [expr {100.0 * $value / $summed}]]
  }
}
puts $line
puts "idle_power: PASS $corner"
