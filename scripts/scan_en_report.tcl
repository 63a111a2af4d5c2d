# Paths from scan_en in the shift mode
# Reports, for one corner, the endpoints that scan_en reaches, how many of them have a setup and a hold check from
# scan_en, and the worst setup and hold slack of those paths, with the worst path of each. It fails when a reached
# endpoint has no check from scan_en or when a file is missing.
fconfigure stdout -buffering line

proc fail {message} {
  puts "scan_en_report: FAIL $message"
  exit 1
}

foreach name {DATABASE SPEF SDC VIEW_CORNER VIEW_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DATABASE SPEF SDC} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is not readable"
  }
}
set corner $::env(VIEW_CORNER)

suppress_message STA 1212
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
if {[catch {read_db $::env(DATABASE)} message]} {
  fail "can't read $::env(DATABASE): $message"
}
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

set reached [get_fanout -from [get_ports scan_en] -flat -endpoints_only]
if {![llength $reached]} {
  fail "scan_en reaches no endpoint"
}
puts [format "scan_en_report: %s, %s, %d endpoints reached from scan_en" $corner [file tail $::env(SDC)] \
  [llength $reached]]

set failed 0
foreach {side check} {max setup min hold} {
  set ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1]
  set worst ""
  set worst_end ""
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_end $path_end
    }
  }
  if {[llength $ends] != [llength $reached]} {
    puts [format "scan_en_report: FAIL %s, %d of %d endpoints have a %s check from scan_en" $corner [llength $ends] \
      [llength $reached] $check]
    set failed 1
  }
  if {$worst eq ""} {
    puts "scan_en_report: FAIL $corner, no $check path from scan_en"
    set failed 1
    continue
  }
  set endpoint [get_full_name [get_property $worst_end endpoint]]
  puts [format "scan_en_report: %s, %s on %d endpoints, worst slack %.1f ps at %s" $corner $check [llength $ends] \
    $worst $endpoint]
  report_checks -from [get_ports scan_en] -to [get_property $worst_end endpoint] -path_delay $side -digits 1 \
    -fields {slew cap}
}
if {$failed} {
  exit 1
}
puts "scan_en_report: PASS $corner"
