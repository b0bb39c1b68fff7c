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
