# Global routing and electrical repair on its parasitics, at SS alone
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_3_repair.odb ss
estimate_parasitics -placement

# Layers
# Signals stay on M2 to M7, which leaves M8 and M9 to the power mesh. M2 and M3 carry the
# rails' vias and the cell pins, so they keep more of their room for detailed routing.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.2

file mkdir $build/reports
pin_access
global_route -congestion_report_file $build/reports/5_4_congestion.rpt \
  -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_corner_summary route ss

# Electrical, setup and SS hold repair on routed estimates. The placement estimates read the
# wires light: run R09 was repaired to +11 ps at SS after the tree and read -49.7 ps here, so
# setup is repaired again on the global routes before detailed routing. The margins cover the
# step from these estimates to extraction: in run R10 setup went from +5.8 ps here to -4.2 ps
# routed, and the worst SS hold path from +7.8 to -23.0 ps. Setup is repaired once more after the
# hold buffers.
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 15 -max_utilization 70 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 8 -max_utilization 70
repair_timing -setup -setup_margin 15 -max_utilization 70 -repair_tns 100 -max_passes 20
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion_repair.rpt

# ASAP7 has no antenna rules, so this finds nothing to repair
repair_antennas
check_antennas

# Checks and reports
connect_supplies
check_supplies
estimate_parasitics -global_routing
report_corner_summary grt ss
write_corner_reports 5_4_grt ss
report_stage grt
save_stage 5_4_grt.odb
