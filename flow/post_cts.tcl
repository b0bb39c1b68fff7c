# Repair after the tree, last session: hold at SS, then setup again, at SS alone
# Hold buffers placed at FF can lengthen paths that were close at SS, and in capture the group
# clocks' spread is larger at SS, so both are read and repaired here.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_3_hold.odb ss
estimate_parasitics -placement
report_corner_summary hold ss

repair_timing -hold -hold_margin 5 -max_buffer_percent 8 -max_utilization 70
repair_timing -setup -setup_margin 10 -max_utilization 70 -max_passes 20
legalize

# Checks and reports
connect_supplies
check_supplies
check_macros
check_constraints
estimate_parasitics -placement
report_corner_summary repair ss
write_corner_reports 5_3_repair ss
report_hold_share repair
report_cells repair
report_stage repair
save_stage 5_3_repair.odb
