# clock tree
export PRE_CTS_TCL = $(PROJECT_SCRIPTS)/pre_cts.tcl
# One tree buffer for every level below a BUFx12 root, so that a level costs the same delay in every branch. The
# branches are balanced afterwards in the hook.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx8_ASAP7_75t_R -root_buf BUFx12_ASAP7_75t_R
# Port budgets follow the built tree, so the constraints are read again in the hook before timing repair.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_SCRIPTS)/post_cts.tcl
# a little hold margin for the difference between the flow's timing and sign-off's
export HOLD_SLACK_MARGIN = 10
# the stock metrics take about four minutes a stage at this size
export SKIP_REPORT_METRICS = 1
