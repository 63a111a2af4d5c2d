# hand-off views of one corner
set out $::env(VIEWS_DIR)
set corner $::env(VIEW_CORNER)

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# The view's SDC carries no driving cell, since write_timing_model would count the port driver into every arc.
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/sucrose_mfnr_$corner.spef
read_spef $out/sucrose_mfnr_$corner.spef

# timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name sucrose_mfnr_$corner $out/sucrose_mfnr_$corner.lib

# abstract, written once
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/sucrose_mfnr.lef
}
