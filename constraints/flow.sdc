# Flow constraints: functional and test clocks together, test_mode and scan enable free (ps, fF)

# ORFS reads a copy of this file from its own results folder, so the parts are found from the
# project folder that the flow configuration exports.
if {[info exists ::env(PROJECT_DIR)]} {
  set project_dir $::env(PROJECT_DIR)
} else {
  set project_dir [pwd]
}

source /opt/signoff/sdc.tcl
source $project_dir/constraints/sequencer.tcl

# Port clocks
create_clock -name core_clk -period 1067 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
create_clock -name test_clk -period 2500 [get_ports test_clk]

# Each group clock is a register of the sequencer on test_clk. We time the shift phases from
# the start, since they give the group boundaries their hold checks.
create_generated_clock -name shift_clk0 -source [get_ports test_clk] -edges {1 5 9} \
  [group_clock_pin 0]
create_generated_clock -name shift_clk1 -source [get_ports test_clk] -edges {3 7 11} \
  [group_clock_pin 1]
create_generated_clock -name shift_clk2 -source [get_ports test_clk] -edges {5 9 13} \
  [group_clock_pin 2]
create_generated_clock -name shift_clk3 -source [get_ports test_clk] -edges {7 11 15} \
  [group_clock_pin 3]

# The tree builder stops on two generated clocks at one pin, so the capture pulses join once
# the tree is built.
set test_groups [list -group [get_clocks shift_clk*]]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  for {set group 0} {$group < 4} {incr group} {
    create_generated_clock -name capture_clk$group -add -master_clock test_clk \
      -source [get_ports test_clk] -edges {1 5 9} [group_clock_pin $group]
  }
  lappend test_groups -group [get_clocks capture_clk*]
}

set_clock_uncertainty -setup 32 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test_mode selects one clock at every group mux, and shift and capture are separate modes, so
# no register launches on one of these groups and captures on another.
set_clock_groups -logically_exclusive -group [get_clocks {core_clk ring_clk}] {*}$test_groups

source $project_dir/constraints/environment.sdc

# Ports, with each scan port on its group's shift clock
array set group_clock {0 shift_clk0 1 shift_clk1 2 shift_clk2 3 shift_clk3}
source $project_dir/constraints/ports_core.sdc
source $project_dir/constraints/ports_ring.sdc
source $project_dir/constraints/ports_scan.sdc
source $project_dir/constraints/ports_test.sdc
source $project_dir/constraints/ports_reset.sdc

source $project_dir/constraints/ring_core.sdc

# The other modes' port budgets, added to those above so that repair sees every mode: the scan
# ports in functional operation, and the functional ports as the tester drives them in shift
# and, once the tree stands, in capture.
set port_delay_options -add_delay
source $project_dir/constraints/ports_scan_idle.sdc
source $project_dir/constraints/ports_tester.sdc
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  array set group_clock {0 capture_clk0 1 capture_clk1 2 capture_clk2 3 capture_clk3}
  source $project_dir/constraints/ports_scan.sdc
  source $project_dir/constraints/ports_tester.sdc
}
set port_delay_options {}

# The hold of the inputs that the ring node's registers capture in the test modes, 30 ps tighter
# for repair than sign-off times it. The ring inputs' budget counts from group 2's register
# nearest the mean, on a bank tree, and the ring node's registers take the same test clock
# through the ring mux's padded test input. The two branches
# part at the group buffer, and the routed parasitics move them apart by about 20 ps more than
# the estimates do: in run R11 the ring register's clock came 91 ps after the budget's reference
# at global route and 112 ps after it on the routed database, and 15 ps of repair margin left
# -15.1 ps at SS in sign-off's shift and capture modes. Only the hold bound changes; the 4 ns
# setup budget stays as sign-off has it. scan_in[8] meets the same branch, since chain 8's first
# register is the ring node's (see the functional scan budgets): in run R12, which bounded the ring
# inputs alone, it was the one endpoint left, 5.6 ps short at SS in capture and 2.6 ps at FF in
# shift, with the ring inputs at +16.3 and +5.1 ps.
set ring_hold_tightening 30
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  foreach test_clock {shift_clk2 capture_clk2} {
    set_input_delay {*}[at_mean_arrival $test_clock] -add_delay -min -$ring_hold_tightening \
      [get_ports {ring_in_valid ring_in_data* scan_in[8]}]
  }
}

# The hold of the scan inputs' paths to their chains' first registers, also 30 ps tighter for
# repair than sign-off times it. Each scan input's budget counts from the register nearest its
# clock's mean arrival, and since the chains follow the tree's leaves a chain may start on a
# register that a late leaf clocks. In run R17 the only hold misses at FF on the routed layout
# were four of these paths in the functional budgets (scan_in[2] -20.9 ps, scan_in[3] -14.4,
# scan_in[0] -9.0, scan_in[9] -0.8, flow extraction), after repair to 7 ps on the global
# routes: scan_in[2] read -4.3 ps there once the repair was legalised, and 16.6 ps less once
# routed, where the budget's reference register, behind the seven BUFx2 pads of the request
# stage's early group, is clocked 18 ps earlier than the estimate had it. The threshold swaps
# of the routed repair cannot slow these paths, whose cells are all of the slowest threshold
# already. Only the hold bound changes; the setup budgets stay as sign-off has them.
set scan_hold_tightening 30
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[8\]" && [get_full_name $port] ne "scan_in[8]"} {
    lappend core_scan_inputs $port
  }
}
set_input_delay {*}[at_mean_arrival core_clk] -add_delay -min -$scan_hold_tightening \
  $core_scan_inputs
set_input_delay {*}[at_mean_arrival ring_clk] -add_delay -min -$scan_hold_tightening \
  [get_ports {scan_in[8]}]
# The same on each group's shift clock and, once the tree stands, its capture clock (scan_in[8]
# has its bound on group 2's clocks above).
for {set group 0} {$group < 4} {incr group} {
  set group_inputs {}
  for {set chain 0} {$chain < 4} {incr chain} {
    set bit [expr {4 * $group + $chain}]
    if {$bit != 8} {
      lappend group_inputs [get_ports "scan_in\[$bit\]"]
    }
  }
  set group_clocks [list shift_clk$group]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend group_clocks capture_clk$group
  }
  foreach test_clock $group_clocks {
    set_input_delay {*}[at_mean_arrival $test_clock] -add_delay -min -$scan_hold_tightening \
      $group_inputs
  }
}

# test_mode is static. It changes only while the tester holds every clock, so its paths need
# no timing.
set_false_path -from [get_ports test_mode]

# The sequencer changes its scan enable only in a quiet frame with every group clock low, two
# test_clk cycles before the next rising edge. We give the enable network one test_clk period
# and no hold check.
lassign [scan_enable_case 1] scan_enable_value scan_enable_pin
set_max_delay 2500 -ignore_clock_latency -through $scan_enable_pin
set_false_path -hold -through $scan_enable_pin

# The flow's own check wants a clock on every input. These delays only give the asynchronous and
# static inputs a launching clock, since the bounds and the false path above replace their checks.
set_input_delay 0 -clock core_clk [get_ports {core_rst_n test_mode}]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
set_input_delay 0 -clock test_clk [get_ports {test_rst_n scan_en}]

# Last, because every clock arrival that the port budgets measure retimes the design
source $project_dir/constraints/tester_shift.sdc
