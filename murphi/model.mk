# Link selector Murphi models

MODEL_DIR := murphi
MODEL_BUILD ?= build/select/murphi
RUMUR ?= rumur
CC ?= cc
MODEL_CFLAGS := -O2 -mcx16
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

MODELS := selector_msg selector_pipe

# Planted faults, one a line in murphi/planted.txt
PLANTED := $(MODEL_DIR)/planted.txt

.PHONY: model model-broken

model:
	@command -v $(RUMUR) >/dev/null || { echo "model: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@set -e; for name in $(MODELS); do \
	  echo "model: building $$name"; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) $(MODEL_DIR)/$$name.m -o $(MODEL_BUILD)/$$name.c; \
	  $(CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread; \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.log 2>&1 || status=$$?; \
	  grep -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log || true; \
	  echo "model: $$name took $$(( $$(date +%s) - start )) s"; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$status), see $(MODEL_BUILD)/$$name.log"; \
	    grep -m3 -E "failed|error" $(MODEL_BUILD)/$$name.log || true; \
	    exit 1; \
	  fi; \
	  echo "model: $$name passed"; \
	done

# Each variant must stop with its own message
model-broken: SHELL := /bin/bash
model-broken:
	@command -v $(RUMUR) >/dev/null || { echo "model-broken: rumur not found"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	@failures=0; \
	while IFS=: read -r kind name value expect; do \
	  [ -n "$$kind" ] || continue; \
	  base=$(MODEL_BUILD)/selector_$${kind}_$${name}_$$value; \
	  sed "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_DIR)/selector_$$kind.m > $$base.m; \
	  if cmp -s $$base.m $(MODEL_DIR)/selector_$$kind.m; then \
	    echo "model-broken: $$kind $$name=$$value NOT planted (constant missing)"; failures=$$((failures + 1)); continue; \
	  fi; \
	  $(RUMUR) --quiet --threads $(MODEL_THREADS) $$base.m -o $$base.c && \
	  $(CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { echo "model-broken: $$kind $$name=$$value does not build"; failures=$$((failures + 1)); continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1 || true; \
	  if grep -q "$$expect" $$base.log && grep -q "error(s) found" $$base.log; then \
	    echo "model-broken: $$kind $$name=$$value caught: $$expect ($$(grep -o '[0-9]* states' $$base.log | tail -1))"; \
	  else \
	    echo "model-broken: $$kind $$name=$$value NOT caught (expected '$$expect')"; \
	    grep -m2 -E "failed|error" $$base.log || true; \
	    failures=$$((failures + 1)); \
	  fi; \
	done < <(grep -v "^#" $(PLANTED)); \
	if [ $$failures -ne 0 ]; then echo "model-broken: $$failures variants not caught"; exit 1; fi; \
	echo "model-broken: every planted fault caught"
