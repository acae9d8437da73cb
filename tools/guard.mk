# ROUTE GUARD TEST
# laypnr runs flow/eco/guard_test.tcl on a routed database (release 1.1's unless GUARD_DB is set): the
# guard must pass on it untouched and fail on a planted open and on a planted short.
GUARD_DB ?= $(R11_RESULTS)/6_final.odb
GUARD_DIR = $(abspath $(BUILD))/checks/route_guard
GUARD_THREADS = 4

.PHONY: guard-test
guard-test:
	@test -f $(GUARD_DB) || { echo "no database $(GUARD_DB)"; exit 1; }
	mkdir -p $(GUARD_DIR)
	GUARD_DB=$(GUARD_DB) GUARD_OUT=$(GUARD_DIR) $(LAYPNR) -exit -no_init -threads $(GUARD_THREADS) \
	    flow/eco/guard_test.tcl > $(GUARD_DIR)/guard_test.log 2>&1; status=$$?; \
	grep -E '^(Guard|Planted|GUARD)' $(GUARD_DIR)/guard_test.log; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $(GUARD_DIR)/guard_test.log | tail -n 1)" = "GUARD TEST PASS" ]
