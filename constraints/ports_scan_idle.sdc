# Scan ports in functional mode

# Nothing drives or reads the scan ports in functional operation, but the chip's own wiring to
# them must stay bounded. We give them the tester's share of the period, 40% of core_clk (427 ps),
# and a minimum of 0, so that a hold path from a scan input to its first flop is repaired.
if {![info exists port_delay_options]} {
  set port_delay_options {}
}
# Each scan input counts from the clock of its chain's first register. Chain 8 starts on
# reg_address[1]_reg, a ring node register on ring_clk (the stitcher orders the chains by
# location): counted from core_clk, its path met the 1,067 ps core-to-ring bound, which ignores
# clock latency, with the mean core_clk arrival already spent (-154.8 ps in run R10). The budget
# stays 427 ps.
set ring_scan_inputs [get_ports {scan_in[8]}]
set core_scan_inputs {}
foreach port [get_ports scan_in*] {
  if {[get_full_name $port] ne "scan_in\[8\]" && [get_full_name $port] ne "scan_in[8]"} {
    lappend core_scan_inputs $port
  }
}
set scan_reference [at_mean_arrival core_clk]
set_input_delay {*}$scan_reference {*}$port_delay_options -max 427 $core_scan_inputs
set_input_delay {*}$scan_reference {*}$port_delay_options -min 0 $core_scan_inputs
set ring_scan_reference [at_mean_arrival ring_clk]
set_input_delay {*}$ring_scan_reference {*}$port_delay_options -max 427 $ring_scan_inputs
set_input_delay {*}$ring_scan_reference {*}$port_delay_options -min 0 $ring_scan_inputs
set_output_delay {*}$scan_reference {*}$port_delay_options -max 427 [get_ports scan_out*]
set_output_delay {*}$scan_reference {*}$port_delay_options -min 0 [get_ports scan_out*]
