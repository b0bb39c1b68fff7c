# Top-level testbench on Verilator, every run of the sign-off bench

BENCH_BUILD ?= $(BUILD)/bench
BENCH_TOP := delano_amc_tb
BENCH_FILES := tb/models/amc_sram_pkg.sv model/amc_reference.sv tb/amc_bench_pkg.sv tb/delano_amc_tb.sv
BENCH_MACROS := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_PERIOD_NS ?= 1.067
BENCH_RUNS ?= workload:1 merge:2 fence:3 backpressure:4 ring:5 bist:6 parity:7 reset_core:8 reset_ring:9 \
  reset_all:10 test_clocks:11 random:12
BENCH_BINARY := $(BENCH_BUILD)/obj/V$(BENCH_TOP)

BENCH_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $(BENCH_TOP) --build-jobs 4 -Mdir $(1) $(BENCH_BUILD)/kit_cells.v tb/models/amc_sram_pkg.sv \
  $(BENCH_MACROS) $(BENCH_RTL) $(2)

.PHONY: bench bench-build bench-cases

bench: bench-build
	@cd $(BENCH_BUILD) && rm -f results.txt
	@status=0; \
	for run in $(BENCH_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; \
	  log=$(BENCH_BUILD)/$$test.log; \
	  start=$$(date +%s.%N); \
	  $(BENCH_BINARY) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  end=$$(date +%s.%N); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	  printf '%-14s seed %-3s %s %6.2f s  %s\n' $$test $$seed $$verdict $$(echo "$$end - $$start" | bc) \
	    "$$(grep -h -e '^BENCH FAIL' -e '^FIGURE' $$log | tr '\n' ' ')" | tee -a $(BENCH_BUILD)/results.txt; \
	done; \
	exit $$status

# The kit cells in the RTL get behavioural stand-ins here, since Verilator can't run the kit's
# UDP models. The sign-off bench brings its own.
bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_FILES) $(BENCH_MACROS) $(BENCH_RTL) design.json mk/bench.mk $(BENCH_BUILD)/kit_cells.v
	$(call BENCH_VERILATE,$(BENCH_BUILD)/obj,$(filter-out tb/models/amc_sram_pkg.sv,$(BENCH_FILES))) \
	  > $(BENCH_BUILD)/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/build.log; exit 1)

$(BENCH_BUILD)/kit_cells.v: mk/bench.mk
	@mkdir -p $(BENCH_BUILD)
	@printf '%s\n' \
	  'module INVx1_ASAP7_75t_R (input A, output Y);' \
	  '  assign Y = ~A;' \
	  'endmodule' \
	  'module AO22x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);' \
	  '  assign Y = (A1 & A2) | (B1 & B2);' \
	  'endmodule' \
	  'module BUFx4_ASAP7_75t_R (input A, output Y);' \
	  '  assign Y = A;' \
	  'endmodule' \
	  'module AND2x2_ASAP7_75t_R (input A, input B, output Y);' \
	  '  assign Y = A & B;' \
	  'endmodule' \
	  'module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);' \
	  '  reg enable_latch;' \
	  '  always @(CLK or ENA or SE)' \
	  '    if (!CLK)' \
	  '      enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $(BENCH_BUILD)/kit_cells.v

# Bad reference models (edit.sed) and bad directed-test expectations (tb.sed): each case's run
# must fail with the line in its expect file
BENCH_CASES := $(wildcard tests/cases/bench_*)

bench-cases: $(BENCH_BINARY)
	@for case in $(BENCH_CASES); do \
	  name=$$(basename $$case); work=$(BENCH_BUILD)/cases/$$name; mkdir -p $$work; \
	  if [ -f $$case/edit.sed ]; then sed -f $$case/edit.sed model/amc_reference.sv; else cat model/amc_reference.sv; fi \
	    > $$work/amc_reference.sv; \
	  if [ -f $$case/tb.sed ]; then sed -f $$case/tb.sed tb/delano_amc_tb.sv; else cat tb/delano_amc_tb.sv; fi \
	    > $$work/delano_amc_tb.sv; \
	  cmp -s $$work/amc_reference.sv model/amc_reference.sv && cmp -s $$work/delano_amc_tb.sv tb/delano_amc_tb.sv \
	    && { echo "$$name: its edit changes nothing"; exit 1; }; \
	  $(call BENCH_VERILATE,$$work/obj,$$work/amc_reference.sv tb/amc_bench_pkg.sv $$work/delano_amc_tb.sv) \
	    > $$work/build.log 2>&1 || { echo "$$name: build failed"; exit 1; }; \
	  $$work/obj/V$(BENCH_TOP) $$(cat $$case/run) +period_ns=$(BENCH_PERIOD_NS) > $$work/run.log 2>&1; \
	  if [ "$$(grep -v '^- ' $$work/run.log | tail -n 1)" = "BENCH PASS" ]; then echo "$$name: bench passed a bad model"; exit 1; fi; \
	  grep -F -q -f $$case/expect $$work/run.log || { echo "$$name: expected failure missing"; exit 1; }; \
	  echo "$$name: fails as expected"; \
	done

# Extra top-level bench (tests/top): the BIST's length and march coverage and the test clock
# sequencer's first frames after its reset, at the ports. The sign-off configuration names it as an
# extra bench with the same runs, so coverage and mutants count it, and plants the faults in
# tests/cases/fault_*, each of which this target must catch.
EXTRA_BUILD ?= $(BUILD)/bench_extra
EXTRA_TOP := delano_amc_extra_tb
EXTRA_FILES := tests/top/delano_amc_extra_tb.sv
EXTRA_RUNS ?= bist:1 bist:2 test_reset:3 test_reset:4
EXTRA_BINARY := $(EXTRA_BUILD)/obj/V$(EXTRA_TOP)

# $(1) build folder, $(2) RTL files
EXTRA_VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module $(EXTRA_TOP) --build-jobs 4 -Mdir $(1) $(BENCH_BUILD)/kit_cells.v tb/models/amc_sram_pkg.sv \
  $(BENCH_MACROS) $(2) $(EXTRA_FILES)

.PHONY: bench-extra

# every run must end with BENCH PASS
bench-extra: $(EXTRA_BINARY)
	@status=0; \
	for run in $(EXTRA_RUNS); do \
	  test=$${run%%:*}; seed=$${run##*:}; log=$(EXTRA_BUILD)/$$test-$$seed.log; \
	  $(EXTRA_BINARY) +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' $$log; then verdict=PASS; \
	  else verdict=FAIL; status=1; fi; \
	  printf '%-12s seed %-3s %s  %s\n' $$test $$seed $$verdict "$$(grep -h -e '^BENCH FAIL' -e '^NOTE' $$log | tr '\n' ' ')"; \
	done; \
	exit $$status

$(EXTRA_BINARY): $(EXTRA_FILES) tb/models/amc_sram_pkg.sv $(BENCH_MACROS) $(BENCH_RTL) design.json mk/bench.mk \
  $(BENCH_BUILD)/kit_cells.v
	@mkdir -p $(EXTRA_BUILD)
	$(call EXTRA_VERILATE,$(EXTRA_BUILD)/obj,$(BENCH_RTL)) > $(EXTRA_BUILD)/build.log 2>&1 \
	  || (tail -n 40 $(EXTRA_BUILD)/build.log; exit 1)
