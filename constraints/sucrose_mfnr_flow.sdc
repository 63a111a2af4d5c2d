# functional constraints
source $::env(PROJECT_FUNC_SDC)

# scan enable
# The flow times scan_en with the test clock's hold budget, so that hold repair covers the enable tree and the
# chains. Its setup budget in shift, 3 ns after the 2 ns input delay, is wider than the functional clock period.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_clock -max 0 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
