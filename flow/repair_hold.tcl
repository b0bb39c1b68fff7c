# Repair after the tree, second session: hold at FF alone
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_3_setup.odb ff

# The long leaves are split ahead of the first hold repair, so that every hold repair sees the
# registers' final clock arrivals. In run R10 the split came after this stage, and at FF the scan
# input of u_bank2.tag_write_enable_reg, moved 100 ps later by its new buffer, missed hold by
# 7.7 ps on the routed database.
source $::env(FLOW_DIR)/split_long_leaves.tcl
split_long_leaves
legalize
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_summary setup ff

# The margin covers the difference between placement estimates and routed parasitics (at 10 ps
# run R10 still had routed misses of up to 6.2 ps at FF besides the split's). Hold
# buffers must stay under 8% of the cell area, which report_hold_share reads; the cap on their
# number (a share of the instances) is set above that, since a hold buffer is about a third of
# the mean cell's area.
repair_timing -hold -hold_margin 15 -max_buffer_percent 15 -max_utilization 70
legalize
estimate_parasitics -placement

report_corner_summary hold ff
write_corner_reports 5_3_hold ff
report_hold_share hold
report_stage hold
save_stage 5_3_hold.odb
