set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  return $names
}

# west edge below the macro row
set macro_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_bottom [expr {min($macro_bottom, [[$inst getBBox] yMin])}]
  }
}
set west_top [expr {double($macro_bottom) / $dbu - 4.0}]
set_io_pin_constraint -pin_names [port_names in_*] -region left:0-$west_top

# east edge
set_io_pin_constraint -pin_names [port_names out_*] -region right:*

# south edge
# Clocks and resets take the middle, the AXI port the west half and the scan ports the east half.
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / $dbu}]
set_io_pin_constraint -pin_names [port_names {clk aclk rst_n aresetn}] -region bottom:[expr {$middle - 6}]-[expr {$middle + 6}]
set_io_pin_constraint -pin_names [port_names s_axi_*] -region bottom:0-[expr {$middle - 8}]
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:[expr {$middle + 8}]-[expr {double([$die xMax]) / $dbu}]
