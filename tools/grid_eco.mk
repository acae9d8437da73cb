# GRID ECO
# laypnr runs flow/eco/grid_eco.tcl on release 2.0's routed database, one session per step: grid, route
# and finish. The grid step rebuilds the power grid from GRID_SCRIPT and lists the signal nets that
# conflict with the new supply shapes, the route step routes them again, and finish checks the result
# and hands it to the flow's last stages, which write the final views and the GDS of the flow variant
# eco21. Each step saves its database, and GRID_ECO_FROM starts the stage again at a step.
GRID_ECO_BASE ?= $(R20_RESULTS)
GRID_ECO_FLOORPLAN ?= $(R20_DIR)/build/flow/floorplan
GRID_SCRIPT ?= flow/pdn.tcl
GRID_POST_SCRIPT ?= flow/hooks/post_pdn.tcl
GRID_ECO_FROM ?= grid
GRID_ECO_STEPS = grid route finish
GRID_ECO_WORK ?= $(abspath $(BUILD)/eco21/flow)
GRID_ECO_RESULTS = $(GRID_ECO_WORK)/results/ihp-sg13g2/mauke_dct/eco21
GRID_ECO_THREADS = 4
GRID_ECO_ROUTE_THREADS = 8
GRID_ECO_HOLD_WIRES ?= 1

grid_eco_inputs = GRID_ECO_START=$(GRID_ECO_BASE)/6_final.odb GRID_ECO_START_SDC=$(GRID_ECO_BASE)/6_final.sdc \
    GRID_ECO_OUT=$(GRID_ECO_RESULTS) GRID_SCRIPT=$(abspath $(GRID_SCRIPT)) GRID_POST_SCRIPT=$(abspath $(GRID_POST_SCRIPT)) \
    FLOORPLAN_TCL=$(GRID_ECO_FLOORPLAN)/floorplan.tcl FASTROUTE_TCL=$(abspath flow/hooks/fastroute.tcl) \
    $(shell awk '/^export M(IN|AX)_ROUTING_LAYER / {print $$2 "=" $$4}' flow/config.mk) \
    GRID_ECO_SLOW_LIBS="$(call corner_libs,slow_1p08V_125C)" GRID_ECO_FAST_LIBS="$(call corner_libs,fast_1p32V_m40C)" \
    GRID_ECO_RC=$(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl GRID_ECO_HOLD_WIRES=$(GRID_ECO_HOLD_WIRES) \
    GRID_ECO_THREADS=$(GRID_ECO_THREADS) GRID_ECO_ROUTE_THREADS=$(GRID_ECO_ROUTE_THREADS)

# The flow's fill, final report and GDS merge, on the variant's 5_route.odb.
GRID_ECO_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(GRID_ECO_WORK) \
    FLOW_VARIANT=eco21 FLOORPLAN_DIR=$(GRID_ECO_FLOORPLAN) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(GRID_ECO_THREADS) \
    PDK_ROOT=$(PDK_ROOT)

# Each step's run time goes to step_times.txt.
define grid_eco_timed
start=$$(date +%s%N); $(1); status=$$?; \
echo "$(2) $$(( ($$(date +%s%N) - start) / 1000000 )) ms exit $$status" >> $(GRID_ECO_RESULTS)/step_times.txt
endef

.PHONY: grid-eco grid-eco-stage grid-eco-final
grid-eco: release-2.0
	$(MAKE) grid-eco-stage grid-eco-final grid-eco-compare

grid-eco-stage:
	@case " $(GRID_ECO_STEPS) " in *" $(GRID_ECO_FROM) "*) ;; *) echo "GRID_ECO_FROM is not one of $(GRID_ECO_STEPS)"; exit 1;; esac
	mkdir -p $(GRID_ECO_RESULTS)
	@[ $(GRID_ECO_FROM) != grid ] || rm -f $(GRID_ECO_RESULTS)/step_times.txt
	@steps="$(GRID_ECO_FROM)$$(echo ' $(GRID_ECO_STEPS) ' | sed 's/.* $(GRID_ECO_FROM) / /')"; \
	for step in $$steps; do \
	  threads=$(GRID_ECO_THREADS); [ $$step = route ] && threads=$(GRID_ECO_ROUTE_THREADS); \
	  log=$(GRID_ECO_RESULTS)/grid_eco_$$step.log; \
	  $(call grid_eco_timed,$(grid_eco_inputs) GRID_ECO_STEP=$$step $(LAYPNR) -exit -no_init -threads $$threads \
	      flow/eco/grid_eco.tcl > $$log 2>&1,$$step); \
	  grep -E '^(Start|grid:|  [A-Za-z0-9]+ V[DS][DS] |conflicts:|Holding|route:|Cells after|Guard|Antennas|Grid ECO)' $$log; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi; \
	done

grid-eco-final:
	mkdir -p $(GRID_ECO_WORK)/logs/ihp-sg13g2/mauke_dct/eco21
	@$(call grid_eco_timed,$(GRID_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(GRID_ECO_RESULTS)/grid_eco_final.log 2>&1,final); \
	if [ $$status -ne 0 ]; then tail -20 $(GRID_ECO_RESULTS)/grid_eco_final.log; exit 1; fi
	cat $(GRID_ECO_RESULTS)/step_times.txt

# ROUTE GUARD TEST
# The finish step's guard must pass on release 2.0's routed database untouched, and fail on a planted
# open and on a planted short.
GUARD_DB ?= $(GRID_ECO_BASE)/6_final.odb
GUARD_DIR = $(abspath $(BUILD))/checks/route_guard

.PHONY: guard-test
guard-test:
	@test -f $(GUARD_DB) || { echo "no database $(GUARD_DB)"; exit 1; }
	mkdir -p $(GUARD_DIR)
	GUARD_DB=$(GUARD_DB) GUARD_OUT=$(GUARD_DIR) $(LAYPNR) -exit -no_init -threads $(GRID_ECO_THREADS) \
	    flow/eco/guard_test.tcl > $(GUARD_DIR)/guard_test.log 2>&1; status=$$?; \
	grep -E '^(Guard|Planted|GUARD)' $(GUARD_DIR)/guard_test.log; \
	[ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $(GUARD_DIR)/guard_test.log | tail -n 1)" = "GUARD TEST PASS" ]
