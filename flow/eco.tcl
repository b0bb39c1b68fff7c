# Timing ECO on the routed database, one corner a session
# eco_setup.tcl runs it at SS (setup, then hold there), eco_hold.tcl at FF (hold). Each reads
# the routed wires' extracted parasitics and repairs only where the routed slack fails. With
# ECO_REPAIR=1 it buffers and resizes and routes the changed nets again; with ECO_REPAIR=0, the
# default, it swaps cell thresholds only, which needs no routing. The SS session first gives
# the core_clk root buffers their fastest threshold (below); beyond that, the stage passes the
# database on unchanged when nothing fails.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage $eco_input $eco_corner
set block [ord::get_db_block]

# The flow SDC bounds the hold of the ring inputs in the test modes, and of the scan inputs in
# every mode, 30 ps tighter than sign-off does, and the ECO keeps that bound: its figures for
# those paths are 30 ps below sign-off's, and what it repairs there keeps the margin. (A second input delay on the same clock and reference does not
# replace the first, and the sign-off command's SDC helpers refuse to unset one with a reference
# pin, so the bound can't be relaxed here.)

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

# Every swap of the stage, as {instance from to}, applied to the saved database by apply_swaps
set swaps {}

# Clock root threshold swap, in the SS session
# The buffers between the core_clk port and the four scan groups' clock muxes carry core_clk
# alone, and every core_clk register and macro lies below all of them. Their fastest threshold
# variant moves every core_clk clock pin earlier by the same time, so skew, setup and hold
# between core_clk registers stay as they were, and the port budgets, which count from the mean
# arrival, move with them; paths to and from ring_clk are bounded without clock latency. What
# changes is the insertion delay. On run R20's routed layout (all clock cells RVT), the three
# root buffers as SLVT took the latest register at SS from 606.9 to 573.0 ps and the mean from
# 538.0 to 504.9 ps (as LVT: 584.8 and 516.5 ps); the muxes and the cells below them also carry
# the test clocks, and are not swapped. The variant has the same outline and pins, so no wire
# changes.
set clock_root_variant SL
proc clock_root_buffers {} {
  set buffers {}
  set pending [list [[ord::get_db_block] findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $buffers
}

proc core_clk_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set vertex [lindex [[sta::find_pin [$inst getName]/CLK] vertices] 0]
    set times [::clock_arrival::at_vertex $vertex rise]
    if {[dict exists $times core_clk $::eco_corner]} {
      lappend arrivals [expr {[dict get $times core_clk $::eco_corner] * 1e12}]
    }
  }
  if {[llength $arrivals] == 0} {
    error "no core_clk register arrival at $::eco_corner"
  }
  return [format "registers %d mean %.1f latest %.1f ps" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
}

proc clock_root_swap {} {
  global clock_root_variant swaps eco_output
  sta::worst_slack -max
  set before [core_clk_arrivals]
  set count 0
  foreach inst [clock_root_buffers] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem tag] || $tag eq $clock_root_variant} {
      continue
    }
    set variant [[ord::get_db] findMaster $stem$clock_root_variant]
    if {$variant eq "NULL"} {
      error "no master $stem$clock_root_variant for clock root buffer [$inst getName]"
    }
    $inst swapMaster $variant
    lappend swaps [list [$inst getName] $master $stem$clock_root_variant]
    incr count
  }
  if {$count == 0} {
    error "no core_clk root buffer to swap"
  }
  sta::worst_slack -max
  puts "FIGURE $eco_output clock_root_swaps $count core_clk before: $before"
  puts "FIGURE $eco_output clock_root_swaps $count core_clk after: [core_clk_arrivals]"
}

if {$eco_corner eq "ss"} {
  clock_root_swap
}

# Threshold swap ECO, the routed repair when ECO_REPAIR=0
# The kit's R, L and SL variants of a cell have the same outline and pins (their LEF files differ
# only in the threshold implant layers), so a swap changes no wire and needs no routing. Setup
# misses at SS take a faster variant of a data path cell (R to L, L to SL); hold misses take a
# slower one (SL to L, L to R). Each swap is kept only if the other check at that cell's pins
# keeps its guard: a session sees one corner, so a setup swap must leave hold at SS well clear
# (the faster cell also shortens hold at FF), and a hold swap at FF must leave setup at FF far
# above what SS would need. Registers, clock gates, macros and clock tree cells are not swapped.
# The SLVT share stays under the guard below the specification's 28%.
# The swaps aim past zero: setup at SS to the target below, and hold at FF to its own, so that
# the layout keeps the margins that release 1.0 had (setup +6.0 ps at SS, hold +1.9 ps at FF,
# every mode) with a little room for the sign-off's extraction. R16 showed how close the two
# read: this stage's routed SS setup was +2.9 ps after its swaps, and the sign-off's +2.9 ps;
# its FF hold +2.0 ps, and the sign-off's +1.96 ps.
set swap_target [dict create setup 8.0 hold 3.0]
set swap_hold_guard_ss 30.0
set swap_setup_guard [dict create ss 30.0 ff 500.0]
set swap_slvt_share_guard 0.20
set swap_passes 12
set swap_paths 400

proc swap_variant {master direction} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem tag]} {
    return ""
  }
  set order {R L SL}
  set index [expr {[lsearch $order $tag] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  return $stem[lindex $order $index]
}

proc swap_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc swap_pin_slack {inst min_max} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    set slack [get_property $pin slack_$min_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_count {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAP|FILL|DECAP)} $master] || [$inst isBlock]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  return [list $slvt $cells]
}

# One check's repair: swap cells on the failing paths towards the direction that helps it, while
# the other check at each cell keeps its guard; a swap that breaks a guard is undone.
proc swap_repair {check} {
  global eco_corner swap_hold_guard_ss swap_setup_guard swap_slvt_share_guard swap_passes \
    swap_paths swaps swap_target
  set block [ord::get_db_block]
  if {$check eq "setup"} {
    set path_delay max
    set direction faster
    set other min
    set guard $swap_hold_guard_ss
  } else {
    set path_delay min
    set direction slower
    set other max
    set guard [dict get $swap_setup_guard $eco_corner]
  }
  lassign [slvt_count] slvt cells
  set total 0
  for {set pass 0} {$pass < $swap_passes} {incr pass} {
    set ends [find_timing_paths -path_delay $path_delay -group_path_count $swap_paths \
      -endpoint_path_count 1 -slack_max [dict get $swap_target $check]]
    if {[llength $ends] == 0} {
      break
    }
    # The cells of every failing path first, since a swap invalidates the paths found
    set names {}
    foreach end $ends {
      foreach point [get_property $end points] {
        set cell [get_cells -quiet -of_objects [get_property $point pin]]
        if {[llength $cell] == 1 && [lsearch -exact $names [get_full_name $cell]] < 0} {
          lappend names [get_full_name $cell]
        }
      }
    }
    set swapped 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![swap_candidate $inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set variant [swap_variant $master $direction]
      if {$variant eq ""} {
        continue
      }
      set to_slvt [string match *_SL $variant]
      if {$to_slvt && $slvt + 1 > $swap_slvt_share_guard * $cells} {
        continue
      }
      set db_variant [[ord::get_db] findMaster $variant]
      if {$db_variant eq "NULL"} {
        continue
      }
      set before [swap_pin_slack $inst $path_delay]
      $inst swapMaster $db_variant
      if {[swap_pin_slack $inst $other] < $guard || [swap_pin_slack $inst $path_delay] <= $before} {
        $inst swapMaster [[ord::get_db] findMaster $master]
        continue
      }
      lappend swaps [list $name $master $variant]
      incr slvt [expr {$to_slvt - [string match *_SL $master]}]
      incr swapped
    }
    incr total $swapped
    if {$swapped == 0} {
      break
    }
  }
  puts [format "FIGURE %s swap %s cells %d slvt_share_pct %.2f" $::eco_output $check $total \
    [expr {100.0 * $slvt / max($cells, 1)}]]
}

proc threshold_swap_eco {} {
  global eco_corner eco_output swap_target
  if {$eco_corner eq "ss" && [sta::worst_slack -max] < [dict get $swap_target setup]} {
    swap_repair setup
  }
  if {[sta::worst_slack -min] < [dict get $swap_target hold]} {
    swap_repair hold
  }
  report_corner_summary ${eco_output}_swapped $eco_corner
}

# The routed database stands as it was saved before extraction, which drops the router's
# patches, so the swaps are applied to the saved file in a session of their own.
proc apply_swaps {} {
  global eco_output build swaps
  if {[llength $swaps] == 0} {
    return
  }
  set list_file $build/${eco_output}_swaps.tcl
  set out [open $list_file w]
  puts $out "# Threshold swaps of stage $eco_output, applied by flow/eco.tcl (generated)"
  puts $out "source \$::env(FLOW_DIR)/common.tcl"
  puts $out "read_physical_libraries"
  puts $out "read_db \$::env(FLOW_BUILD)/$eco_output.odb"
  puts $out "set block \[ord::get_db_block\]"
  foreach swap $swaps {
    lassign $swap name from to
    puts $out "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $to\]"
  }
  puts $out "write_db \$::env(FLOW_BUILD)/$eco_output.odb"
  close $out
  # The applying session's log lines go to this stage's log
  puts [exec openroad -no_init -threads 1 -exit $list_file 2>@1]
  puts [format "FIGURE %s threshold_swaps %d applied to %s.odb" $eco_output [llength $swaps] $eco_output]
}

set setup_failing [expr {$eco_corner eq "ss" && [sta::worst_slack -max] < 0}]
set hold_failing [expr {[sta::worst_slack -min] < 0}]
if {[info exists ::env(ECO_REPAIR)] && $::env(ECO_REPAIR) eq "0"} {
  if {$setup_failing || $hold_failing} {
    puts "FIGURE $eco_output buffering repair skipped (ECO_REPAIR=0) with failing slack"
  }
  if {($eco_corner eq "ss" && [sta::worst_slack -max] < [dict get $swap_target setup]) ||
      [sta::worst_slack -min] < [dict get $swap_target hold]} {
    threshold_swap_eco
  }
  set setup_failing 0
  set hold_failing 0
}
apply_swaps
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
