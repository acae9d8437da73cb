BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mauke_dct.toml
JOBS ?= 8

.PHONY: all ci cases check-cases test-model bench mutants early check-floorplan signoff clean

all: synth place

# TOOL RULES
include tools/tools.mk
-include tools/pnr.mk

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_vlc.py
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

test-model:
	$(PYTHON) model/test_model.py

# SIGN-OFF CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff-bench -j $(JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants -j $(JOBS)

early: $(BUILD)/flow/placed.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff-early -j $(JOBS)

check-floorplan: $(BUILD)/flow/placed.def
	$(PYTHON) signoff/check_floorplan.py --def $(BUILD)/flow/placed.def --config flow/config.mk

signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS)

# CONTINUOUS INTEGRATION
ci: check-cases test-model bench mutants place check-floorplan eqcheck-placed early

clean:
	rm -rf $(BUILD)/*
