set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# flops to swap
# The kit's only scan flop with a high-active clock is SDFH, which has QN alone, like DFFHQN.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set swapped [dict create]
foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no SDFHx${drive}_ASAP7_75t_${flavour} in the libraries"
  }

  set name [$inst getName]
  set module [$inst getModule]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]
  set connections {}
  foreach pin {D CLK QN} {
    set iterm [$inst findITerm $pin]
    lappend connections $pin [$iterm getNet] [$iterm getModNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name 0 $module]
  $scan_inst setOrient $orientation
  $scan_inst setLocation $x $y
  $scan_inst setPlacementStatus $status
  foreach {pin net modnet} $connections {
    set iterm [$scan_inst findITerm $pin]
    if {$net ne "NULL" && $modnet ne "NULL"} {
      $iterm connect $net $modnet
    } elseif {$net ne "NULL"} {
      $iterm connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  dict incr swapped [$scan_master getName]
}

# registers left without scan
set plain {}
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|DHL|DLL|SDFL)} [[$inst getMaster] getName]]} {
    lappend plain "[$inst getName] ([[$inst getMaster] getName])"
  }
}
if {[llength $plain]} {
  error "scan_swap: [llength $plain] registers have no scan flop, first [lindex $plain 0]"
}

dict for {master count} $swapped {
  puts [format "scan_swap: %6d %s" $count $master]
}
puts "scan_swap: [llength $flops] flip-flops replaced by scan flip-flops"
