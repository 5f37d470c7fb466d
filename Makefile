SHELL := /bin/bash
LEVELS := tile condition top
SIGNOFF ?= signoff

.PHONY: all ci bench early lock model signoff clean

all: ci

# function checks of every level, then the placed tile and its checks
ci: bench place-tile check-floorplan-tile early

lock:
	$(SIGNOFF) lock

bench:
	for level in $(LEVELS); do \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out build/signoff/$$level.function || exit 1; \
	done

early: place-tile synth-condition synth-top
	$(SIGNOFF) run signoff/tile.toml --early build/tile/stages/3_detail.odb --out build/signoff/tile.early
	$(SIGNOFF) run signoff/condition.toml --early build/condition/synth/pse_condition.v --out build/signoff/condition.early
	$(SIGNOFF) run signoff/top.toml --early build/top/synth/pse_top.v --out build/signoff/top.early

# small placement pictures for the documents, made by flow/scripts/image.tcl
doc-images: place-tile place-condition place-top
	mkdir -p doc/images
	for level in $(LEVELS); do cp build/$$level/$${level}_small.png doc/images/$${level}_placed.png; done

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk
