# CI and sign-off entry points
SIGNOFF_CONFIG := signoff/delano_amc.toml
CI_ONLY ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-signoff ci-early

ci: ci-signoff ci-place ci-early check-floorplan check-floorplan-cases

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY) -j $(NUM_CORES) --out $(BUILD)/signoff/ci

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_gpl.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

# Full sign-off
# Every level from a clean checkout to GDS, the sign-off command in all three modes, then the
# project's own checks. Both run to the end, and either failing fails the target.
.PHONY: signoff
# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv, for the record
# check of later runs.
SIGNOFF_FLAGS ?=
signoff: gds handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status
