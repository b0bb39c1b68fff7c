# Physical flow: ORFS synthesis, then our own OpenROAD stages through detailed placement

FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/flow.sdc
ORFS_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_HOME)/platforms/asap7
OPENROAD ?= openroad
FLOW_STAMPS := $(FLOW_BUILD)/stamps
FLOW_LOGS := $(FLOW_BUILD)/logs
FLOW_SCRIPTS := flow/common.tcl
RTL_FILES = $(sort $(wildcard rtl/*.v))

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. DFFHQx4 has no scan
# twin, so it is barred and the flops map to DFFHQNx1, which swaps for SDFHx1.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

FLOW_ENV = FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES)

ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/delano_amc/base
ORFS_ARGS = -C $(ORFS_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) SDC_FILE=$(abspath $(FLOW_SDC)) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  VERILOG_FILES='$(abspath $(RTL_FILES))'

.PHONY: synth floorplan place ci-place check-floorplan check-floorplan-cases flow-ir flow-image flow-image-final flow-sources flow-clean FORCE
synth: $(FLOW_BUILD)/1_synth.v
floorplan: $(FLOW_BUILD)/2_floorplan.odb
place: $(FLOW_BUILD)/5_dpl.odb
ci-place: $(FLOW_BUILD)/4_gpl.odb

# Content stamps
# A stage is redone when the content of its inputs or settings changes, not their dates: each
# stamp holds the hash of its inputs and is rewritten only when that hash differs.
define stamp
	@mkdir -p $(FLOW_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(FLOW_STAMPS)/synth.sha: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk flow/synth.tcl,$(FLOW_DONT_USE))

$(FLOW_BUILD)/1_synth.v: $(FLOW_STAMPS)/synth.sha
	@mkdir -p $(FLOW_LOGS)
	rm -f $(ORFS_RESULTS)/1_*
	$(MAKE) $(ORFS_ARGS) $(ORFS_RESULTS)/1_2_yosys.v > $(FLOW_LOGS)/1_synth.log 2>&1
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	grep -A3 -m1 "cells$$" $(ORFS_WORK)/reports/asap7/delano_amc/base/synth_stat.txt || true

# OpenROAD stages: name, script, input, extra scripts
define flow_stage
$(FLOW_STAMPS)/$(1).sha: $(FLOW_BUILD)/$(3) FORCE
	$$(call stamp,$(FLOW_BUILD)/$(3) flow/$(2) $(4) $(FLOW_SCRIPTS) $(FLOW_SDC),$(NUM_CORES))

$(FLOW_BUILD)/$(1).odb: $(FLOW_STAMPS)/$(1).sha
	@mkdir -p $(FLOW_LOGS)
	$(FLOW_ENV) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/$(2) \
	  > $(FLOW_LOGS)/$(1).log 2>&1 || { tail -5 $(FLOW_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@grep "^FIGURE" $(FLOW_LOGS)/$(1).log || true
endef

$(eval $(call flow_stage,2_floorplan,floorplan.tcl,1_synth.v,flow/macros.tcl flow/pins.tcl))
$(eval $(call flow_stage,2_scan,scan_replace.tcl,2_floorplan.odb,))
$(eval $(call flow_stage,3_pdn,pdn.tcl,2_scan.odb,))
$(eval $(call flow_stage,4_gpl,global_place.tcl,3_pdn.odb,flow/pins.tcl))
$(eval $(call flow_stage,5_dpl,detail_place.tcl,4_gpl.odb,))

# Grid estimate on the legal placement, since the drop solver needs every rail pin on its row
flow-ir: $(FLOW_BUILD)/5_dpl.odb
	$(FLOW_ENV) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit flow/ir_estimate.tcl \
	  > $(FLOW_LOGS)/ir_estimate.log 2>&1 || { tail -5 $(FLOW_LOGS)/ir_estimate.log; exit 1; }
	@grep "^FIGURE" $(FLOW_LOGS)/ir_estimate.log

# Bump sources for sign-off, committed with their generator
flow-sources: $(FLOW_BUILD)/3_pdn.odb
	$(FLOW_ENV) $(OPENROAD) -no_init -exit flow/power_sources.tcl > $(FLOW_LOGS)/power_sources.log 2>&1
	@grep "^FIGURE" $(FLOW_LOGS)/power_sources.log

# Picture of the placement
flow-image-final: $(FLOW_BUILD)/6_final.odb
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image_final.tcl \
	  > $(FLOW_LOGS)/image_final.log 2>&1

flow-image: $(FLOW_BUILD)/5_dpl.odb
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit flow/image.tcl \
	  > $(FLOW_LOGS)/image.log 2>&1

# Floorplan and scan targets on the placed design
FLOORPLAN_CHECK_DB ?= $(FLOW_BUILD)/4_gpl.odb
FLOORPLAN_CHECK_SETTINGS ?= flow/settings.tcl
CHECK_FLOORPLAN = env $(FLOW_ENV) CHECK_DB=$(1) CHECK_SETTINGS=$(2) $(3) \
  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl
check-floorplan: $(FLOORPLAN_CHECK_DB)
	@mkdir -p $(FLOW_LOGS)
	@$(call CHECK_FLOORPLAN,$(FLOORPLAN_CHECK_DB),$(FLOORPLAN_CHECK_SETTINGS),) \
	  > $(FLOW_LOGS)/check_floorplan.log 2>&1; status=$$?; \
	  grep -E "^(PASS|FAIL|INFO)|ERROR" $(FLOW_LOGS)/check_floorplan.log; exit $$status

# Bad inputs: each case must fail with the line in its expect file
FLOORPLAN_CASES := $(wildcard tests/cases/floorplan_*)
check-floorplan-cases: $(FLOORPLAN_CHECK_DB)
	@for case in $(FLOORPLAN_CASES); do \
	  settings=$(FLOORPLAN_CHECK_SETTINGS); edit=; \
	  [ -f $$case/settings.tcl ] && settings=$$case/settings.tcl; \
	  [ -f $$case/edit.tcl ] && edit=CHECK_EDIT=$$case/edit.tcl; \
	  if $(call CHECK_FLOORPLAN,$(FLOORPLAN_CHECK_DB),$$settings,$$edit) > $$case.log 2>&1; then \
	    echo "$$case: check passed a bad input"; exit 1; fi; \
	  grep -F -f $$case/expect $$case.log || { echo "$$case: expected failure missing"; exit 1; }; \
	  rm -f $$case.log; \
	done

flow-clean:
	rm -rf $(FLOW_BUILD)
