# Repair after the tree, second session: hold at FF alone
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_3_setup.odb ff
estimate_parasitics -placement
report_corner_summary setup ff

# The margin covers the difference between placement estimates and routed parasitics. Hold
# buffers must stay under 8% of the cell area, which report_hold_share reads; the cap on their
# number (a share of the instances) is set above that, since a hold buffer is about a third of
# the mean cell's area.
repair_timing -hold -hold_margin 10 -max_buffer_percent 15 -max_utilization 70
legalize
estimate_parasitics -placement

report_corner_summary hold ff
write_corner_reports 5_3_hold ff
report_hold_share hold
report_stage hold
save_stage 5_3_hold.odb
