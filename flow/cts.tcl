# Clock tree, with the SRAM clocks hung on it ahead of the bank registers
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
load_stage 5_1_stitch.odb

# The lockup latches pass only shift data. With the scan enable free, the flow SDC also times
# them on the functional clocks, where OpenSTA gives them the full borrow time, so the flow
# leaves those paths out. In sign-off's functional mode the scan enable is held low.
set_false_path -from [get_cells scan_lockup_chain*] -to [get_clocks {core_clk ring_clk}]

set_dont_use $dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder puts the macros on a tree of their own, far from their bank's registers, so
# they wait until the register trees stand.
set sram_clock {}
foreach macro [macro_instances] {
  set pin [$macro findITerm clk]
  dict set sram_clock [$macro getName] [[$pin getNet] getName]
  $pin disconnect
}

# Bank root gates
# Each bank's root gate drives the top of its bank's tree. As the kit's ICGx1 it gave 122 ps of
# slew at its output at SS in run R09 and slowed the first buffer below it to 65 ps; ICGx4 has
# the same pins and function.
set root_gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
for {set bank 0} {$bank < 4} {incr bank} {
  [$block findInst u_bank$bank.u_root_gate.u_icg] swapMaster $root_gate_master
}

# Tree
# Clock wires are estimated on M5 (common.tcl), where the tree is routed. The leaf clusters are
# kept to 32 um across and 16 sinks: with the builder's own limits one leaf net of bank 3 spanned
# 25 x 93 um and gave the worst clock pin slew at TT (65.8 ps against 60 in run R06), and at
# 40 um a leaf of 13 registers in bank 3 still carried 28 fF and gave 55 ps at its pins at SS
# (run R09, global route).
#
# The builder's dummy loads are off. It hung 612 inverters on the leaf nets to even out their
# loads, which carried 12% of the clock nets' capacitance and switched with the clock (run R16's
# final layout); without them the tree stage's clock group fell by 10% on run R17's placement.
#
# The builder's insertion delay balancing is off. With it, every gated level padded its shallow
# branches with chains of BUFx12 (113 delay buffers in run R14, up to eight in a row between a
# group mux and a leaf gate), which the trunk then carried to every register. Without it the
# levels are built as they come, and the early branches get their delay below, where they part
# from the late ones (trim_delay_chains.tcl).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 32 \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Root buffer at the clock entry
# The interface budget drives core_clk from a BUFx2, and the builder puts its root buffer at the
# centre of the muxes it feeds, so the port drove a long wire: 38 to 63 ps at the port and 78 to
# 123 ps of slew into the root buffer at SS (run R14 and the tree trials). The root buffer sits
# at the pin instead and drives the trunk itself.
set port_net [[$block findBTerm core_clk] getNet]
set root_loads {}
foreach iterm [$port_net getITerms] {
  lappend root_loads [$iterm getInst]
}
if {[llength $root_loads] != 1 || ![string match BUF* [[[lindex $root_loads 0] getMaster] getName]]} {
  utl::error FLW 61 "core_clk does not feed one root buffer"
}
set root_buffer [lindex $root_loads 0]
set pin_box [[$block findBTerm core_clk] getBBox]
set core [$block getCoreArea]
$root_buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [[$root_buffer getMaster] getWidth] / 2}] \
  [$core yMin]
legalize
estimate_parasitics -placement

# Leaf buffers sized, then the early branches padded, before anything is measured against the
# register arrivals. Only the buffers that drive registers are sized: they are half of the tree
# and carry most of its load, while a smaller buffer higher up adds its delay to every register
# below it (in the tree trials, sizing every level from BUFx2 up took the mean register arrival
# at SS from 534 to 686 ps). The slew target of 35 ps at SS on the placement's estimate leaves
# room under sign-off's 60 ps at TT for routing.
source $::env(FLOW_DIR)/size_clock_tree.tcl
source $::env(FLOW_DIR)/trim_delay_chains.tcl
size_clock_tree 35.0 {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx12_ASAP7_75t_R} 1
legalize
estimate_parasitics -placement
trim_delay_chains
pad_early_branches BUFx2_ASAP7_75t_R
legalize
estimate_parasitics -placement

# The pads that now drive registers are leaf buffers too. Left as BUFx2, one of them drove five
# registers over 17.8 fF with 142 ps of slew at SS in run R15.
size_clock_tree 35.0 {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R
  BUFx12_ASAP7_75t_R} 1
legalize
estimate_parasitics -placement

# Clock arrival of a pin at one corner, midway between early and late, in ps
proc arrival {pin_name corner {clock core_clk}} {
  sta::worst_slack -max
  set vertex [lindex [[sta::find_pin $pin_name] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock $corner]} {
    utl::error FLW 60 "$pin_name has no $clock arrival at $corner"
  }
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

# The register tree of a bank below its root gate: flop clock pins, and the tree nets above any
# leaf gate, which may also clock the SRAMs.
proc bank_tree {root_net} {
  set flop_pins {}
  set taps {}
  set pending [list [list $root_net 1]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net ungated
    set pending [lrange $pending 1 end]
    if {$ungated} {
      lappend taps $net
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      # The tree builder's dummy loads drive nothing
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output $ungated]
        }
      } elseif {[string match ICG* $master]} {
        lappend pending [list [[$inst findITerm GCLK] getNet] 0]
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend flop_pins [$inst getName]/CLK
      }
    }
  }
  return [list $flop_pins $taps]
}

proc driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  return ""
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc bank_flop_pins {bank} {
  set gate [[ord::get_db_block] findInst u_bank$bank.u_root_gate.u_icg]
  return [lindex [bank_tree [[$gate findITerm GCLK] getNet]] 0]
}

proc mean_arrival {pins corner {clock core_clk}} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [arrival $pin $corner $clock]
  }
  return [mean $arrivals]
}

# SRAM clocks back on the bank trees
# Each macro gets a buffer beside its clock pin, fed from the tree net above the leaf gates
# whose switching gives the planned lead over the mean of the bank's registers. The lead at FF
# binds (hold at the SRAM inputs), and a lead of about 60 ps there is about 110 ps at SS. The
# first choice uses the tap's own arrival; the second corrects it by the delay measured from the
# tap to the pin. The target sits well above the 45 ps floor, because legalisation and repair
# move the lead by a few picoseconds afterwards (bank 1's data0 ended at 44.5 ps in run R06).
#
# A second buffer sits at the tap's driver and takes the long wire to the macro. Without it, in
# the first run of the unpadded trunk, the wires hung on the root gate's net and on a pad chain:
# bank 0's registers came 85 ps later than the tree had them, and bank 2's tag macro kept 15 ps
# of lead at FF.
set lead_target 60.0

# The tap buffer of one macro on one tap net, beside the net's driver
proc connect_sram_tap {tap_buffer tap} {
  set block [ord::get_db_block]
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $tap
  set driver [$block findInst [join [lrange [split [driver_pin $tap] /] 0 end-1] /]]
  $tap_buffer setLocation [[$driver getBBox] xMin] [[$driver getBBox] yMin]
  $tap_buffer setPlacementStatus PLACED
  estimate_parasitics -placement
}
set sram_buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_R]
set tap_buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
for {set bank 0} {$bank < 4} {incr bank} {
  set root_net [[[$block findInst u_bank$bank.u_root_gate.u_icg] findITerm GCLK] getNet]
  lassign [bank_tree $root_net] flop_pins taps
  set flop_mean [mean_arrival $flop_pins ff]
  set tap_arrival {}
  foreach tap $taps {
    lappend tap_arrival [list $tap [arrival [driver_pin $tap] ff]]
  }

  foreach macro [macro_instances] {
    if {![string match u_bank$bank.* [$macro getName]]} {
      continue
    }
    set name [$macro getName]
    set pin_box [[$macro findITerm clk] getBBox]
    set buffer [odb::dbInst_create $block $sram_buffer_master ${name}_clock_buffer]
    set buffered [odb::dbNet_create $block ${name}_clock]
    $buffered setSigType CLOCK
    [$buffer findITerm Y] connect $buffered
    [$macro findITerm clk] connect $buffered
    $buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $buffer setPlacementStatus PLACED
    set tap_buffer [odb::dbInst_create $block $tap_buffer_master ${name}_clock_tap]
    set feed [odb::dbNet_create $block ${name}_clock_feed]
    $feed setSigType CLOCK
    [$tap_buffer findITerm Y] connect $feed
    [$buffer findITerm A] connect $feed

    # Up to three choices; the one whose lead is nearest the target stays.
    set offset 0.0
    set kept ""
    for {set attempt 0} {$attempt < 3} {incr attempt} {
      set wanted [expr {$flop_mean - $lead_target - $offset}]
      set best ""
      set best_error 1e9
      foreach entry $tap_arrival {
        lassign $entry tap time
        set error [expr {abs($time - $wanted)}]
        if {$error < $best_error} {
          set best_error $error
          set best $entry
        }
      }
      lassign $best tap tap_time
      connect_sram_tap $tap_buffer $tap
      set sram_time [arrival $name/clk ff]
      set offset [expr {$sram_time - $tap_time}]
      set lead [expr {$flop_mean - $sram_time}]
      if {$kept eq "" || abs($lead - $lead_target) < abs([lindex $kept 1] - $lead_target)} {
        set kept [list $tap $lead]
      }
      if {abs($lead - $lead_target) < 6.0} {
        break
      }
    }
    lassign $kept kept_tap kept_lead
    if {$kept_tap ne $tap} {
      connect_sram_tap $tap_buffer $kept_tap
      set tap $kept_tap
      set lead [expr {$flop_mean - [arrival $name/clk ff]}]
    }
    puts [format "SRAM %s clock from %s, lead at FF %.1f ps" $name [$tap getName] $lead]
  }
}
legalize
estimate_parasitics -placement

# Test clocks
# In capture every group clock pulses on the same test_clk edge, so the paths from the
# sequencer to each group's sinks must match, the ring node's too. Each clock mux's test input
# gets buffers until its test clock reaches the sinks with the latest group's latency. The ring
# node's own tree is much shallower than a bank's, and it is padded on its test input alone.
proc group_muxes {} {
  return {u_core_clock_mux0.u_mux 0 u_core_clock_mux1.u_mux 1 u_core_clock_mux2.u_mux 2
    u_core_clock_mux3.u_mux 3 u_ring_clock_mux.u_mux 2}
}

proc sinks_below {mux} {
  set output [[[ord::get_db_block] findInst $mux] findITerm Y]
  lassign [bank_tree [$output getNet]] pins
  return $pins
}

proc test_arrival {mux group} {
  sta::worst_slack -max
  set vertex [lindex [[sta::find_pin $mux/B1] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[dict get $times shift_clk$group ss] * 1e12}]
}

proc pad_test_input {mux group count} {
  global padding_master padding_count
  for {set step 0} {$step < $count} {incr step} {
    set load [get_pins $mux/B1]
    incr padding_count
    insert_buffer -buffer_cell $padding_master -load_pins $load \
      -net [get_nets -of_objects $load] -buffer_name test_clock_pad$padding_count
  }
  estimate_parasitics -placement
}

# Latency below each mux first, then its test input padded: one buffer to measure a step, and
# the rest in one go.
set padding_master BUFx2_ASAP7_75t_R
set padding_count 0
set latest 0.0
foreach {mux group} [group_muxes] {
  set clock [expr {[string match u_ring* $mux] ? "ring_clk" : "core_clk"}]
  set sinks [sinks_below $mux]
  set below($mux) [expr {[mean_arrival $sinks ss $clock] - [arrival $mux/Y ss $clock]}]
  set latency($mux) [expr {[test_arrival $mux $group] + $below($mux)}]
  set latest [expr {max($latest, $latency($mux))}]
}
foreach {mux group} [group_muxes] {
  set added 0
  set missing [expr {$latest - $latency($mux)}]
  if {$missing > 15.0} {
    pad_test_input $mux $group 1
    set added 1
    set step [expr {[test_arrival $mux $group] + $below($mux) - $latency($mux)}]
    set count [expr {round(($missing - $step) / max($step, 1.0))}]
    puts [format "Test clock %s step %.1f ps, %d more buffers" $mux $step $count]
    if {$count > 0} {
      pad_test_input $mux $group $count
      incr added $count
    }
    set latency($mux) [expr {[test_arrival $mux $group] + $below($mux)}]
  }
  puts [format "FIGURE cts test_clock %s padding %d latency_ss_ps %.1f" $mux $added $latency($mux)]
}
legalize
estimate_parasitics -placement

# Lead at each corner
for {set bank 0} {$bank < 4} {incr bank} {
  set flop_pins [bank_flop_pins $bank]
  foreach corner {ss ff} {
    set flop_mean [mean_arrival $flop_pins $corner]
    set leads {}
    foreach macro [macro_instances] {
      if {[string match u_bank$bank.* [$macro getName]]} {
        lappend leads [expr {$flop_mean - [arrival [$macro getName]/clk $corner]}]
      }
    }
    puts [format "FIGURE cts bank %d corner %s flop_mean_ps %.1f sram_lead_min_ps %.1f sram_lead_max_ps %.1f" \
      $bank $corner $flop_mean [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }
}

# Chains along the clock leaves
source $::env(FLOW_DIR)/scan_reorder.tcl
reorder_chains_by_leaf $build/scan_chains_placed.txt $build/scan_chains.txt
legalize
estimate_parasitics -placement

# Checks and reports
connect_supplies
check_supplies
check_macros
report_clock_skew -setup -corner ss
report_clock_skew -hold -corner ff
report_timing_summary cts
report_stage cts
save_stage 5_2_cts.odb
