# Registers on port paths
# The registers that an input port reaches or that reach an output port, as odb instances. The clock and scan
# enable ports are left out, since their fanout is every register. Sign-off holds these registers within 50 ps of
# the mean register arrival at every corner.
proc port_registers {} {
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in {clk aclk scan_en}} continue
    lappend inputs $port
  }
  set registers {}
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only] [get_fanin -to [all_outputs] -flat -startpoints_only]] {
    if {[$pin is_top_level_port]} continue
    dict set registers [sta::sta_to_db_inst [$pin instance]] 1
  }
  return [dict keys $registers]
}

# offset of each port register's clock arrival from the mean, in ps, as a dict of corner to a dict of instance
proc port_register_offsets {registers} {
  set wanted [dict create]
  foreach inst $registers {
    dict set wanted $inst 1
  }
  lassign [::clock_arrival::measure clk] name pins means
  set offsets [dict create]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {![dict exists $wanted $inst]} continue
    dict for {corner arrival} $corners {
      dict set offsets $corner $inst [expr {($arrival - [dict get $means $corner]) * 1e12}]
    }
  }
  return $offsets
}
