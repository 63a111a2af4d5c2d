# buffer_ports and repair_design both pass over an input held by case analysis. The scan enable is given its
# input buffer here and released from the case analysis for this stage, so that repair_design builds its tree.
# The stage writes no constraints, so later stages read the case analysis again.
insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets scan_en] -buffer_name scan_en_input
unset_case_analysis [get_ports scan_en]
