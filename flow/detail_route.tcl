# Detailed routing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
read_physical_libraries
read_db $build/5_4_grt_setup.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} {
  utl::error FLW 70 "5_4_grt_setup.odb holds no global routes"
}

# The thread count comes from the make file, so that runs repeat exactly.
file mkdir $build/reports
detailed_route \
  -output_drc $build/reports/5_5_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1

# The router's own count; the sign-off run judges the routing
if {[file exists $build/reports/5_5_drc.rpt]} {
  set report [open $build/reports/5_5_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "FIGURE drt violations $violations"
} else {
  puts "FIGURE drt violations not reported: the router wrote no report file"
}

# ASAP7 has no antenna rules, so this finds nothing to repair
check_antennas

# The database and the DEF are written before any extraction, which drops the router's patches.
connect_supplies
check_supplies
report_stage drt
save_stage 5_5_drt.odb
write_def $build/5_5_drt.def
