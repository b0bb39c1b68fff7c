# Delay chain trim after the tree builder
#
# The builder pads the ungated branches towards the latency of the gated ones with chains of
# delay buffers (delaybuf_*, BUFx12, about 31 ps each at SS) and overshoots: those branches then
# set the worst setup paths and many hold buffers. Each chain loses one buffer from its end for
# every 31 ps by which the mean SS arrival of the registers below it lies above the mean of all
# core_clk registers, rounding up from 0.7 of a step, until a pass removes nothing.

proc trim_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times core_clk ss]} {
    return ""
  }
  return [expr {[dict get $times core_clk ss] * 1e12}]
}

proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc trim_input {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Register clock pins below a net, through buffers, inverters and clock gates
proc trim_registers_below {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $master]} {
        lappend pins [$inst getName]/CLK
      } elseif {[regexp {^(BUF|INV|ICG)} $master]} {
        set output [trim_output $inst]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $pins
}

proc trim_mean {pins} {
  set arrivals {}
  foreach pin $pins {
    set arrival [trim_arrival $pin]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
}

proc trim_all_registers {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend pins [$inst getName]/CLK
    }
  }
  return $pins
}

# Chains of delay buffers, each from the first one that no delay buffer drives
proc trim_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match delaybuf* [$inst getName]]} {
      continue
    }
    set driver ""
    foreach iterm [[trim_input $inst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [[$iterm getInst] getName]
      }
    }
    if {[string match delaybuf* $driver]} {
      continue
    }
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[trim_output $current] getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![string match delaybuf* [[lindex $loads 0] getName]]} {
        break
      }
      set current [lindex $loads 0]
      lappend chain $current
    }
    lappend chains $chain
  }
  return $chains
}

proc trim_remove {buffer} {
  set input [trim_input $buffer]
  set output [trim_output $buffer]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc trim_delay_chains {} {
  set step 31.0
  set registers [trim_all_registers]
  sta::worst_slack -max
  set mean [trim_mean $registers]
  puts [format "FIGURE cts trim before register_mean_ss_ps %.1f" $mean]
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set removed 0
    foreach chain [trim_chains] {
      set below [trim_mean [trim_registers_below [trim_output [lindex $chain end]]]]
      if {$below eq ""} {
        continue
      }
      set count [expr {min([llength $chain], int(floor(($below - $mean) / $step + 0.3)))}]
      for {set index 0} {$index < $count} {incr index} {
        trim_remove [lindex $chain end-$index]
      }
      incr removed [expr {max($count, 0)}]
    }
    incr total $removed
    if {$removed == 0} {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack -max
    set mean [trim_mean $registers]
  }
  puts [format "FIGURE cts trim removed %d register_mean_ss_ps %.1f" $total $mean]
}

# Early gated branches padded
# The builder balances each clock gate's subtree against the others only coarsely: at global
# route in run R09 the register means below the leaf gates spread from 671 to 788 ps at SS, and
# the worst setup path launched behind a padded ungated branch (784 ps) into a leaf gate's
# subtree that arrived at 674 ps. After the trim, each leaf gate whose registers' mean SS
# arrival lies below the mean of all core_clk registers gets one buffer ahead of its clock
# input for every step of that gap, rounding up from 0.7 of a step, until a pass adds nothing.
# The bank root gates are left alone, since a buffer there moves the whole bank, its SRAM taps
# included.
proc pad_early_gates {} {
  set step 31.0
  set master BUFx12_ASAP7_75t_R
  set registers [trim_all_registers]
  sta::worst_slack -max
  set mean [trim_mean $registers]
  set total 0
  set count_pads 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set added 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]] ||
          [string match *u_root_gate* [$inst getName]]} {
        continue
      }
      set below [trim_mean [trim_registers_below [[$inst findITerm GCLK] getNet]]]
      if {$below eq ""} {
        continue
      }
      set count [expr {int(floor(($mean - $below) / $step + 0.3))}]
      for {set index 0} {$index < $count} {incr index} {
        set load [get_pins [$inst getName]/CLK]
        incr count_pads
        insert_buffer -buffer_cell $master -load_pins $load \
          -net [get_nets -of_objects $load] -buffer_name gate_clock_pad$count_pads
      }
      incr added [expr {max($count, 0)}]
    }
    incr total $added
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
    sta::worst_slack -max
    set mean [trim_mean $registers]
  }
  puts [format "FIGURE cts pad added %d register_mean_ss_ps %.1f" $total $mean]
}
