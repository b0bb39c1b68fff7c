# Floorplan: outline, rows, tracks, macros, pins and taps
source $::env(FLOW_DIR)/common.tcl

read_physical_libraries
read_timing_libraries
read_verilog $build/1_synth.v
link_design $design
set_parasitic_estimates
read_constraints
check_constraints

# Core outline
# The core is sized for 53% at 1.6:1 from the netlist that is laid out: the macros' area and the
# synthesised standard-cell area times the growth from synthesis to the routed cells and taps.
# In run R19 the routed cells and taps took about 6,596 um2 (51.47% of its core less the macros)
# for 5,424.4 um2 of cells in the synthesised netlist, 1.216 times: the scan flops, the clock
# tree, repair and hold buffers and the taps.
set routed_growth 1.216
set macro_area 0.0
set synth_area 0.0
set outline_dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $outline_dbu / $outline_dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set synth_area [expr {$synth_area + $area}]
  }
}
if {$macro_area <= 0.0 || $synth_area <= 0.0} {
  utl::error FLW 12 "no macro or standard-cell area in the netlist"
}
set cell_area [expr {$routed_growth * $synth_area}]
set core_area [expr {($macro_area + $cell_area) / 0.53}]
set core_width [expr {sqrt($core_area * 1.6)}]
set core_height [expr {sqrt($core_area / 1.6)}]
puts [format "FIGURE floorplan macro_area_um2 %.1f synth_cell_area_um2 %.1f routed_estimate_um2 %.1f" \
  $macro_area $synth_area $cell_area]

# Grid
# The core height is a whole number of 2.16 um steps (8 rows), so that the north edge, where the
# macros stand, lies on both the row grid and the M4 track pitch (48 nm) of the macro pins.
set site_width 0.054
set step 2.16
set core_width [expr {round($core_width / $site_width) * $site_width}]
set core_height [expr {round($core_height / $step) * $step}]

# Die with a margin of one step for the pins
set margin $step
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "FIGURE floorplan core_um %.3f x %.3f die_um %.3f x %.3f" \
  $core_width $core_height $die_width $die_height]

source $::env(FLOW_DIR)/macros.tcl
source $::env(FLOW_DIR)/pins.tcl

# Taps
# Rows stop 2 um short of each macro. Between the columns that leaves no row at all, and in the
# channels rows of 12 um, which the end caps tap.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# Checks
connect_supplies
check_supplies
check_macros
check_constraints
report_stage floorplan
save_stage 2_floorplan.odb
