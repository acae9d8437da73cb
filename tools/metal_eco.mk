# METAL-ONLY ECO
# laypnr runs flow/eco/metal_eco.tcl on a routed start layout, one session per step: connect, route,
# guard, timing and finish. METAL_ECO_BASE is the results folder of the start (6_final.odb, .def and
# .sdc), METAL_ECO_PATCH the patch file. Each step saves its database, and METAL_ECO_FROM starts the
# stage again at a step. The route step tries each top layer of METAL_ECO_LAYERS in turn and keeps the
# first at which the patch routes clean; a session that ends with exit code 3 did not. The results form
# the flow variant eco12, whose GDS the flow merges as it does the base layout's.
METAL_ECO_BASE ?= $(ECO_RESULTS)
METAL_ECO_PATCH ?= $(BUILD)/eco12/patch/patch.tcl
METAL_ECO_FROM ?= connect
METAL_ECO_LAYERS ?= Metal3 Metal4 Metal5
METAL_ECO_STEPS = connect route guard timing finish
METAL_ECO_WORK = $(abspath $(BUILD)/eco12/flow)
METAL_ECO_RESULTS = $(METAL_ECO_WORK)/results/ihp-sg13g2/mauke_dct/eco12
METAL_ECO_THREADS = 4
METAL_ECO_ROUTE_THREADS = 6

metal_eco_inputs = METAL_ECO_START=$(METAL_ECO_BASE)/6_final.odb METAL_ECO_START_SDC=$(METAL_ECO_BASE)/6_final.sdc \
    METAL_ECO_PATCH=$(abspath $(METAL_ECO_PATCH)) METAL_ECO_OUT=$(METAL_ECO_RESULTS) METAL_ECO_SDC_DIR=$(abspath constraints) \
    METAL_ECO_SLOW_LIBS="$(call corner_libs,slow_1p08V_125C)" METAL_ECO_FAST_LIBS="$(call corner_libs,fast_1p32V_m40C)" \
    METAL_ECO_RC=$(ECO_PLATFORM)/setRC.tcl METAL_ECO_RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules \
    METAL_ECO_THREADS=$(METAL_ECO_THREADS) METAL_ECO_ROUTE_THREADS=$(METAL_ECO_ROUTE_THREADS)

# One session: step, top layer (route only) and thread count. Its run time goes to step_times.txt.
define metal_eco_session
log=$(METAL_ECO_RESULTS)/metal_eco_$$step$${layer:+_$$layer}.log; start=$$(date +%s%N); \
$(metal_eco_inputs) $(STAGE_TIMING_ENV) METAL_ECO_STEP=$$step METAL_ECO_TOP_LAYER=$$layer \
    $(LAYPNR) -exit -no_init -threads $$threads flow/eco/metal_eco.tcl > $$log 2>&1; status=$$?; \
echo "$$step$${layer:+ $$layer} $$(( ($$(date +%s%N) - start) / 1000000 )) ms exit $$status" >> $(METAL_ECO_RESULTS)/step_times.txt
endef

.PHONY: metal-eco-stage metal-eco-gds
metal-eco-stage:
	@test -f $(METAL_ECO_PATCH) || { echo "no patch file $(METAL_ECO_PATCH)"; exit 1; }
	@case " $(METAL_ECO_STEPS) " in *" $(METAL_ECO_FROM) "*) ;; *) echo "METAL_ECO_FROM is not one of $(METAL_ECO_STEPS)"; exit 1;; esac
	mkdir -p $(METAL_ECO_RESULTS)
	@steps="$(METAL_ECO_FROM)$$(echo ' $(METAL_ECO_STEPS) ' | sed 's/.* $(METAL_ECO_FROM) / /')"; \
	for step in $$steps; do \
	  if [ $$step = route ]; then \
	    threads=$(METAL_ECO_ROUTE_THREADS); \
	    for layer in $(METAL_ECO_LAYERS); do \
	      $(metal_eco_session); \
	      grep -E '^Route up to' $$log; \
	      [ $$status -eq 3 ] || break; \
	    done; \
	  else \
	    threads=$(METAL_ECO_THREADS); layer=; \
	    $(metal_eco_session); \
	  fi; \
	  grep -E '^(Patch|Flop|Guard|Timing|Clock arrival|Cells after|Metal ECO)' $$log; \
	  if [ $$status -eq 3 ]; then echo "no top layer of $(METAL_ECO_LAYERS) routes the patch clean"; exit 1; fi; \
	  if [ $$status -ne 0 ]; then tail -20 $$log; exit 1; fi; \
	done

metal-eco-gds:
	mkdir -p $(METAL_ECO_WORK)/logs/ihp-sg13g2/mauke_dct/eco12
	start=$$(date +%s%N); \
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(METAL_ECO_WORK) FLOW_VARIANT=eco12 \
	    PDK_ROOT=$(PDK_ROOT) do-gds || exit 1; \
	echo "gds - $$(( ($$(date +%s%N) - start) / 1000000 )) ms exit 0" >> $(METAL_ECO_RESULTS)/step_times.txt
