# hold repair of the global-route stage with the kit's delay cells
# The stage calls the flow's repair_timing_helper once for setup and hold. It is wrapped here so that its hold
# repair runs with the delay cells freed (flow/scripts/hold_cells.tcl). The stage sources this hook inside a
# procedure, so the names are global.
source $::env(PROJECT_SCRIPTS)/hold_cells.tcl
if {[info procs ::repair_timing_helper_flow] eq ""} {
  rename ::repair_timing_helper ::repair_timing_helper_flow
  proc ::repair_timing_helper {args} {
    repair_setup_then_hold repair_timing_helper_flow {*}$args
  }
}
