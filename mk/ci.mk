# CI and sign-off entry points
SIGNOFF_CONFIG := signoff/delano_amc.toml
CI_ONLY ?= lock,design,bench,coverage,mutants,faults

.PHONY: ci ci-signoff ci-early

ci: bench-extra ci-signoff ci-place ci-early check-floorplan check-floorplan-cases

ci-signoff:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_ONLY) -j $(NUM_CORES) --out $(BUILD)/signoff/ci

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/4_gpl.odb -j $(NUM_CORES) --out $(BUILD)/signoff/early

# Full sign-off
# Every level from a clean checkout to GDS, the sign-off command in all three modes, then the
# project's own checks. The two run side by side to the end, and either failing fails the target.
# SIGNOFF_FLAGS=--record writes the run's main figures to runs/signoff.csv, for the record
# check of later runs. SIGNOFF_JOBS sets the sign-off command's parallel jobs.
.PHONY: signoff
# HANDOFF_JOBS sets how many hand-off and report sessions run side by side; each is a session of
# its own with its own files, and they share only the final stamp, which make builds once.
HANDOFF_JOBS ?= 1
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= $(NUM_CORES)
# The hand-off views and reports take the final files as they stand, so they start once the GDS
# is written. The project checks run with -k, so that one failing check does not leave the
# others unrun (R16's full-load miss stopped the four-state and shift IR checks).
signoff: gds
	$(MAKE) -j$(HANDOFF_JOBS) handoff reports
	@mkdir -p $(BUILD)
	@status=0; \
	$(MAKE) -k -j4 checks > $(BUILD)/checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/full || status=1; \
	wait $$checks || status=1; \
	echo "Project checks (log in $(BUILD)/checks.log):"; \
	grep -E "^(PASS|FAIL|FIGURE)|rror" $(BUILD)/checks.log; \
	exit $$status
