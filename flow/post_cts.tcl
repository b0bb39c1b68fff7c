# Repair after the tree, last session: hold at SS, then setup again, at SS alone
# Hold buffers placed at FF can lengthen paths that were close at SS, and in capture the group
# clocks' spread is larger at SS, so both are read and repaired here.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl

load_built_stage 5_3_hold.odb ss

estimate_parasitics -placement
report_corner_summary hold ss

# Registers left early by the tree
# A few registers that share a net with a root gate or a padded branch keep a shallow clock: in
# run R15, 13 control registers of the request stage and the root gate enables arrived about
# 135 ps before the mean at SS. The fence_valid port path into u_bank3.clock_enable_reg, whose
# budget counts from the mean, then missed setup by 5.2 ps, while padding the whole gap made
# paths launched by the request stage's registers miss by 16.7 ps. Each such group, on its net,
# gets a chain of BUFx2 that delays it by half the difference between the worst setup slack of
# the paths it launches and of those it captures, within its gap to the mean of all core_clk
# registers, in steps measured on the tree's own pads.
#
# A group with a register on a port path is padded to within 25 ps of the mean whatever the
# slack rule gives: sign-off bounds the spread of those registers around their mean (5% of the
# period, 53.3 ps), and in run R15 u_req_stage.write_pointer_reg, padded by the rule alone, stood
# 87.1 ps before it at SS on the final layout. The 25 ps leave room for the step to extraction.
source $::env(FLOW_DIR)/trim_delay_chains.tcl
sta::worst_slack -max
set registers [trim_all_registers]
set mean [trim_mean $registers]
set step [pad_step]
array set late_groups {}
foreach pin $registers {
  set arrival [trim_arrival $pin]
  if {$arrival ne "" && $mean - $arrival > 40.0} {
    set inst [[ord::get_db_block] findInst [string range $pin 0 end-4]]
    lappend late_groups([[[$inst findITerm CLK] getNet] getName]) [list $pin $arrival]
  }
}
# A register on a port path: an input port in the fan-in of its data input, or an output port
# in the fan-out of its output
proc on_port_path {register} {
  foreach pin [get_fanin -to [get_pins $register/D] -startpoints_only -trace_arcs all] {
    if {[$pin is_top_level_port]} {
      return 1
    }
  }
  foreach output {QN Q} {
    set pins [get_pins -quiet $register/$output]
    if {[llength $pins] == 0} {
      continue
    }
    foreach pin [get_fanout -from $pins -endpoints_only -trace_arcs all] {
      if {[$pin is_top_level_port]} {
        return 1
      }
    }
  }
  return 0
}
set port_gap_ps 25.0

# Worst slack of the paths that a core_clk edge captures
proc core_clock_slack {paths} {
  set worst 1e9
  foreach path $paths {
    if {[get_name [get_property $path endpoint_clock]] eq "core_clk"} {
      set worst [expr {min($worst, [sta::time_sta_ui [$path slack]])}]
    }
  }
  return $worst
}

set added 0
foreach name [lsort [array names late_groups]] {
  set arrivals [lmap entry $late_groups($name) {lindex $entry 1}]
  set gap [expr {$mean - [tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set clock_pins [lmap entry $late_groups($name) {sta::find_pin [lindex $entry 0]}]
  set data_pins [lmap entry $late_groups($name) {sta::find_pin [string range [lindex $entry 0] 0 end-4]/D}]
  set captured [core_clock_slack [find_timing_paths -to $data_pins -path_delay max -group_path_count 100]]
  set launched [core_clock_slack [find_timing_paths -from $clock_pins -path_delay max -group_path_count 100]]
  set shift [expr {min($gap, max(0.0, ($launched - $captured) / 2.0))}]
  set port_registers 0
  foreach entry $late_groups($name) {
    incr port_registers [on_port_path [string range [lindex $entry 0] 0 end-4]]
  }
  if {$port_registers} {
    set shift [expr {max($shift, $gap - $port_gap_ps)}]
  }
  set count [expr {int(floor($shift / $step + 0.5))}]
  set loads [lmap entry $late_groups($name) {sta::find_pin [lindex $entry 0]}]
  set first [[ord::get_db_block] findInst [string range [lindex $late_groups($name) 0 0] 0 end-4]]
  for {set index 0} {$index < $count} {incr index} {
    incr added
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $loads \
      -buffer_name early_register_pad$added -net_name early_register_pad${added}_clock
    # The next buffer goes ahead of this one
    set net [[$first findITerm CLK] getNet]
    for {set depth 0} {$depth < $index} {incr depth} {
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
          set net [[[$iterm getInst] findITerm A] getNet]
        }
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set loads [list [sta::find_pin [[$iterm getInst] getName]/A]]
      }
    }
  }
  puts [format "FIGURE repair early_registers net %s registers %d port_registers %d gap_ss_ps %.1f captured_ps %.1f launched_ps %.1f pads %d" \
    $name [llength $late_groups($name)] $port_registers $gap $captured $launched $count]
}
if {$added} {
  # The buffer next to the registers drives their wires, so it is sized like a leaf buffer
  source $::env(FLOW_DIR)/size_clock_tree.tcl
  size_clock_tree 35.0 {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R} 1
  legalize
  estimate_parasitics -placement
  report_corner_summary padded ss
}

# Port registers late against the mean
# Sign-off bounds the clock arrival of each register on a port path, the chains' first and last
# flops among them, to 5% of the period (53.3 ps) from the mean of all core_clk registers, at
# every corner. In run R16 reg_read_data[8]_reg, the last flop of chain 7 (its output drives
# scan_out[7]), arrived 70.4 ps after that mean at SS on the final layout: it sits behind a clock
# gate under a leaf buffer of the branch of group mux 1 that the tree stage padded with ten
# BUFx2. Here a port register more than 30 ps after the mean has the cells of its own clock path
# (those that clock at most 64 registers) swapped to their SLVT variant, from the register up,
# until it is within 30 ps; the repairs below then take the paths it launches and captures. Its
# own clock path's cells, swapped to SLVT in a session on R16's final database, took 52 ps from
# its arrival at SS. The clock, reset, scan enable and test mode ports are left out.
proc port_register_pins {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![regexp {^(core_clk|ring_clk|test_clk|core_rst_n|ring_rst_n|test_rst_n|scan_en|test_mode)} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  # One port a call: with the whole list, get_fanin returned one pin a port. The registers are
  # kept by their database names, which escape the brackets that the timer's names leave bare.
  set registers {}
  foreach port $inputs {
    foreach pin [get_fanout -from $port -endpoints_only -trace_arcs all] {
      if {[regexp {/(D|SI)$} [get_full_name $pin]]} {
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  foreach port [all_outputs] {
    foreach pin [get_fanin -to $port -startpoints_only -trace_arcs all] {
      if {[regexp {/CLK$} [get_full_name $pin]]} {
        dict set registers [[sta::sta_to_db_inst [$pin instance]] getName] 1
      }
    }
  }
  set pins {}
  foreach inst [dict keys $registers] {
    set odb_inst [[ord::get_db_block] findInst $inst]
    if {$odb_inst ne "NULL" && [regexp {^(SDF|DFF)} [[$odb_inst getMaster] getName]]} {
      lappend pins $inst/CLK
    }
  }
  return $pins
}

proc clock_subtree_registers {inst} {
  set count 0
  set pending [list [trim_output $inst]]
  while {[llength $pending] && $count <= 64} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        incr count
      } elseif {[regexp {^(BUF|ICG)} $master]} {
        lappend pending [trim_output $load]
      }
    }
  }
  return $count
}

# The arrivals are read from the timing graph, which a slack query brings up to date
estimate_parasitics -placement
sta::worst_slack -max
set port_pins [port_register_pins]
set all_mean [trim_mean [trim_all_registers]]
set swapped 0
set late 0
foreach pin $port_pins {
  set arrival [trim_arrival $pin]
  if {$arrival eq "" || $arrival - $all_mean <= 30.0} {
    continue
  }
  incr late
  set before $arrival
  set net [[[[ord::get_db_block] findInst [string range $pin 0 end-4]] findITerm CLK] getNet]
  while {$arrival - $all_mean > 30.0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|ICG)} [[$driver getMaster] getName]] ||
        [clock_subtree_registers $driver] > 64} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regsub {_(R|L)$} $master {_SL} faster]} {
      $driver swapMaster [[ord::get_db] findMaster $faster]
      incr swapped
    }
    set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    estimate_parasitics -placement
    sta::worst_slack -max
    set arrival [trim_arrival $pin]
  }
  puts [format "FIGURE repair late_port_register %s mean_ps %.1f from_ps %.1f to_ps %.1f" \
    [string range $pin 0 end-4] $all_mean $before $arrival]
}
puts [format "FIGURE repair port_registers %d late %d mean_ss_ps %.1f clock_cells_swapped %d" \
  [llength $port_pins] $late $all_mean $swapped]

# At SS the hold margin is wider than at FF: in run R10, scan_in[8] to reg_address[1]_reg/SI in
# capture read +7.8 ps at SS on the global routes and -23.0 ps once routed and extracted, since
# the port budgets follow the clock arrivals that the extraction moves. Few paths lie that close
# to hold at SS, so the margin costs few buffers.
repair_timing -hold -hold_margin 15 -max_buffer_percent 8 -max_utilization 70
repair_timing -setup -setup_margin 10 -max_utilization 70 -max_passes 20
legalize

# Checks and reports
connect_supplies
check_supplies
check_macros
check_constraints
estimate_parasitics -placement
report_corner_summary repair ss
write_corner_reports 5_3_repair ss
report_hold_share repair
report_cells repair
report_stage repair
save_stage 5_3_repair.odb
