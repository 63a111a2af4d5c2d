# routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_SCRIPTS)/pre_drt.tcl
# hold repair at global route with the kit's delay cells
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_SCRIPTS)/pre_grt.tcl
