# Experiment of run R07, outside the flow: trim the tree builder's delay chains towards the
# mean register arrival at SS, on a copy of the tree database (5_2_cts_orig.odb in FLOW_BUILD).
# Run with FLOW_DIR=flow and the flow's environment; writes FLOW_BUILD/5_2_cts.odb, which the
# flow's repair stages then read.
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/settings.tcl
load_built_stage 5_2_cts_orig.odb ss
estimate_parasitics -placement
set block [ord::get_db_block]

proc mid_arrival {pin clock} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $times $clock ss]} { return "" }
  return [expr {[dict get $times $clock ss] * 1e12}]
}
proc out_net {inst} {
  foreach it [$inst getITerms] { if {[[$it getMTerm] getIoType] eq "OUTPUT"} { return [$it getNet] } }
  return NULL
}
proc in_net {inst} {
  foreach it [$inst getITerms] { if {[[$it getMTerm] getIoType] eq "INPUT" && [[$it getMTerm] getSigType] eq "SIGNAL"} { return [$it getNet] } }
  return NULL
}
# flops below a net, through buffers, inverters and gates
proc flops_below {net} {
  set result {}
  set pending [list $net]
  while {[llength $pending]} {
    set n [lindex $pending 0]; set pending [lrange $pending 1 end]
    foreach it [$n getITerms] {
      if {[[$it getMTerm] getIoType] ne "INPUT"} continue
      set inst [$it getInst]
      set m [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $m]} { lappend result "[$inst getName]/CLK" ; continue }
      if {[regexp {^(BUF|INV|ICG)} $m]} {
        set o [out_net $inst]
        if {$o ne "NULL"} { lappend pending $o }
      }
    }
  }
  return $result
}
proc stats {label} {
  global block
  sta::worst_slack -max
  set all {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
    set a [mid_arrival "[$inst getName]/CLK" core_clk]
    if {$a ne ""} { lappend all $a }
  }
  set n [llength $all]; set mean [expr {[tcl::mathop::+ {*}$all]/$n}]
  set var 0; foreach a $all { set var [expr {$var + ($a-$mean)**2}] }
  puts [format "STATS %s flops %d mean %.1f sd %.1f min %.1f max %.1f" $label $n $mean [expr {sqrt($var/$n)}] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $mean
}
# chains: first delaybuf whose input is not driven by a delaybuf
proc chains {} {
  global block
  set result {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf* [$inst getName]]} continue
    set drv ""
    foreach it [[in_net $inst] getITerms] { if {[[$it getMTerm] getIoType] eq "OUTPUT"} { set drv [[$it getInst] getName] } }
    if {[string match delaybuf* $drv]} continue
    set chain [list $inst]
    set cur $inst
    while 1 {
      set o [out_net $cur]
      set next ""
      set loads 0
      foreach it [$o getITerms] { if {[[$it getMTerm] getIoType] eq "INPUT"} { incr loads; set li [$it getInst] } }
      if {$loads == 1 && [string match delaybuf* [$li getName]]} { lappend chain $li; set cur $li } else break
    }
    lappend result $chain
  }
  return $result
}
proc remove_buffer {buf} {
  set in [in_net $buf]; set out [out_net $buf]
  foreach it [$out getITerms] {
    if {[$it getInst] eq $buf} continue
    $it disconnect
    $it connect $in
  }
  odb::dbInst_destroy $buf
  odb::dbNet_destroy $out
}
set mean [stats before]
set step 31.0
for {set pass 0} {$pass < 3} {incr pass} {
  set removed 0
  foreach chain [chains] {
    set below [flops_below [out_net [lindex $chain end]]]
    if {![llength $below]} continue
    set arr {}
    foreach p $below { set a [mid_arrival $p core_clk]; if {$a ne ""} {lappend arr $a} }
    if {![llength $arr]} continue
    set m [expr {[tcl::mathop::+ {*}$arr]/[llength $arr]}]
    set excess [expr {$m - $mean}]
    set n [expr {min([llength $chain], int(floor($excess / $step + 0.3)))}]
    if {$n <= 0} continue
    puts [format "TRIM pass %d chain %s length %d sinks %d mean %.1f excess %.1f remove %d" $pass [[lindex $chain 0] getName] [llength $chain] [llength $arr] $m $excess $n]
    for {set i 0} {$i < $n} {incr i} { remove_buffer [lindex $chain end-$i] }
    incr removed $n
  }
  puts "TRIM pass $pass removed $removed"
  if {$removed == 0} break
  estimate_parasitics -placement
  set mean [stats after$pass]
}
legalize
estimate_parasitics -placement
stats final
write_db $build/5_2_cts.odb
