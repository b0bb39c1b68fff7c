# Hold repair at FF on the global routes
# The hold repair after the tree reads placement estimates. On run R15's database, from the
# global routes (5_4_grt.odb, FF, this session's estimates) to the final layout (sign-off's FF
# parasitics), the hold slack of the data inputs fell by 10.7 ps at the 99th percentile and by
# up to 14.3 ps, most of it inside bank 3, and of the scan inputs by 3.4 ps at the 99th
# percentile and by up to 6.9 ps among those within 10 ps of failing. The FF hold miss of that
# run (-10.5 ps, u_bank3.merge_operand[39]_reg/D) read +1.3 ps here, and the only hold repair at
# FF had run on the placement. So hold is repaired here at FF once more, with 15 ps for data
# inputs and 7 ps for scan inputs: the first pass leaves the scan inputs out, the second takes
# every path at their margin.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_4_grt.odb ff
if {![grt::have_routes]} {
  utl::error FLW 71 "5_4_grt.odb holds no global routes"
}
estimate_parasitics -global_routing
report_corner_summary grt_hold_before ff

set scan_inputs {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
    lappend scan_inputs [sta::find_pin [$inst getName]/SI]
  }
}
puts "FIGURE grt_hold scan_inputs [llength $scan_inputs]"

global_route -start_incremental
set_false_path -hold -to $scan_inputs
repair_timing -hold -hold_margin 15 -max_buffer_percent 5 -max_utilization 70
unset_path_exceptions -hold -to $scan_inputs
repair_timing -hold -hold_margin 7 -max_buffer_percent 5 -max_utilization 70
legalize
global_route -end_incremental -congestion_report_file $build/reports/5_4_congestion_hold.rpt

connect_supplies
check_supplies
estimate_parasitics -global_routing
report_corner_summary grt_hold ff
write_corner_reports 5_4_grt_hold ff
report_hold_share grt_hold
report_stage grt_hold
save_stage 5_4_grt_hold.odb
