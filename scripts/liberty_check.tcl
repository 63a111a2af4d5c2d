fconfigure stdout -buffering line

proc fail {message} {
  puts "liberty_check: FAIL $message"
  exit 1
}

foreach name {DATABASE SPEF VIEW_SDC VIEW_LIB VIEW_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF VIEW_SDC VIEW_LIB} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is not readable"
  }
}
if {![info exists ::env(VIEW_LIBS)] || [llength $::env(VIEW_LIBS)] == 0} {
  fail "VIEW_LIBS names no cell Liberty"
}
set corner $::env(VIEW_CORNER)

# Checks and clock latencies come from the same timer and agree to rounding. An output table is the port
# driver's table moved to the routed delay, and the timer interpolates it between load points, which costs
# up to about 1 ps here. 2 ps covers that and still catches a view of another database or corner.
set tolerance [expr {[info exists ::env(TOLERANCE_PS)] ? $::env(TOLERANCE_PS) : 2.0}]

set groups {
  in_*    {in_*}
  out_*   {out_*}
  s_axi_* {s_axi_*}
  resets  {rst_n aresetn}
  scan_*  {scan_*}
  clocks  {clk aclk}
}
proc port_group {port} {
  foreach {group patterns} $::groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  return ""
}

# view liberty
# Arcs are kept as {port kind clock edge} -> value, with kind setup, hold, output (clock to output, a table over
# the load), through (input to output) or insertion_min and insertion_max (clock tree).
proc read_view {file} {
  set arcs [dict create]
  set capacitances [dict create]
  set unparsed {}
  set channel [open $file]
  set pin ""
  set pin_depth -1
  set depth 0
  set timing_depth -1
  set table ""
  while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }

    if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> name]} {
      set pin $name
      set pin_depth [expr {$depth + 1}]
    } elseif {$pin ne "" && $depth == $pin_depth && [regexp {^capacitance\s*:\s*([-+0-9.eE]+)\s*;$} $line -> value]} {
      dict set capacitances $pin $value
    } elseif {[regexp {^timing\s*\(\s*\)\s*\{$} $line]} {
      set timing_depth [expr {$depth + 1}]
      set arc [dict create related "" type "" tables {}]
    } elseif {$timing_depth >= 0 && $depth == $timing_depth} {
      if {[regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;$} $line -> related]} {
        dict set arc related $related
      } elseif {[regexp {^timing_type\s*:\s*"?([^";]+)"?\s*;$} $line -> type]} {
        dict set arc type $type
      } elseif {[regexp {^timing_sense\s*:} $line]} {
      } elseif {[regexp {^(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\s*\(.*\)\s*\{$} $line -> table]} {
        set index {}
        set values {}
      } elseif {$line ne "\}"} {
        lappend unparsed "$pin: $line"
      }
    } elseif {$table ne "" && $depth == $timing_depth + 1} {
      if {[regexp {^index_1\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> text]} {
        set index [split [string map {" " ""} $text] ,]
      } elseif {[regexp {^values\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> text]} {
        set values [split [string map {" " ""} $text] ,]
      } elseif {$line ne "\}"} {
        lappend unparsed "$pin: $line"
      }
    }

    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$table ne "" && $depth == $timing_depth} {
      dict set arc tables $table [list $index $values]
      set table ""
    }
    if {$timing_depth >= 0 && $depth < $timing_depth} {
      set timing_depth -1
      if {[catch {add_arc arcs $pin $arc} message]} {
        lappend unparsed "$pin: $message"
      }
    }
    if {$pin ne "" && $depth < $pin_depth} {
      set pin ""
    }
  }
  close $channel
  return [list $arcs $capacitances $unparsed]
}

proc add_arc {arcs_name pin arc} {
  upvar $arcs_name arcs
  set related [dict get $arc related]
  set tables [dict get $arc tables]
  switch -- [dict get $arc type] {
    setup_rising { set kind setup; set names {rise rise_constraint fall fall_constraint} }
    hold_rising { set kind hold; set names {rise rise_constraint fall fall_constraint} }
    rising_edge { set kind output; set names {rise cell_rise fall cell_fall} }
    combinational { set kind through; set names {rise cell_rise fall cell_fall} }
    min_clock_tree_path { set kind insertion_min; set names {rise cell_rise fall cell_fall} }
    max_clock_tree_path { set kind insertion_max; set names {rise cell_rise fall cell_fall} }
    default { error "timing type '[dict get $arc type]' is not checked" }
  }
  if {$related eq "" && $kind ni {insertion_min insertion_max}} {
    error "$kind arc without a related pin"
  }
  set found 0
  foreach {edge name} $names {
    if {[dict exists $tables $name]} {
      lassign [dict get $tables $name] index values
      if {[llength $values] == 0 || [llength $values] != max(1, [llength $index])} {
        error "$name table has [llength $index] load points and [llength $values] values"
      }
      dict set arcs [list $pin $kind $related $edge] [list $index $values]
      incr found
    }
  }
  if {!$found} {
    error "$kind arc to $related has no table"
  }
}

# A table without load points is a scalar. Loads beyond the last point are extrapolated, as the timer does.
proc table_value {table load} {
  lassign $table index values
  if {[llength $index] == 0} {
    return [lindex $values 0]
  }
  set last [expr {[llength $index] - 2}]
  set segment 0
  while {$segment < $last && $load > [lindex $index [expr {$segment + 1}]]} {
    incr segment
  }
  set x0 [lindex $index $segment]
  set x1 [lindex $index [expr {$segment + 1}]]
  set y0 [lindex $values $segment]
  set y1 [lindex $values [expr {$segment + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

lassign [read_view $::env(VIEW_LIB)] view_arcs view_capacitances unparsed
if {[llength $unparsed]} {
  foreach line [lrange $unparsed 0 9] {
    puts "  unparsed $line"
  }
  fail "[llength $unparsed] lines of $::env(VIEW_LIB) are not understood"
}
if {[dict size $view_arcs] == 0} {
  fail "$::env(VIEW_LIB) has no timing arcs"
}

# flat design
foreach library $::env(VIEW_LIBS) {
  if {![file readable $library]} {
    fail "cell Liberty $library is not readable"
  }
  read_liberty $library
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}
if {[catch {read_sdc $::env(VIEW_SDC)} message]} {
  fail "can't read $::env(VIEW_SDC): $message"
}
set_propagated_clock [all_clocks]
if {[catch {read_spef $::env(SPEF)} message]} {
  fail "can't read $::env(SPEF): $message"
}

# write_timing_model sets the derates aside, so the view is without them and the flat timing here is too.
# Clock uncertainty is left out on both sides, since the level that places the block sets its own.
unset_timing_derate

set flat [dict create]
proc keep {kind port clock edge value} {
  set key [list $port $kind $clock $edge]
  if {![dict exists $::flat $key] || $value > [dict get $::flat $key]} {
    dict set ::flat $key $value
  }
}

# The first point of a path holds the launch edge and any input delay.
proc start_arrival {path} {
  set start [$path start_path]
  if {$start eq "NULL" || $start eq ""} {
    return [$path arrival]
  }
  return [$start arrival]
}

proc ps {seconds} {
  return [expr {$seconds * 1e12}]
}

set inputs {}
foreach port [all_inputs -no_clocks] {
  lappend inputs [get_full_name $port]
}
set outputs {}
foreach port [all_outputs] {
  lappend outputs [get_full_name $port]
}

# setup and hold at the inputs
# Setup is the data delay less the capture clock latency plus the register's setup time, and hold the
# reverse, as in the view. Ends at output ports are input-to-output paths and are taken further below.
set through_pairs {}
foreach port $inputs {
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay min_max -group_path_count 16 \
      -endpoint_path_count 1]
    foreach end $ends {
      if {[$end is_output_delay]} {
        lappend through_pairs [list $port [get_full_name [$end pin]]]
        continue
      }
      if {![$end is_check] && ![$end is_gated_clock]} {
        continue
      }
      set clock [get_name [$end target_clk]]
      set data [expr {[$end data_arrival_time] - [start_arrival [$end path]]}]
      set latency [$end target_clk_delay]
      set margin [$end margin]
      if {[$end min_max] eq "max"} {
        keep setup $port $clock $edge [ps [expr {$data - $latency + $margin}]]
      } else {
        keep hold $port $clock $edge [ps [expr {$latency - $data + $margin}]]
      }
    }
  }
}

# input to output
dict for {key table} $view_arcs {
  lassign $key port kind related
  if {$kind eq "through"} {
    lappend through_pairs [list $related $port]
  }
}
foreach pair [lsort -unique $through_pairs] {
  lassign $pair input output
  foreach edge {rise fall} {
    foreach end [find_timing_paths -from [get_ports $input] -${edge}_to [get_ports $output] -path_delay max \
      -group_path_count 1] {
      set delay [expr {[$end data_arrival_time] - [start_arrival [$end path]]}]
      keep through $output $input $edge [ps $delay]
    }
  }
}

# clock to output
# Paths that start at a data input are the input-to-output arcs above, the others start at a clock port and
# pass a register.
foreach port $outputs {
  set pin [sta::get_port_pin [get_ports $port]]
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      set start [$path start_path]
      if {$start ne "NULL" && $start ne "" && [get_full_name [$start pin]] in $inputs} {
        continue
      }
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} {
        continue
      }
      set launch [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
      if {$mark ne "^"} {
        fail "$port is launched by the falling edge of $clock, which the view does not state"
      }
      keep output $port $clock $edge [ps [expr {[$path arrival] - $launch}]]
    }
    $paths finish
  }
}

# wire delay from the port driver to the pin
# The view holds this wire delay as it is without an outside load. What the load adds to it can't be stated in
# the view, so the wire delay is allowed on top of the tolerance for outputs.
proc worst_arrival {vertex edge} {
  set worst ""
  set paths [$vertex path_iterator $edge max]
  while {[$paths has_next]} {
    set arrival [[$paths next] arrival]
    if {$worst eq "" || $arrival > $worst} {
      set worst $arrival
    }
  }
  $paths finish
  return $worst
}

set wire_delays [dict create]
foreach port $outputs {
  set port_pin [sta::get_port_pin [get_ports $port]]
  set port_vertex [lindex [$port_pin vertices] 0]
  set drivers {}
  set connected [$port_pin connected_pin_iterator]
  while {[$connected has_next]} {
    set pin [$connected next]
    if {[$pin is_driver] && ![$pin is_top_level_port]} {
      lappend drivers $pin
    }
  }
  foreach edge {rise fall} {
    set wire 0.0
    if {[llength $drivers] == 1} {
      set at_port [worst_arrival $port_vertex $edge]
      set at_driver [worst_arrival [lindex [[lindex $drivers 0] vertices] end] $edge]
      if {$at_port ne "" && $at_driver ne ""} {
        set wire [ps [expr {$at_port - $at_driver}]]
      }
    }
    dict set wire_delays $port $edge $wire
  }
}

# clock tree
# The view gives the earliest and the latest latency over all clock pins of registers and macros.
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (?:prop|ideal)\)} [$path tag] -> clock]} {
        continue
      }
      set source [lindex [get_property [get_clocks $clock] sources] 0]
      set latency [ps [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]]
      set key [list [get_full_name $source] insertion_$side "" rise]
      if {$side eq "min"} {
        if {![dict exists $flat $key] || $latency < [dict get $flat $key]} {
          dict set flat $key $latency
        }
      } elseif {![dict exists $flat $key] || $latency > [dict get $flat $key]} {
        dict set flat $key $latency
      }
    }
    $paths finish
  }
}

# comparison
proc output_load {port} {
  set pin_load [sta::port_ext_pin_cap [get_ports $port] max]
  set wire_load [sta::port_ext_wire_cap [get_ports $port] max]
  return [expr {($pin_load + $wire_load) * 1e15}]
}

set rows [dict create]
set problems {}
dict for {key table} $view_arcs {
  lassign $key port kind related edge
  if {$kind in {insertion_min insertion_max} && $edge eq "fall"} {
    continue
  }
  set group [port_group $port]
  if {$group eq ""} {
    lappend problems "$port is in no port group"
    continue
  }
  if {![dict exists $flat $key]} {
    lappend problems "$port $kind $edge against $related is in the view and not in the flat design"
    continue
  }
  # A timer loads an output of the view with the pin's capacitance, which is the port net inside the block,
  # plus the outside load, and looks the table up at that sum.
  set load 0.0
  set allowance $tolerance
  if {$kind in {output through}} {
    if {![dict exists $view_capacitances $port]} {
      lappend problems "$port has no capacitance in the view"
      continue
    }
    set load [expr {[dict get $view_capacitances $port] + [output_load $port]}]
    set allowance [expr {$tolerance + [dict get $wire_delays $port $edge]}]
  }
  set view [table_value $table $load]
  set flat_value [dict get $flat $key]
  set difference [expr {$view - $flat_value}]

  set row [list $group $kind]
  if {![dict exists $rows $row]} {
    dict set rows $row [dict create arcs 0 view $view flat $flat_value difference 0.0 where "" over 0]
  }
  set entry [dict get $rows $row]
  set pick [expr {$kind eq "insertion_min" ? "min" : "max"}]
  dict incr entry arcs
  dict set entry view [tcl::mathfunc::$pick [dict get $entry view] $view]
  dict set entry flat [tcl::mathfunc::$pick [dict get $entry flat] $flat_value]
  if {abs($difference) >= abs([dict get $entry difference])} {
    dict set entry difference $difference
    dict set entry where "$port $edge"
    if {$allowance > $tolerance} {
      dict append entry where [format " (wire %.1f)" [expr {$allowance - $tolerance}]]
    }
  }
  if {abs($difference) > $allowance} {
    dict incr entry over
  }
  dict set rows $row $entry
}
dict for {key value} $flat {
  lassign $key port kind related edge
  if {$kind in {insertion_min insertion_max}} {
    continue
  }
  if {![dict exists $view_arcs $key]} {
    lappend problems "$port $kind $edge against $related is in the flat design and not in the view"
  }
}

# report
puts [format "%-6s %-8s %-13s %5s %9s %9s %7s  %s" corner group check arcs view flat diff "largest arc difference"]
set failed 0
foreach {group patterns} $groups {
  set found 0
  foreach kind {setup hold output through insertion_min insertion_max} {
    if {![dict exists $rows [list $group $kind]]} {
      continue
    }
    set found 1
    set entry [dict get $rows [list $group $kind]]
    set worst [dict get $entry difference]
    set verdict ""
    if {[dict get $entry over]} {
      set verdict ", [dict get $entry over] over"
      set failed 1
    }
    puts [format "%-6s %-8s %-13s %5d %9.1f %9.1f %7.1f  %+.2f at %s%s" $corner $group $kind [dict get $entry arcs] \
      [dict get $entry view] [dict get $entry flat] [expr {[dict get $entry view] - [dict get $entry flat]}] \
      $worst [dict get $entry where] $verdict]
  }
  if {!$found} {
    lappend problems "port group $group has no arc in the view"
  }
}
puts "(ps; view and flat are the worst of the group, the last column the largest difference of one arc)"

foreach problem $problems {
  puts "  $problem"
}
if {[llength $problems]} {
  fail "$corner [llength $problems] arcs or groups do not match"
}
if {$failed} {
  fail [format "%s the view and the flat timing differ by more than %.1f ps" $corner $tolerance]
}
puts [format "liberty_check: PASS %s within %.1f ps" $corner $tolerance]
