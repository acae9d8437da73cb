# GLITCH POWER RUNS
# The netlist, routed or synthesized, runs the workload with the kit's combinational cells, our SRAM
# models, which take the SDF at their pins, and our register and clock gate cells
# (signoff/glitch_cells.v, read after the kit's so that they stand). Every register starts at 0
# (--x-initial 0), since four-state runs with delays cannot start from sign-off's random two-state
# values. Each run dumps SAIF of the window alone and stops at its end, so it passes when it stopped
# there and the testbench printed no error.
GLITCH_SIM = poppy sim $(FAULT_PACKAGE) $(SRAM_OWN_MODELS) $(RTL_PACKAGES) $(GLITCH_NETLIST) $(CELL_MODELS) \
             signoff/glitch_cells.v tb/$(TOP)_tb.sv --top $(TOP)_tb --timescale 1ns/1ps --seed $(SEED) --threads $(THREADS) \
             --cache $(GLITCH_DIR)/cache --x-initial 0 --activity-scope $(TOP)_tb.dut \
             --activity-from $(GLITCH_FROM_PS) -timeout $(GLITCH_STOP_PS) --status-ended \
             +test=workload +period_ns=$(BENCH_PERIOD)

# OpenSTA writes min::max triples with no typical value, so the maximum is taken. The few wires onto
# output ports are applied only with -sdf_port_wires.
GLITCH_SDF_FLAGS = -sdf max:$(TOP)_tb.dut=$(GLITCH_SDF) -sdf_port_wires -tchk_report $(GLITCH_DIR)/delay.tchk

define glitch_sim
	$(glitch_inputs)
	@mkdir -p $(GLITCH_DIR)
	rm -f $(GLITCH_DIR)/$(1).saif $(GLITCH_DIR)/$(1).status
	$(GLITCH_SIM) $(2) --activity $(GLITCH_DIR)/$(1).saif --status $(GLITCH_DIR)/$(1).status \
	    < /dev/null > $(GLITCH_DIR)/$(1).log 2>&1; status=$$?; \
	grep -iE '^(error|bench fail)|: error|assert' $(GLITCH_DIR)/$(1).log | head -5; \
	if [ $$status -le 1 ] && awk '$$1 == "timeout" && $$2 >= $(GLITCH_TO_PS) { ok = 1 } END { exit !ok }' \
	       $(GLITCH_DIR)/$(1).status && ! grep -qiE '^(error|bench fail)|: error|assert' $(GLITCH_DIR)/$(1).log \
	       && [ -s $(GLITCH_DIR)/$(1).saif ]; then \
	    echo "glitch power: $(1) run reached $(GLITCH_TO_PS) ps with no testbench error"; \
	else echo "glitch power: $(1) run failed (exit $$status, $$(tr '\n' ' ' < $(GLITCH_DIR)/$(1).status 2> /dev/null))"; \
	    tail -5 $(GLITCH_DIR)/$(1).log; exit 1; fi
endef

.PHONY: glitch-sim-zero glitch-sim-delay
glitch-sim-zero:
	$(call glitch_sim,zero,-nospecify)

# Timing checks only report in the simulator, so a violation cannot turn a flop unknown. Those at the
# synchronizers of the core reset and of ring requests are expected, and one inside the window fails.
# A synthesized netlist has no hold repair yet, so its holds at the SRAM pins, which the layout mends
# with delay cells, are counted apart and do not fail. The SRAM models take their inputs at the clock
# edge, before such a late change arrives.
glitch-sim-delay: $(GLITCH_SDF)
	$(call glitch_sim,delay,$(GLITCH_SDF_FLAGS))
	python3 tools/check_sdf_annotation.py $(GLITCH_DIR)/delay.log --sdf $(GLITCH_SDF)
	@grep -E '^\[tchk\]' $(GLITCH_DIR)/delay.log
	@awk -F'\t' -v synth=$(if $(filter synth,$(GLITCH_STAGE)),1,0) \
	    'NR > 1 { all++ } NR > 1 && $$1 >= $(GLITCH_FROM_PS) && $$1 <= $(GLITCH_TO_PS) { \
	         if (synth && $$3 ~ /^RM_/ && $$4 == "$$hold") held++; else inside++ } \
	     END { printf "glitch power: %d timing check violations, %d inside the window", all, inside; \
	           if (synth) printf ", and %d SRAM holds there that the layout mends", held; printf "\n"; exit (inside > 0) }' \
	    $(GLITCH_DIR)/delay.tchk
