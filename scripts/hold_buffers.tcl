proc fail {message} {
  puts "hold_buffers: FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file readable $::env(DATABASE)]} {
  fail "no readable database in DATABASE"
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}
set block [ord::get_db_block]

# class of the pins that a hold buffer serves, through any chain of hold buffers
proc served_pins {net visited} {
  upvar 1 $visited seen
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
      if {[info exists seen([$inst getName])]} continue
      set seen([$inst getName]) 1
      lappend pins {*}[served_pins [[$inst findITerm Y] getNet] seen]
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend pins macro
    } elseif {[string match SDF* [$master getName]] && [$iterm getMTerm] ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      lappend pins [expr {$pin eq "SI" ? "scan" : $pin eq "D" ? "data" : "logic"}]
    } else {
      lappend pins logic
    }
  }
  if {[llength [$net getBTerms]]} {
    lappend pins port
  }
  return $pins
}

set counts [dict create]
foreach class {scan scan+D D logic macro port} {
  dict set counts $class 0
}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
  incr total
  array unset seen
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    fail "[$inst getName] drives nothing"
  }
  set pins [lsort -unique [served_pins $output seen]]
  if {"macro" in $pins} {
    set class macro
  } elseif {"port" in $pins} {
    set class port
  } elseif {"logic" in $pins} {
    set class logic
  } elseif {"scan" in $pins && "data" in $pins} {
    set class scan+D
  } elseif {"scan" in $pins} {
    set class scan
  } elseif {"data" in $pins} {
    set class D
  } else {
    fail "[$inst getName] serves no pin"
  }
  dict incr counts $class
}
puts "hold_buffers: $total in all"
dict for {class count} $counts {
  puts [format "hold_buffers: %-6s %6d" $class $count]
}
