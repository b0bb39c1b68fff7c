# Timing, power and static drop reports of the final layout, one mode and corner a session
source $::env(FLOW_DIR)/common.tcl
set reports $::env(REPORTS)
set kind $::env(REPORT_KIND)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set spef $build/6_final.spef
file mkdir $reports

proc stop {message} {
  puts "FAIL reports: $message"
  exit 1
}

proc require_file {path} {
  if {![file isfile $path]} {
    stop "missing input $path"
  }
  return $path
}

proc report_to {path script} {
  utl::teeStringBegin
  uplevel 1 $script
  set text [utl::teeStringEnd]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $text
}

read_physical_libraries
read_timing_libraries $corner
read_db [require_file $build/6_final.odb]
read_spef [require_file $spef]
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
report_checks -path_delay max -format end > /dev/null

switch $kind {
  timing {
    set name ${mode}_${corner}_timing

    # Setup and hold per clock
    # Worst slack, failing endpoints and their total, each counted at its worst path.
    set summary [open $reports/$name.summary w]
    puts $summary [format "%-14s %-5s %10s %9s %12s" clock check wns_ps failing tns_ps]
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      foreach {check delay} {setup max hold min} {
        set worst [find_timing_paths -to $clock -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        if {[llength $worst] == 0} {
          puts $summary [format "%-14s %-5s %10s %9s %12s" $clock_name $check none - -]
          puts "FIGURE timing $mode $corner $clock_name $check no_paths"
          continue
        }
        # One path comes back for each group that the clock captures in, so the worst is their minimum.
        set wns [tcl::mathfunc::min {*}[lmap end $worst {sta::time_sta_ui [$end slack]}]]
        set failing [find_timing_paths -to $clock -path_delay $delay -slack_max 0 \
          -group_path_count 1000000 -endpoint_path_count 1]
        set tns 0.0
        foreach end $failing {
          set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
        }
        puts $summary [format "%-14s %-5s %10.1f %9d %12.1f" $clock_name $check $wns [llength $failing] $tns]
        puts [format "FIGURE timing %s %s %s %s wns_ps %.1f failing %d tns_ps %.1f" \
          $mode $corner $clock_name $check $wns [llength $failing] $tns]
      }
    }
    close $summary

    # Worst paths of each group
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/${name}_setup.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
      -digits 1 > $reports/${name}_hold.rpt
    report_to $reports/${name}_totals.rpt {
      report_wns -digits 1
      report_tns -digits 1
      report_worst_slack -min -digits 1
      report_tns -min -digits 1
    }
  }

  power {
    set activity $::env(REPORT_ACTIVITY)
    set name ${activity}_${corner}_power

    # Activity
    # The functional windows are dumps of the workload bench run on the final netlist (full rate
    # and idle with clocks running). Shift and capture have no bench dump, so their flops toggle
    # with probability 0.5 at every edge of their 100 MHz group clock, as a tester's random
    # patterns would.
    switch $activity {
      func_full - func_idle {
        set vcd [require_file $::env(REPORT_VCD)]
        utl::teeStringBegin
        read_vcd -scope $::env(REPORT_SCOPE) $vcd
        set messages [utl::teeStringEnd]
        if {![regexp {Annotated (\d+) pin activities} $messages -> annotated]} {
          stop "read_vcd reported no annotation from $vcd"
        }
        set source "workload bench dump $vcd, $annotated pins annotated"
      }
      shift - capture {
        set patterns [expr {$activity eq "shift" ? {SDF*} : {SDF* DFF*}}]
        set outputs {}
        foreach inst [[ord::get_db_block] getInsts] {
          set master [[$inst getMaster] getName]
          foreach pattern $patterns {
            if {[string match $pattern $master]} {
              lappend outputs {*}[get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
            }
          }
        }
        if {[llength $outputs] == 0} {
          stop "no flop found for $activity activity"
        }
        set clock [expr {$activity eq "shift" ? "shift_clk0" : "capture_clk0"}]
        set period [get_property [get_clocks $clock] period]
        if {$period <= 0} {
          stop "$clock has no period"
        }
        set density [expr {0.5 / $period}]
        set_power_activity -input -density 0.0
        if {$activity eq "shift"} {
          set_power_activity -input_ports [get_ports scan_in*] -density $density
        }
        set_power_activity -pins $outputs -density $density
        set source [format "random data, 0.5 toggles per %s cycle (%.0f ps) at %d flop outputs" \
          $clock $period [llength $outputs]]
      }
      default {
        stop "unknown activity $activity"
      }
    }

    set text [report_to $reports/$name.rpt {
      puts "Activity: $source"
      puts "Mode $mode, corner $corner, parasitics $spef"
      # Six digits: at the default three, the standard cells' share (total less macros, about a
      # quarter of it) and the clock group read only to 0.1 and 0.01 mW.
      report_power -digits 6
    }]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+([-0-9.e+]+)} $text -> total]} {
      stop "no total in report_power"
    }
    puts [format "FIGURE power %s %s total_mw %.3f" $activity $corner [expr {1e3 * $total}]]
    puts "ACTIVITY $activity $source"

    # Static drop per rail from the bump plan
    # The solve is linear in the load currents, so the drop at 1.25 times the power is the
    # solved drop scaled by 1.25.
    if {$activity eq "func_idle"} {
      exit 0
    }
    set sources [dict create VDD {} VSS {}]
    set net ""
    set file [open [require_file $::env(REPORT_SOURCES)]]
    foreach line [split [read $file] "\n"] {
      set line [string trim $line]
      if {[regexp {^sources\.(VDD|VSS)\s*=\s*\[$} $line -> net]} {
        continue
      }
      if {$net eq ""} {
        continue
      }
      if {$line eq "\]"} {
        set net ""
      } elseif {[regexp {^\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\],?$} $line -> layer x y]} {
        dict lappend sources $net [list $x $y]
      } else {
        stop "unparsed source line: $line"
      }
    }
    close $file

    set supply 0.63
    set_pdnsim_net_voltage -net VDD -voltage $supply
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
    set drops [open $reports/${activity}_${corner}_ir.rpt w]
    puts $drops "Activity: $source"
    puts $drops [format "%-4s %8s %10s %10s %12s %8s" rail points drop_mv drop_pct drop_125_pct grid_mw]
    foreach net {VDD VSS} {
      if {[llength [dict get $sources $net]] == 0} {
        stop "no bump source for $net"
      }
      set vsrc [open $reports/${activity}_$net.vsrc w]
      foreach point [dict get $sources $net] {
        lassign $point x y
        puts $vsrc [format "%s, %s, 1.0, %.2f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
      }
      close $vsrc
      utl::teeStringBegin
      analyze_power_grid -net $net -vsrc $reports/${activity}_$net.vsrc \
        -voltage_file $reports/${activity}_${corner}_$net.voltage.csv
      set result [utl::teeStringEnd]
      if {![regexp {Worstcase IR drop\s*:\s*([-0-9.e]+)\s*(\w+)} $result -> drop unit] ||
          ![regexp {Percentage drop\s*:\s*([-0-9.e]+)} $result -> percent] ||
          ![regexp {Total power\s*:\s*([-0-9.e]+)} $result -> power]} {
        stop "no drop figure from analyze_power_grid on $net"
      }
      if {$power < 0.99 * $total} {
        stop [format "the %s grid carries %.3g W of the design's %.3g W" $net $power $total]
      }
      set millivolts [expr {$unit eq "mV" ? $drop : ($unit eq "V" ? 1e3 * $drop : -1)}]
      if {$millivolts < 0} {
        stop "unknown drop unit $unit"
      }
      puts $drops [format "%-4s %8d %10.3f %10.3f %12.3f %8.3f" $net [llength [dict get $sources $net]] \
        $millivolts $percent [expr {1.25 * $percent}] [expr {1e3 * $power}]]
      puts [format "FIGURE ir %s %s %s drop_mv %.3f drop_pct %.3f drop_125_pct %.3f" \
        $activity $corner $net $millivolts $percent [expr {1.25 * $percent}]]
    }
    close $drops
  }

  default {
    stop "unknown report kind $kind"
  }
}
