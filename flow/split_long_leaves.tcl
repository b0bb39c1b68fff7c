# Long clock leaves split (sourced by flow/repair_hold.tcl)
# The tree builder clusters the sinks below a gate, but the few registers that a bank's root
# gate clocks directly get a shallow tree of their own, whose leaves ignore the cluster limits:
# in run R10's tree, 14 leaf nets reached registers over 30 um from their buffer, one of them
# 70 um (u_bank3.data0_write_enable_reg, 76.5 ps of clock slew at SS, 66.1 ps at TT in R09
# against 60). On each leaf net, the registers more than 25 um from its buffer get a buffer of
# their own at their centre, one for each side of the driver on which they lie.
proc split_long_leaves {} {
  set block [ord::get_db_block]
  set master BUFx12_ASAP7_75t_R
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {25.0 * $dbu}]
  set count 0
  set split_nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set far {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getIoType] ne "INPUT" ||
          ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set dx [expr {$x - $driver_x}]
      set dy [expr {$y - $driver_y}]
      if {abs($dx) + abs($dy) <= $reach} {
        continue
      }
      if {abs($dy) >= abs($dx)} {
        set side [expr {$dy > 0 ? "north" : "south"}]
      } else {
        set side [expr {$dx > 0 ? "east" : "west"}]
      }
      dict lappend far $side [list [$inst getName]/CLK $x $y]
    }
    if {[dict size $far] == 0} {
      continue
    }
    incr split_nets
    dict for {side sinks} $far {
      set pins {}
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $sinks {
        lassign $sink pin x y
        lappend pins [sta::find_pin $pin]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set n [llength $sinks]
      incr count
      insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}]] \
        -buffer_name clock_leaf_split$count -net_name clock_leaf_split_net$count
      # The new net, found from a load, since the command may extend the names it is given
      set first [lindex [split [lindex $sinks 0 0] /] 0]
      set new_net [[[$block findInst $first] findITerm CLK] getNet]
      if {$new_net eq $net} {
        utl::error FLW 61 "no buffer was inserted ahead of $first/CLK"
      }
      $new_net setSigType CLOCK
    }
  }
  puts [format "FIGURE hold leaf_split nets %d buffers %d" $split_nets $count]
}
