# Shared set-up and stage checks of the physical flow

set platform $::env(PLATFORM_DIR)
set build $::env(FLOW_BUILD)
set design delano_amc
set_thread_count $::env(NUM_CORES)

# Libraries
set threshold_tags {R L SL}
set threshold_names {RVT LVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64}

proc read_physical_libraries {} {
  global platform threshold_tags macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $threshold_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Slow corner for setup, fast corner for hold. Timing repair loads one corner a session: with
# both loaded, the generated test clocks take the slow corner's latency up to their source pin
# at the fast corner too, which gave about 160 ps of hold misses at FF that a one-corner
# analysis, as sign-off's, does not see (R05).
proc read_timing_libraries {{corners {ss ff}}} {
  global platform threshold_names macro_masters
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    set kit_corner [string toupper $corner]
    foreach vt $threshold_names {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner \
          $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    # The macros have only a typical view
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# Parasitic estimates
# The platform's clock wire figure (51 ohm/um) is well above M5's, where the tree will run.
proc set_parasitic_estimates {} {
  global platform
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
  set_wire_rc -clock -layer M5
}

proc load_stage {database} {
  global build
  read_physical_libraries
  read_timing_libraries
  read_db $build/$database
  set_parasitic_estimates
  read_constraints
}

# A stage after the tree, on one corner
# The SDC is read again on the built tree, so that port budgets count from the clock arrival
# and the capture clocks join.
proc load_built_stage {database corner} {
  global build dont_use_cells signal_layers clock_layers
  read_physical_libraries
  read_timing_libraries $corner
  read_db $build/$database
  set_parasitic_estimates
  set ::clock_tree_built 1
  read_constraints
  flow_exceptions
  set_propagated_clock [all_clocks]
  set_dont_use $dont_use_cells
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Exceptions of the flow alone
# The flow leaves the scan enable free, so that shift paths get hold repair, and sign-off's
# modes hold it by case analysis. Two kinds of path then exist only in the flow:
# - the lockup latches pass only shift data, and on the functional clocks OpenSTA gives them
#   the full borrow time;
# - a scan input passes data only with the scan enable high, which sign-off's functional mode
#   excludes; shift mode times these pins on the shift clocks, at the same edges and on the
#   same trees, so their hold is repaired there. Their setup on the functional clocks is left
#   out, since repair would add cells for paths that never carry data at 1,067 ps.
proc flow_exceptions {} {
  set_false_path -from [get_cells scan_lockup_chain*] -to [get_clocks {core_clk ring_clk}]
  set scan_inputs [get_pins -quiet */SI]
  if {[llength $scan_inputs] == 0} {
    utl::error FLW 7 "no scan input pins found"
  }
  set_false_path -setup -from [get_clocks {core_clk ring_clk}] -to $scan_inputs
}

# Constraints
# Every name that matches nothing is fatal, because the SDC then times less than it says.
proc read_constraints {} {
  set sdc $::env(FLOW_SDC)
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $messages]
  if {$unmatched > 0} {
    utl::error FLW 1 "$unmatched names in $sdc match nothing"
  }
}

# Unconstrained endpoints and registers without a clock are fatal. Several clocks on one
# register are expected, because test_mode is left free at the group clock muxes.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set messages [utl::teeStringEnd]
  foreach {pattern problem} {
    {unconstrained endpoint} "unconstrained endpoints"
    {register/latch pins? with no clock} "registers without a clock"
  } {
    if {[regexp -line "^Warning: There (is|are) (\\d+) $pattern" $messages -> verb count]} {
      utl::error FLW 2 "check_setup finds $count $problem"
    }
  }
}

# Macros
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros [macro_instances]
  if {[llength $macros] != 12} {
    utl::error FLW 3 "expected 12 macros, found [llength $macros]"
  }
  set boxes {}
  foreach inst $macros {
    set name [$inst getName]
    if {![$inst isFixed]} {
      utl::error FLW 4 "macro $name is not placed and fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 5 "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        utl::error FLW 6 "macro $name overlaps $other"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Legalisation
# The detailed placer and its checker treat a partial blockage as a hard one, so the channel
# density caps are lifted around both and put back afterwards for the next stages.
proc legalize {args} {
  set block [ord::get_db_block]
  set caps {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set box [$blockage getBBox]
      lappend caps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement {*}$args
  optimize_mirroring
  check_placement -verbose
  foreach cap $caps {
    lassign $cap x0 y0 x1 y1 density
    set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    $blockage setMaxDensity $density
  }
}

# Supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc check_supplies {{grid 0}} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 7 "$open supply pins are unconnected"
  }
  # The nets have no block pins, because the bumps feed them from above.
  if {$grid} {
    foreach net {VDD VSS} {
      check_power_grid -net $net -dont_require_terminals
    }
  }
}

# Bumps
# VDD and VSS bumps alternate on a 50 um grid centred on the die, so each rail has one bump for
# every 5,000 um2. Each pad is 16 um square.
set bump_pitch 50.0
set bump_pad 16.0

proc bump_sites {} {
  global bump_pitch
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]
  set columns [expr {int($width / $bump_pitch)}]
  set rows [expr {int($height / $bump_pitch)}]
  set x0 [expr {($width - ($columns - 1) * $bump_pitch) / 2}]
  set y0 [expr {($height - ($rows - 1) * $bump_pitch) / 2}]
  set sites {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
      lappend sites [list $net [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}]]
    }
  }
  return $sites
}

# Stage results
proc utilisation {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER}} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {100.0 * $cell_area / $core_area}]
}

proc report_timing_summary {stage} {
  set setup_wns [sta::worst_slack -max -corner ss]
  set setup_tns [sta::total_negative_slack -max -corner ss]
  set hold_wns [sta::worst_slack -min -corner ff]
  set hold_tns [sta::total_negative_slack -min -corner ff]
  puts [format "FIGURE %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $stage $setup_wns $setup_tns $hold_wns $hold_tns]
}

# The same in a session with one corner loaded
proc report_corner_summary {stage corner} {
  set setup_wns [sta::worst_slack -max]
  set setup_tns [sta::total_negative_slack -max]
  set hold_wns [sta::worst_slack -min]
  set hold_tns [sta::total_negative_slack -min]
  puts [format "FIGURE %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
}

# Worst paths of one corner to the stage's reports
proc write_corner_reports {stage corner} {
  global build
  file mkdir $build/reports
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $build/reports/${stage}_${corner}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -digits 1 > $build/reports/${stage}_${corner}_hold.rpt
}

# Standard-cell area of the instances whose names match
proc cell_area {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![string match $pattern [$inst getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc report_hold_share {stage} {
  set hold_area [cell_area hold*]
  set all_area [cell_area *]
  puts [format "FIGURE %s hold_buffer_area_um2 %.1f cell_area_um2 %.1f hold_share_pct %.2f" \
    $stage $hold_area $all_area [expr {100.0 * $hold_area / $all_area}]]
}

# Cell counts by kind and threshold
proc report_cells {stage} {
  set cells 0
  set flops 0
  set scan 0
  set gates 0
  set buffers 0
  array set thresholds {R 0 L 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name]} {
      continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      incr thresholds($vt)
    }
    if {[string match SDF* $name]} {
      incr scan
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[string match BUF* $name]} {
      incr buffers
    }
  }
  puts [format "FIGURE %s cells %d flops %d scan_flops %d clock_gates %d buffers %d" \
    $stage $cells $flops $scan $gates $buffers]
  puts [format "FIGURE %s rvt_pct %.1f lvt_pct %.1f slvt_pct %.1f" $stage \
    [expr {100.0 * $thresholds(R) / $cells}] [expr {100.0 * $thresholds(L) / $cells}] \
    [expr {100.0 * $thresholds(SL) / $cells}]]
}

proc report_stage {stage} {
  global build
  set block [ord::get_db_block]
  set instances [llength [$block getInsts]]
  puts [format "FIGURE %s instances %d utilisation_pct %.1f" $stage $instances [utilisation]]
}

proc save_stage {database} {
  global build
  write_db $build/$database
}
