# Delano-AMC sign-off configuration
include = ["signoff/delano_amc.limits.toml", "signoff/delano_amc.modes.toml", "flow/power_sources.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

# macros and their simulation models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# What the final netlist holds on purpose
[[allow]]
what = "latch"
names = ["scan_lockup_chain*"]
reason = "lockup latches where a scan chain crosses from one shift group to the next, transparent while the launching group clock is low (plan, Lockup latches)"

[[allow]]
what = "constant_output"
names = ["flush_data[117]", "flush_data[118]", "flush_data[119]", "flush_data[120]", "flush_data[121]", "flush_data[122]", "flush_data[123]", "flush_data[124]", "flush_data[125]", "flush_data[126]", "flush_data[127]"]
reason = "reserved bits of the flush word, zero on every flush (interface, Request and flush words)"

[[allow]]
what = "unread_input"
names = ["req_data[117]", "req_data[118]", "req_data[119]", "req_data[120]", "req_data[121]", "req_data[122]", "req_data[123]", "req_data[124]", "req_data[125]", "req_data[126]", "req_data[127]"]
reason = "reserved bits of the request word, ignored on requests (interface, Request and flush words)"

# The extra top-level bench: the memory BIST's length on an empty cache and its march's reads of
# each up element's first word, and the test clock sequencer's first frames after its reset
[[extra_bench]]
top = "delano_amc_extra_tb"
files = ["tb/models/amc_sram_pkg.sv", "tests/top/delano_amc_extra_tb.sv"]
plusargs = ["+test=bist +seed=1", "+test=bist +seed=2", "+test=test_reset +seed=3", "+test=test_reset +seed=4"]
timescale = "1ns/1ps"

# One-line faults that only the extra bench catches, each planted by the faults check
[[fault]]
name = "mbist_write_phase"
patch = "tests/cases/fault_mbist_write_phase/fault.patch"
command = "make bench-extra"
says = "closed the ports for 3372 cycles"

[[fault]]
name = "mbist_lead"
patch = "tests/cases/fault_mbist_lead/fault.patch"
command = "make bench-extra"
says = "closed the ports for 3369 cycles"

[[fault]]
name = "test_clocks_mode_request"
patch = "tests/cases/fault_test_clocks_mode_request/fault.patch"
command = "make bench-extra"
says = "first frame after a test reset with scan_en high not quiet"

[[fault]]
name = "mbist_write_phase_upsets"
patch = "tests/cases/fault_mbist_write_phase_upsets/fault.patch"
command = "make bench-extra"
says = "register 02 reads 0004, expected 000c"
