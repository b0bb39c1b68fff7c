# Timing ECO at SS on the routed database (flow/eco.tcl)
set eco_input 5_5_drt.odb
set eco_output 5_6_eco_setup
set eco_corner ss
source $::env(FLOW_DIR)/eco.tcl
