# Reset ports

# Each reset is asserted asynchronously and released through a two-flop synchroniser in each
# domain that it reaches. We bound the raw reset to one core_clk period and check no hold, which
# has no meaning for an asynchronous input.
set reset_ports [get_ports {core_rst_n ring_rst_n test_rst_n}]
set_max_delay 1067 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports
