# Extraction of a routed database in a session of its own
# extract_parasitics rewrites the wires of the database it reads, which drops segments and patches that the GDS
# needs (run r13), so the ECO extracts a copy of its database here and keeps its own wires as routed.
foreach name {FLOW_VARS NUM_CORES EXTRACT_DB EXTRACT_SPEF} {
  if {![info exists ::env($name)]} {
    puts "eco_extract: FAIL $name is not set"
    exit 1
  }
}
source $::env(FLOW_VARS)
set_thread_count $::env(NUM_CORES)
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
puts "eco_extract: wrote $::env(EXTRACT_SPEF)"
