# Timing ECO at FF on the routed database (flow/eco.tcl)
set eco_input 5_6_eco_setup.odb
set eco_output 5_6_eco
set eco_corner ff
source $::env(FLOW_DIR)/eco.tcl
