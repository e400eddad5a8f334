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
