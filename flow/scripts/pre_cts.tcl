# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5 and above, which has 19.
set_wire_rc -clock -layer M5

# macro clock pins
# The tree builder puts the macros on a tree of their own, which clocks them well apart from the registers that
# feed them. Their clock pins are taken off here and joined to the register tree after it is built (post_cts.tcl).
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} continue
    set iterm [$inst findITerm [get_property $pin name]]
    lappend ::macro_clock_pins [list $iterm [get_full_name $pin]]
    $iterm disconnect
  }
}
if {![llength $::macro_clock_pins]} {
  error "pre_cts: no macro clock pin found"
}
puts "pre_cts: [llength $::macro_clock_pins] macro clock pins taken off the tree"
