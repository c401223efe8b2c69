source $::env(SCRIPTS_DIR)/util.tcl

# The scratch sessions of the ECO route start from this DEF
# (flow/eco_route.tcl).
log_cmd read_db $::env(ECO_ROUTE_ODB)
log_cmd write_def $::env(RESULTS_DIR)/eco_route_in.def
