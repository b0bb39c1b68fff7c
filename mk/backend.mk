# Physical flow from scan stitching to GDS and the hand-off views

# Same defaults as mk/flow.mk, which make reads after this file
FLOW_BUILD ?= $(BUILD)/flow
FLOW_SDC ?= constraints/flow.sdc
ORFS_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(ORFS_HOME)/platforms/asap7
OPENROAD ?= openroad
KLAYOUT ?= klayout
PYTHON_EXE ?= python3

# The chains are stitched on the legal placement of the flow's front half.
STITCH_FROM ?= 5_dpl.odb
HANDOFF ?= $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift capture

BACKEND_STAMPS := $(FLOW_BUILD)/stamps
BACKEND_LOGS := $(FLOW_BUILD)/logs
BACKEND_SCRIPTS := flow/common.tcl flow/settings.tcl
CONSTRAINT_FILES := $(sort $(wildcard constraints/*.sdc constraints/*.tcl))

# ECO_REPAIR=0 repairs the routed database by threshold swaps alone (flow/eco.tcl), which change
# no wire. It is the default because the buffering repair's incremental detailed route does not
# work with this router: in run R10, after one resized cell and twelve moved, it routed the whole
# block again on top of the existing wires (606,200 violations 30% into its first pass) and the
# stage ended in a segmentation fault. The repair margins before detailed routing and the swaps
# stand in for it.
ECO_REPAIR ?= 0

BACKEND_ENV = ECO_REPAIR=$(ECO_REPAIR) QT_QPA_PLATFORM=offscreen FLOW_DIR=flow FLOW_BUILD=$(FLOW_BUILD) FLOW_SDC=$(FLOW_SDC) \
  PLATFORM_DIR=$(PLATFORM_DIR) NUM_CORES=$(NUM_CORES) STITCH_FROM=$(STITCH_FROM) \
  HANDOFF=$(HANDOFF)

.PHONY: stitch cts grt route final gds handoff backend-clean backend-force
stitch: $(FLOW_BUILD)/5_1_stitch.odb
cts: $(FLOW_BUILD)/5_3_repair.odb
grt: $(FLOW_BUILD)/5_4_grt_setup.odb
route: $(FLOW_BUILD)/5_5_drt.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# Content stamps
# A stage is redone when the content of its input, scripts, constraints or thread count
# changes. The thread count is part of the stamp because detailed routing depends on it.
define backend_stamp
	@mkdir -p $(BACKEND_STAMPS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# OpenROAD stages: name, script, input database, other scripts that the stage reads, settings
# that the stage's result depends on besides the thread count
define backend_stage
$(BACKEND_STAMPS)/$(1).sha: $(FLOW_BUILD)/$(3) backend-force
	$$(call backend_stamp,$(FLOW_BUILD)/$(3) flow/$(2) $(4) $(BACKEND_SCRIPTS) $(CONSTRAINT_FILES),$(NUM_CORES)$(5))

$(FLOW_BUILD)/$(1).odb: $(BACKEND_STAMPS)/$(1).sha
	@mkdir -p $(BACKEND_LOGS)
	$(BACKEND_ENV) $(OPENROAD) -no_init -threads $(NUM_CORES) -exit \
	  -log $(BACKEND_LOGS)/$(1).log flow/$(2) > /dev/null || \
	  { tail -20 $(BACKEND_LOGS)/$(1).log; rm -f $$@; exit 1; }
	@grep "^FIGURE" $(BACKEND_LOGS)/$(1).log || true
endef

$(eval $(call backend_stage,5_1_stitch,scan_stitch.tcl,$(STITCH_FROM)))
$(eval $(call backend_stage,5_2_cts,cts.tcl,5_1_stitch.odb,flow/trim_delay_chains.tcl flow/size_clock_tree.tcl flow/scan_reorder.tcl))
$(eval $(call backend_stage,5_3_setup,repair_setup.tcl,5_2_cts.odb))
$(eval $(call backend_stage,5_3_hold,repair_hold.tcl,5_3_setup.odb,flow/split_long_leaves.tcl))
$(eval $(call backend_stage,5_3_repair,post_cts.tcl,5_3_hold.odb))
$(eval $(call backend_stage,5_4_grt,global_route.tcl,5_3_repair.odb))
$(eval $(call backend_stage,5_4_grt_hold,grt_hold.tcl,5_4_grt.odb))
$(eval $(call backend_stage,5_4_grt_setup,grt_setup.tcl,5_4_grt_hold.odb))
$(eval $(call backend_stage,5_5_drt,detail_route.tcl,5_4_grt_setup.odb))
$(eval $(call backend_stage,5_6_eco_setup,eco_setup.tcl,5_5_drt.odb,flow/eco.tcl, eco_repair=$(ECO_REPAIR)))
$(eval $(call backend_stage,5_6_eco,eco_hold.tcl,5_6_eco_setup.odb,flow/eco.tcl, eco_repair=$(ECO_REPAIR)))
$(eval $(call backend_stage,6_final,finish.tcl,5_6_eco.odb))

# The final stage writes the extracted parasitics and the netlist beside its database
$(FLOW_BUILD)/6_final.spef $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.def: $(FLOW_BUILD)/6_final.odb
	@test -s $@ || { echo "$@ missing after the final stage"; exit 1; }

# GDS
# The cells are streamed as instances of the kit's layouts. The platform has no layout of the
# fakeram macros, so they stay empty cells, black boxes at DRC and LVS. KLayout finds the LEF
# files relative to the DEF's folder, so the technology file is generated there.
GDS_CELL_FILES := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEF_FILES := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.odb
	$(PYTHON_EXE) $(ORFS_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(FLOW_BUILD)/klayout.lyt \
	  --lef-files $(GDS_LEF_FILES) --reference-dir $(FLOW_BUILD)
	GDS_ALLOW_EMPTY='fakeram.*' $(KLAYOUT) -zz \
	  -rd design_name=delano_amc -rd in_def=$(FLOW_BUILD)/6_final.def \
	  -rd in_files="$(GDS_CELL_FILES)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$@ -rd tech_file=$(FLOW_BUILD)/klayout.lyt \
	  -r $(ORFS_HOME)/util/def2stream.py > $(BACKEND_LOGS)/6_gds.log 2>&1 || \
	  { tail -20 $(BACKEND_LOGS)/6_gds.log; rm -f $@; exit 1; }
	@grep -E "ERROR|WARNING" $(BACKEND_LOGS)/6_gds.log || true

backend-clean:
	rm -f $(foreach stage,5_1_stitch 5_2_cts 5_3_setup 5_3_hold 5_3_repair 5_4_grt 5_4_grt_hold 5_4_grt_setup 5_5_drt 5_6_eco_setup 5_6_eco 6_final,\
	  $(FLOW_BUILD)/$(stage).odb $(BACKEND_STAMPS)/$(stage).sha)
	rm -rf $(HANDOFF)
