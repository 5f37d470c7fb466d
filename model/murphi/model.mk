MURPHI_SOURCE := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := messages pipeline

.PHONY: model

# each verifier is given five minutes, and one that runs longer fails
model: $(MURPHI_MODELS:%=$(MURPHI_BUILD)/%.verifier)
	@for name in $(MURPHI_MODELS); do \
	  log=$(MURPHI_BUILD)/$$name.log; \
	  timeout 300 $(MURPHI_BUILD)/$$name.verifier > $$log 2>&1; \
	  status=$$?; \
	  echo "$$name:"; \
	  sed -n '/^Status/,$$p' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $$log; then \
	    grep -A3 "error trace for" $$log; \
	    echo "model $$name failed (exit $$status), see $$log"; \
	    exit 1; \
	  fi; \
	done

$(MURPHI_BUILD)/%.c: $(MURPHI_SOURCE)/%.m
	mkdir -p $(MURPHI_BUILD)
	rumur --threads 2 --output $@ $<

$(MURPHI_BUILD)/%.verifier: $(MURPHI_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread
