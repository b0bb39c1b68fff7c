# Timing ECO on the routed database, one corner a session
# eco_setup.tcl runs it at SS (setup, then hold there), eco_hold.tcl at FF (hold). Each reads
# the routed wires' extracted parasitics, repairs only where the routed slack fails, and routes
# the changed nets again. The stage passes the database on unchanged when nothing fails.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage $eco_input $eco_corner

proc extract_routed {name} {
  global platform build eco_corner
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

extract_routed ${eco_output}_before
report_corner_summary ${eco_output}_routed $eco_corner

set setup_failing [expr {$eco_corner eq "ss" && [sta::worst_slack -max] < 0}]
set hold_failing [expr {[sta::worst_slack -min] < 0}]
if {$setup_failing || $hold_failing} {
  global_route -start_incremental
  if {$setup_failing} {
    repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 20
  }
  if {$hold_failing} {
    repair_timing -hold -hold_margin 2 -max_buffer_percent 8 -max_utilization 70
  }
  legalize
  global_route -end_incremental
  detailed_route \
    -output_drc $build/reports/${eco_output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  extract_routed ${eco_output}_after
  report_corner_summary ${eco_output}_repaired $eco_corner
  file delete $build/${eco_output}_after.spef
}

write_corner_reports $eco_output $eco_corner
connect_supplies
check_supplies
report_hold_share $eco_output
report_stage $eco_output
save_stage $eco_output.odb
file delete $build/${eco_output}_before.spef
