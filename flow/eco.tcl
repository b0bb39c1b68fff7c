# Timing ECO on the routed database, one corner a session
# eco_setup.tcl runs it at SS (setup, then hold there), eco_hold.tcl at FF (hold). Each reads
# the routed wires' extracted parasitics, repairs only where the routed slack fails, and routes
# the changed nets again. The stage passes the database on unchanged when nothing fails.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage $eco_input $eco_corner
set block [ord::get_db_block]

# Extraction drops the router's patches from the wires, so the database is written before each
# extraction: here as it came, and again after an incremental route. Run R06 saved it after
# extraction and lost every patch (24,323 M2 minimum-area markers at sign-off).
save_stage $eco_output.odb

proc extract_routed {name} {
  global platform build eco_corner
  if {![info exists ::extraction_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::extraction_corner X
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef $build/$name.spef
}

extract_routed ${eco_output}_before
report_corner_summary ${eco_output}_routed $eco_corner

set setup_failing [expr {$eco_corner eq "ss" && [sta::worst_slack -max] < 0}]
set hold_failing [expr {[sta::worst_slack -min] < 0}]
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  if {$setup_failing || $hold_failing} {
    puts "FIGURE $eco_output repair skipped (ECO_REPAIR=0) with failing slack"
  }
  set setup_failing 0
  set hold_failing 0
}
# What each net connects, and where: a net whose pins changed, or whose cells moved or were
# resized, loses its wires and is routed again.
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set signatures [$net getName] [lsort [dict get [net_signature $net] pins]]
  }
  return $signatures
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]]
  }
  return [dict create pins $pins]
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

if {$setup_failing || $hold_failing} {
  set nets_before [net_signatures]
  set masters_before [cell_masters]
  global_route -start_incremental
  if {$setup_failing} {
    repair_timing -setup -repair_tns 100 -max_utilization 70 -max_passes 20
  }
  if {$hold_failing} {
    repair_timing -hold -hold_margin 2 -max_buffer_percent 15 -max_utilization 70
  }

  # Only new and resized cells move: the others are locked while the placer legalises.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # The flow's legalisation without its mirroring pass, which would flip routed cells
  set caps {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set box [$blockage getBBox]
      lappend caps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
      odb::dbBlockage_destroy $blockage
    }
  }
  detailed_placement
  check_placement -verbose
  foreach cap $caps {
    lassign $cap x0 y0 x1 y1 density
    [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set rerouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $nets_before $name] ||
        [dict get $nets_before $name] ne [lsort [dict get [net_signature $net] pins]]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr rerouted
    }
  }
  puts "FIGURE $eco_output nets_rerouted $rerouted"
  global_route -end_incremental
  detailed_route \
    -output_drc $build/reports/${eco_output}_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  save_stage $eco_output.odb
  extract_routed ${eco_output}_after
  report_corner_summary ${eco_output}_repaired $eco_corner
  file delete $build/${eco_output}_after.spef
}

write_corner_reports $eco_output $eco_corner
connect_supplies
check_supplies
report_hold_share $eco_output
report_stage $eco_output
file delete $build/${eco_output}_before.spef
