# routing
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_SCRIPTS)/pre_drt.tcl
