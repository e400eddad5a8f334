# Litija-PLM build

BUILD ?= build
THREADS ?= 8

.PHONY: all test ci model sim signoff handoff clean

all: place

include tools/tools.mk
-include tb/rules.mk
-include model/rules.mk
-include flow/plm_channel/rules.mk
-include flow/litija_plm/rules.mk
-include flow/litija_plm/eq.mk
-include flow/xlevel/rules.mk
-include flow/xlevel/shares.mk
-include signoff/rules.mk
-include tests/unit/channel/rules.mk
-include tests/unit/top/rules.mk
-include tests/gate/rules.mk

clean:
	rm -rf $(BUILD)/*
