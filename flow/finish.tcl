# Fill, final database, DEF and netlist, final timing
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
read_physical_libraries
read_timing_libraries ss
read_db $build/5_6_eco.odb
set_parasitic_estimates

# Fill
# Plain filler only, because decap cells placed after routing can break spacing to the wires.
# The taps stay where the floorplan put them.
# The channels' density caps served placement only. The placer's checker treats a partial
# blockage as a hard one, so they go before the rows are filled and checked.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}
set fillers {}
foreach vt $threshold_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

# Every row filled
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set unfilled [expr {($row_area - $cell_area) / $dbu / $dbu}]
puts [format "FIGURE final unfilled_row_area_um2 %.3f" $unfilled]
if {$unfilled > 0.01} {
  utl::error FLW 80 [format "%.3f um2 of the rows stay unfilled" $unfilled]
}

# Final database, DEF and netlist
connect_supplies
check_supplies 1
check_macros
save_stage 6_final.odb
write_def $build/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/6_final.v

# Setup with extracted parasitics at SS; the ECO stage has read hold at FF
file mkdir $build/reports
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef $build/6_final.spef
set ::clock_tree_built 1
read_constraints
flow_exceptions
set_propagated_clock [all_clocks]
report_corner_summary final ss
write_corner_reports 6_final ss
report_stage final

# Picture of the routed layout
save_image -resolution 0.25 \
  -display_option {{Misc/Instances/*} false} \
  $build/reports/6_final.png
