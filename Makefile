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

# Every level from committed files to GDS, sign-off at every level (both modes in each run, each level with its own
# folder), then flat timing and the project's own checks. It runs outside CI. Each run's verdict and log stay under
# build/signoff; the target fails if a run fails or a check of the project's own fails, after running them all.
SIGNOFF_LOGS := build/signoff/logs
# --record for a release, which writes the runs' figures to runs/signoff.csv
SIGNOFF_FLAGS ?=
signoff: layout-tile layout-condition layout-top
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	for level in $(LEVELS); do \
	  echo "signoff $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) --out build/signoff/$$level > $(SIGNOFF_LOGS)/$$level.log 2>&1 || status=1; \
	  tail -n 1 $(SIGNOFF_LOGS)/$$level.log; \
	done; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory -k own-checks CHECK_DB_tile=build/tile/stages/6_final.odb \
	  CHECK_DB_condition=build/condition/stages/6_final.odb CHECK_DB_top=build/top/stages/6_final.odb || status=1; \
	exit $$status

# small placement pictures for the documents, made by flow/scripts/image.tcl
doc-images: place-tile place-condition place-top layout-tile layout-condition layout-top $(CURDIR)/build/top/engine.png
	mkdir -p doc/images
	cp build/top/engine.png doc/images/engine.png
	for level in $(LEVELS); do cp build/$$level/$${level}_placed_small.png doc/images/$${level}_placed.png; \
	  cp build/$$level/$${level}_routed_small.png doc/images/$${level}_routed.png; done

-include model/murphi/model.mk
-include flow/flow.mk
-include scripts/checks.mk
-include scripts/flat_timing.mk
-include scripts/m7_tracks.mk
-include flow/handoff.mk
