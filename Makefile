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

early: place-tile
	$(SIGNOFF) run signoff/tile.toml --early build/tile/3_place.odb
	$(SIGNOFF) run signoff/condition.toml --early build/condition/1_synth.v
	$(SIGNOFF) run signoff/top.toml --early build/top/1_synth.v

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk
