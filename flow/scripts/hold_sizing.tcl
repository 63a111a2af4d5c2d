# Smallest delay cell for each hold buffer
# Hold repair inserts the largest delay cell, HB4xp67, for every fix, and on the final database of run r27 all but
# 56 of its 5,126 hold buffers were HB4xp67 (0.102 um2 each, 522 um2 in all). Most fixes need less delay than
# that cell gives. Each HB4xp67 is tried as HB1xp67, HB2xp67 and HB3xp67 in that order, and the first that keeps
# the margins is kept:
# - every hold path through the buffer and through its driver (the smaller input pin speeds up the driver's
#   other loads) keeps a slack of at least the hold margin, or what it had if that was less;
# - every setup path through them keeps at least the setup margin, or what it had if that was less;
# - the transition at the buffer's output and at its loads stays at most half of the library's 320 ps, so that
#   the new wires of the route cannot take it over the limit.
# The pin slacks are the worst over every corner loaded. A buffer that no smaller cell serves stays HB4xp67.
# Arguments: the hold margin and the setup margin in ps, and the maximum transition in ps.

proc ::hold_sizing_slacks {pins} {
  set hold 1e9
  set setup 1e9
  foreach pin $pins {
    set h [expr {[sta::time_ui_sta [get_property $pin slack_min]] * 1e12}]
    set s [expr {[sta::time_ui_sta [get_property $pin slack_max]] * 1e12}]
    set hold [expr {min($hold, $h)}]
    set setup [expr {min($setup, $s)}]
  }
  return [list $hold $setup]
}

proc ::hold_sizing_slew {pins} {
  set slew 0.0
  foreach pin $pins {
    set slew [expr {max($slew, [sta::time_ui_sta [get_property $pin slew_max]] * 1e12)}]
  }
  return $slew
}

proc ::size_hold_buffers {hold_margin setup_margin max_slew} {
  set block [ord::get_db_block]
  set largest [lindex [get_lib_cells HB4xp67_ASAP7_75t_R] 0]
  set smaller {}
  foreach name {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R} {
    set cell [lindex [get_lib_cells -quiet $name] 0]
    if {$cell eq ""} {
      error "hold_sizing: $name is in no library read"
    }
    lappend smaller $name $cell
  }
  set tried 0
  set kept [dict create]
  foreach inst [$block getInsts] {
    if {![regexp {(^|/)hold[0-9]+$} [$inst getName]]} continue
    set master [$inst getMaster]
    if {[$master getName] ne "HB4xp67_ASAP7_75t_R"} continue
    incr tried
    set name [$inst getName]
    set sta_inst [get_cells $name]
    set output [get_pins $name/Y]
    set timed [list $output]
    set input_net [[$inst findITerm A] getNet]
    set driver [$input_net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend timed [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    }
    set slewed [list $output]
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend slewed [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    lassign [hold_sizing_slacks $timed] hold setup
    set need_hold [expr {min($hold_margin, $hold)}]
    set need_setup [expr {min($setup_margin, $setup)}]
    set chosen ""
    foreach {cell_name cell} $smaller {
      replace_cell $sta_inst $cell
      lassign [hold_sizing_slacks $timed] new_hold new_setup
      if {$new_hold >= $need_hold && $new_setup >= $need_setup && [hold_sizing_slew $slewed] <= $max_slew} {
        set chosen $cell_name
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $sta_inst $largest
    } else {
      dict incr kept $chosen
    }
  }
  set counts [lmap {cell_name cell} $smaller { expr {[dict exists $kept $cell_name] ? [dict get $kept $cell_name] : 0} }]
  puts [format "hold_sizing: %d HB4xp67 hold buffers tried, %d to HB1xp67, %d to HB2xp67, %d to HB3xp67" \
    $tried {*}$counts]
  return [tcl::mathop::+ 0 {*}$counts]
}
