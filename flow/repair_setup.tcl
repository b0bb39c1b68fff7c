# Repair after the tree, first session: electrical repair and setup, at SS alone
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_2_cts.odb ss
estimate_parasitics -placement
report_corner_summary tree ss

repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -placement
report_corner_summary design ss

# Setup with a small margin for the routed parasitics. Hold comes next, at FF.
repair_timing -setup -setup_margin 10 -max_utilization 70 -repair_tns 100 -max_passes 20
legalize
estimate_parasitics -placement

report_corner_summary setup ss
write_corner_reports 5_3_setup ss
report_cells setup
report_stage setup
save_stage 5_3_setup.odb
