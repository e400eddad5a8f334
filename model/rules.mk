# Protocol models, run outside CI

MODEL_BUILD := $(BUILD)/model3
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
MODEL_NAMES := plm_messages plm_bank_pipeline
RUMUR_FLAGS := --deadlock-detection stuck --pack-state off --threads $(MODEL_THREADS)

# Each decision switched off must give a counterexample. Further arguments
# set model constants along with it, and an empty decision runs the model
# with those constants alone.
MODEL_VARIANTS := \
	plm_messages:FULL_LINE_REDO \
	plm_messages:RECOMPUTE_UNDER_LOCK \
	plm_messages:KEEP_BAD_BYTES \
	plm_messages:REPLAY_AFTER_CHANNEL_RESET \
	plm_messages:DRAIN_STALE_READS \
	plm_messages:PIN_UNTIL_PASSED \
	plm_messages:BOOK_DOWNLINK \
	plm_messages:ORDER_MERGE_BEHIND_RECOMPUTE \
	plm_messages:ALL_CREDITS_AT_ONCE:EVENTS=2,OPS=2 \
	plm_messages:REQUEST_MAY_CHANGE \
	plm_messages:RESERVE_RECORD \
	plm_messages:REDO_PASSES_OLD_BAD:EVENTS=2,OPS=2 \
	plm_messages:REDO_PASSES_RESERVED:EVENTS=2,OPS=2,SECOND_PLACES=3 \
	plm_messages:MERGE_GOOD_BYTES_FIRST:EVENTS=2,OPS=2,SECOND_PLACES=3 \
	plm_bank_pipeline:HUB_COUNTS_E3

# Decisions that guard progress only, and wider runs. These must pass.
MODEL_CLEAN_VARIANTS := \
	plm_messages:LEND_STOPS_FOR_GATHER \
	plm_messages::EVENTS=2,OPS=2 \
	plm_messages::EVENTS=2,OPS=2,SECOND_PLACES=3

.PHONY: model model-variants

model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  log=$(MODEL_BUILD)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $$log 2>&1; rc=$$?; \
	  grep -v 'states explored' $$log | grep -E 'cover|error|failed|deadlock|states,' | sed "s/^\s*/$$name: /"; \
	  echo "$$name: exit $$rc after $$(( $$(date +%s) - start )) s"; \
	  if [ $$rc -ne 0 ] || ! grep -q 'No error found' $$log; then \
	    echo "$$name: FAIL (see $$log)"; status=1; \
	  fi; \
	done; \
	exit $$status

$(MODEL_BUILD)/%: model/%.m
	@mkdir -p $(MODEL_BUILD)
	rumur --quiet $(RUMUR_FLAGS) --output $@.c $<
	cc -O2 -mcx16 -o $@ $@.c -lpthread

model-variants:
	@mkdir -p $(MODEL_BUILD)/variants
	@status=0; \
	for variant in $(MODEL_VARIANTS:%=fail/%) $(MODEL_CLEAN_VARIANTS:%=pass/%); do \
	  expect=$${variant%%/*}; variant=$${variant#*/}; \
	  name=$${variant%%:*}; rest=$${variant#*:}; switch=$${rest%%:*}; extra=; \
	  case $$rest in *:*) extra=$${rest#*:};; esac; \
	  label="$$name $$switch off"; [ -n "$$switch" ] || label="$$name"; \
	  [ -z "$$extra" ] || label="$$label with $$extra"; \
	  base=$(MODEL_BUILD)/variants/$$name.$${switch:-plain}$$(echo $$extra | tr ',=' '._' | sed 's/^./.&/'); \
	  sed -e "s/^  $$switch: true;/  $$switch: false;/" model/$$name.m > $$base.m; \
	  for constant in $$(echo $$extra | tr , ' '); do \
	    sed -i "s/^  $${constant%%=*}: [0-9]*;/  $${constant%%=*}: $${constant#*=};/" $$base.m; \
	  done; \
	  rumur --quiet $(RUMUR_FLAGS) --output $$base.c $$base.m && cc -O2 -mcx16 -o $$base $$base.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  found=$$(grep -v 'states explored' $$base.log | grep -m1 -E 'Assertion failed|invariant .* failed|deadlock' | sed 's/^\s*//'); \
	  if [ $$expect = pass ]; then \
	    if [ $$rc -eq 0 ] && grep -q 'No error found' $$base.log; then \
	      echo "$$label: no counterexample, as expected"; \
	    else \
	      echo "$$label: FAIL, expected no error (exit $$rc)$${found:+, $$found}"; status=1; \
	    fi; \
	  elif [ $$rc -eq 1 ] && [ -n "$$found" ]; then \
	    echo "$$label: $$found"; \
	  else \
	    echo "$$label: FAIL, no counterexample (exit $$rc)"; status=1; \
	  fi; \
	done; \
	exit $$status
