# Clock buffers sized to their loads (sourced by flow/cts.tcl)
#
# The tree builder characterises one buffer well and uses it almost everywhere: run R14's tree
# had 1,349 BUFx12 for 7,817 flops, 73 gates and 12 macros, and the clock group took 2.91 mW of
# 11.2 mW of standard-cell power at SS. Each clock buffer here (or, with leaves_only, each one
# that drives registers) gets the smallest buffer of the list whose output slew at SS, on the
# placement's wire estimate, stays within the target. The buffers are taken from the deepest
# level up, so that each one sees the input pins of the buffers below it as they end up.
#
# The target leaves room under sign-off's 60 ps at TT: SS slews run about 1.3 times TT's, and
# routing adds a few ps to the estimate.

proc clock_buffer_level {inst} {
  set level 0
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL" && $level < 64} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    incr level
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $level
}

# The worst slew on the buffer's net: at its output and at every pin it drives. In run R16 the
# output pins alone were judged, and two BUFx2 that drive early registers over 13 to 16 fF of
# wire gave 93 ps at the registers' clock pins at TT once routed.
proc clock_output_slew {inst} {
  set pin [get_pins [$inst getName]/Y]
  set worst [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  foreach load [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $load slew_max_rise], [get_property $load slew_max_fall])}]
  }
  return $worst
}

proc drives_registers {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" &&
        [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A buffer of the clock network: its net is a clock net, or it drives register or clock gate
# clock pins. The pads that insert_buffer adds get nets of the signal type, and in run R16 the
# sizing passed over them for that reason.
proc drives_clock_pins {inst} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc size_clock_tree {target_ps sizes {leaves_only 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters {}
  foreach size $sizes {
    set master [$db findMaster $size]
    if {$master eq "NULL"} {
      utl::error FLW 80 "no buffer $size"
    }
    lappend masters $master
  }
  # Clock buffers by level, deepest first
  set entries {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || ([$output getSigType] ne "CLOCK" && ![drives_clock_pins $inst])} {
      continue
    }
    if {$leaves_only && ![drives_registers $inst]} {
      continue
    }
    lappend entries [list [clock_buffer_level $inst] $inst]
  }
  set entries [lsort -integer -decreasing -index 0 $entries]
  estimate_parasitics -placement
  array set chosen {}
  set changed 0
  foreach entry $entries {
    set inst [lindex $entry 1]
    set original [$inst getMaster]
    set picked ""
    foreach master $masters {
      if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
      }
      if {[clock_output_slew $inst] <= $target_ps} {
        set picked $master
        break
      }
    }
    if {$picked eq ""} {
      # None meets the target: the largest of the list, or the original if it is larger
      set picked [lindex $masters end]
      if {[$original getWidth] > [$picked getWidth]} {
        set picked $original
      }
      $inst swapMaster $picked
    }
    if {$picked ne $original} {
      incr changed
    }
    incr chosen([$picked getName])
  }
  # A master swap leaves the nets at the buffer without wire parasitics until they are estimated
  # again, so the choice above sees the pins' load alone. In run R16 it left BUFx2 and BUFx4
  # leaf buffers that drive 13 to 16 fF of wire at 72 to 149 ps of slew on the estimate. The
  # wires are estimated again and every buffer still over the target takes the next size of the
  # list, until none is over or the list ends.
  set order {}
  foreach master $masters {
    lappend order [$master getName]
  }
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set raised 0
    foreach entry $entries {
      set inst [lindex $entry 1]
      if {[clock_output_slew $inst] <= $target_ps} {
        continue
      }
      set index [lsearch -exact $order [[$inst getMaster] getName]]
      if {$index < 0 || $index + 1 >= [llength $order]} {
        continue
      }
      incr chosen([[$inst getMaster] getName]) -1
      $inst swapMaster [lindex $masters [expr {$index + 1}]]
      incr chosen([lindex $order [expr {$index + 1}]])
      incr raised
    }
    puts [format "FIGURE cts sizing round %d raised %d" $round $raised]
    if {$raised == 0} {
      break
    }
  }
  estimate_parasitics -placement
  set over 0
  set worst 0.0
  foreach entry $entries {
    set slew [clock_output_slew [lindex $entry 1]]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $target_ps} {
      incr over
    }
  }
  puts [format "FIGURE cts sizing over_target %d worst_slew_ss_ps %.1f" $over $worst]
  set counts {}
  foreach name [lsort [array names chosen]] {
    lappend counts "$name $chosen($name)"
  }
  puts [format "FIGURE cts sizing buffers %d changed %d target_ss_ps %.0f" [llength $entries] $changed $target_ps]
  puts "FIGURE cts sizing masters [join $counts {, }]"
}
