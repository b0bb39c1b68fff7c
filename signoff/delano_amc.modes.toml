# Delano-AMC modes, crossings and inserted scan

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Ports that the specification gives no budget in these modes
[[timing.port]]
name = ["req_*", "fence_*", "flush_*", "ring_in_*", "ring_out_*"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]            # tester timing, 40% of the 10 ns test period as on the scan ports
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.0]            # idle in functional operation, given the whole core_clk period
output_ns = [0.0, 0.0]

[[timing.port]]
name = "test_frame"
output_ns = [0.0, 1.0]           # 40% of the test_clk period

# Ring and core handshake
# Synthesis names a flop after one of the wires it drives: the ring node's request flop is
# u_regs.u_request_sync.data_in_reg, the registers' acknowledge flop
# u_ring_node.u_acknowledge_sync.data_in_reg, and the held words carry the top's reg_* names.
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_request_sync.data_in_reg", "u_ring_node.u_acknowledge_sync.data_in_reg"]
reason = "four-phase handshake: request and acknowledge each pass an amc_sync pair"

[[crossing]]
scheme = "qualified"
from = ["reg_address[*]_reg", "reg_write_reg", "reg_write_data[*]_reg", "reg_cancel_reg", "reg_read_data[*]_reg"]
reason = "the held access is loaded at the edge that raises the request, and the one-period bound between the clocks brings it to the registers before the synchronised request can be answered. The read data changes only at an answer. Each is read at the edge that answers the synchronised request or acknowledge, and a write also at the edge after it, before the node can see the acknowledge. The cancel line rises once while the request is up, at the time-out, and a write takes it through one register at the answer"

# Tester inputs
[[crossing]]
scheme = "synchroniser"
from = ["scan_en"]
reason = "tester pin without a clock, synchronised to test_clk by the sequencer"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n", "test_rst_n"]
reason = "asserted asynchronously at the port and released by amc_reset_sync in each domain that it reaches"

# Scan chains and the stitched enables
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the leaf clock gates' test enables are added after synthesis"
