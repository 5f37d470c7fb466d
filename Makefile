SHELL := /bin/bash
LEVELS := tile condition top
SIGNOFF ?= signoff

.PHONY: all ci bench early lock model signoff clean

all: ci

# function checks of every level, then the placed tile and its checks
ci: lock bench place-tile check-floorplan-tile early

lock:
	$(SIGNOFF) lock

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench || exit 1; \
	done

early: place-tile synth-condition synth-top
	$(SIGNOFF) run signoff/tile.toml --early build/tile/stages/3_detail.odb
	$(SIGNOFF) run signoff/condition.toml --early build/condition/synth/pse_condition.v
	$(SIGNOFF) run signoff/top.toml --early build/top/synth/pse_top.v

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk
