# Repair after the tree, last session: hold at SS, then setup again, at SS alone
# Hold buffers placed at FF can lengthen paths that were close at SS, and in capture the group
# clocks' spread is larger at SS, so both are read and repaired here.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_3_hold.odb ss

estimate_parasitics -placement
report_corner_summary hold ss

# At SS the hold margin is wider than at FF: in run R10, scan_in[8] to reg_address[1]_reg/SI in
# capture read +7.8 ps at SS on the global routes and -23.0 ps once routed and extracted, since
# the port budgets follow the clock arrivals that the extraction moves. Few paths lie that close
# to hold at SS, so the margin costs few buffers.
repair_timing -hold -hold_margin 15 -max_buffer_percent 8 -max_utilization 70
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
