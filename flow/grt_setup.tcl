# Last repair before detailed routing, at SS on the global routes
# The FF hold buffers of flow/grt_hold.tcl can lengthen paths that are close at SS, so setup and
# SS hold are read and repaired again. Electrical repair comes last: in run R15 the setup repair
# of the global route stage left a 101-load net in bank 2 (driver place8829) with 321 ps of slew
# at its far pins here, which was 380 ps once routed and failed sign-off's slew limit of 320 ps
# at 42 pins; with the 20% margin, such a net is buffered again. The setup margin is 20 ps: in
# run R15 the worst SS setup path went from +9.5 ps on the global routes to -8.3 ps routed, and
# the specification's floor for this release is +6.0 ps at SS.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_4_grt_hold.odb ss
if {![grt::have_routes]} {
  utl::error FLW 72 "5_4_grt_hold.odb holds no global routes"
}
estimate_parasitics -global_routing
report_corner_summary grt_setup_before ss

global_route -start_incremental
repair_timing -setup -setup_margin 20 -max_utilization 70 -repair_tns 100 -max_passes 20
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -max_utilization 70
repair_design -slew_margin 20 -cap_margin 20
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion_setup.rpt

connect_supplies
check_supplies
estimate_parasitics -global_routing
report_corner_summary grt_setup ss
write_corner_reports 5_4_grt_setup ss
report_check_types -max_slew -max_capacitance -violators -digits 1 > $build/reports/5_4_grt_setup_electrical.rpt
report_hold_share grt_setup
report_cells grt_setup
report_stage grt_setup
save_stage 5_4_grt_setup.odb
