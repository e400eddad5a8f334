# sign-off runs and the continuous-integration gate

LEVELS := plm_channel litija_plm
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: ci ci-function ci-flow ci-early ci-floorplan signoff-function

# testbench, mutants and the design description, at each level
ci-function:
	@fail=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(CI_CORES) --only $(CI_FUNCTION_CHECKS) --out $(SIGNOFF_OUT)/ci-$$level-function \
			> $(SIGNOFF_OUT)-ci-$$level-function.log 2>&1; status=$$?; \
		tail -3 $(SIGNOFF_OUT)-ci-$$level-function.log; [ $$status -eq 0 ] || fail=1; \
	done; exit $$fail

CI_FUNCTION_CHECKS ?= lock,design,bench,mutants

# mutants repeat the bench many times, so they get most of the machine
CI_CORES ?= 12

# the flow at full size, as far as it goes today: the partition through routing,
# its hand-off views, flow gate and equivalence, and the top through global route
ci-flow: place-plm_channel views-plm_channel ci-flow-plm_channel place-litija_plm grt-litija_plm

# constraints and taps of each placed level
ci-early: ci-flow
	@fail=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --early $(BUILD)/$$level/place.def --out $(SIGNOFF_OUT)/ci-$$level-early \
			> $(SIGNOFF_OUT)-ci-$$level-early.log 2>&1; status=$$?; \
		tail -3 $(SIGNOFF_OUT)-ci-$$level-early.log; [ $$status -eq 0 ] || fail=1; \
	done; exit $$fail

# floorplan and scan targets, and the check's own bad case
ci-floorplan: ci-flow
	$(MAKE) --no-print-directory check-floorplan-plm_channel check-floorplan-litija_plm test-check-floorplan

ci:
	@mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory ci-function
	$(MAKE) --no-print-directory ci-early
	$(MAKE) --no-print-directory ci-floorplan

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: handoff-plm_channel handoff-litija_plm

# Every level from the RTL to its GDS, the sign-off command on each, partition
# first, since the top's check of its levels reads the partition's run, and
# then the project's own checks of what the command does not measure. Every
# step runs, and the target fails if any of them failed.
SIGNOFF_CORES ?= 6
SIGNOFF_OWN_CHECKS ?= check-floorplan-plm_channel check-floorplan-litija_plm gate-plm_channel gate-litija_plm \
	eq-plm_channel
signoff: handoff
	@mkdir -p $(SIGNOFF_OUT)
	@fail=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/$$level \
			> $(SIGNOFF_OUT)/$$level.log 2>&1 || fail=1; tail -1 $(SIGNOFF_OUT)/$$level.log; \
	done; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check > $(SIGNOFF_OUT)/own-$$check.log 2>&1 \
			&& echo "pass $$check" || { echo "FAIL $$check ($(SIGNOFF_OUT)/own-$$check.log)"; fail=1; }; \
	done; exit $$fail
