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

# mutants repeat the bench many times, so they get most of the machine, and
# the layout flow beside them takes four threads
CI_CORES ?= 10

# the flow at full size at both levels through detailed routing: each level's
# hand-off views, flow gate in both modes at SS and FF and equivalence with its
# RTL, and the project's own checks across the levels
ci-flow: place-plm_channel views-plm_channel ci-flow-plm_channel place-litija_plm handoff-litija_plm
	@fail=0; for check in $(CI_FLOW_CHECKS); do \
		echo "-- $$check"; $(MAKE) --no-print-directory $$check || { echo "-- $$check failed"; fail=1; }; \
	done; exit $$fail

# Every run of the testbench, of which the sign-off's bench takes twelve,
# and the checks of the routed levels that CI runs, each with its bad case. The
# flow gate and flat timing compare each failing item with the list of open
# items themselves, so a check passes only when every miss is listed by its
# item, and a crash or a missing input fails it.
CI_FLOW_CHECKS ?= bench gate-litija_plm eq-litija_plm test-eq-litija_plm shares-plm_channel shares-litija_plm test-shares \
	test-shares-ir gate-sim test-scan-shift test-x-check flat-timing test-flat-timing

# constraints and taps of each placed level
ci-early: place-plm_channel place-litija_plm
	@fail=0; for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --early $(BUILD)/$$level/place.def --out $(SIGNOFF_OUT)/ci-$$level-early \
			> $(SIGNOFF_OUT)-ci-$$level-early.log 2>&1; status=$$?; \
		tail -3 $(SIGNOFF_OUT)-ci-$$level-early.log; [ $$status -eq 0 ] || fail=1; \
	done; exit $$fail

# floorplan and scan targets, and the check's own bad case
ci-floorplan: place-plm_channel place-litija_plm
	$(MAKE) --no-print-directory check-floorplan-plm_channel check-floorplan-litija_plm test-check-floorplan

# The testbench checks and the layout flow run side by side, and the checks
# of the placed levels follow. Each part runs even when another failed, and
# the target fails if any did.
ci:
	@mkdir -p $(SIGNOFF_OUT)
	@fail=""; \
	$(MAKE) --no-print-directory ci-function > $(SIGNOFF_OUT)-ci-function.log 2>&1 & function=$$!; \
	echo "== ci-flow"; $(MAKE) --no-print-directory ci-flow || fail="$$fail ci-flow"; \
	wait $$function || fail="$$fail ci-function"; echo "== ci-function"; cat $(SIGNOFF_OUT)-ci-function.log; \
	for part in ci-early ci-floorplan; do \
		echo "== $$part"; $(MAKE) --no-print-directory $$part || fail="$$fail $$part"; \
	done; \
	if [ -n "$$fail" ]; then echo "ci: failed:$$fail"; exit 1; fi; echo "ci: every part passed"

# hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC
handoff: handoff-plm_channel handoff-litija_plm

# Every level from the RTL to its GDS, the sign-off command on each, partition
# first, since the top's check of its levels reads the partition's run, and
# then the project's own checks of what the command does not measure. Every
# step runs, and the target fails if any of them failed.
SIGNOFF_CORES ?= 6
SIGNOFF_OWN_CHECKS ?= check-floorplan-plm_channel check-floorplan-litija_plm gate-plm_channel gate-litija_plm \
	eq-plm_channel eq-litija_plm flat-timing shares-plm_channel shares-litija_plm shares-ir gate-sim \
	test-check-floorplan test-flow-gate test-eq-litija_plm test-flat-timing test-shares test-shares-ir \
	test-scan-shift test-x-check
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
