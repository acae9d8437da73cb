BUILD ?= build
LAYPNR ?= /usr/local/bin/laypnr
THREADS ?= 4
SEED ?= 1

TOP := mauke_dct
RTL_PACKAGES := rtl/mauke_pkg.sv rtl/mauke_vlc_pkg.sv
RTL_SOURCES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard rtl/*.sv)))

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_LIB := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MACROS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist \
          RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# CONTENT STAMPS
# A stage depends on a stamp of its inputs' content, written again only when that content changes, so
# a new checkout or a rewritten but equal file does not redo the stage.
STAMP_DIR = $(BUILD)/stamps
content_stamp = $(STAMP_DIR)/$(1).sha256

$(STAMP_DIR)/%.sha256: FORCE
	@mkdir -p $(@D)
	$(if $(STAMP_INPUTS_$*),,$(error no inputs listed for the stamp $*))
	@sha256sum $(STAMP_INPUTS_$*) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

.PHONY: FORCE
FORCE:

# SYNTHESIS
SYNTH_DIR := $(BUILD)/synth
SYNTH_SDC ?= constraints/func.sdc

.PHONY: synth
synth: $(SYNTH_DIR)/$(TOP).v

STAMP_INPUTS_synth = tools/synth.tcl $(RTL_SOURCES) $(SYNTH_SDC) constraints/common.sdc
$(SYNTH_DIR)/$(TOP).v: $(call content_stamp,synth)
	@mkdir -p $(SYNTH_DIR)
	gatesyn --run-record $(SYNTH_DIR)/record.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(RTL_SOURCES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@sed -n '1,7p' $(SYNTH_DIR)/cells.rpt
	@grep 'FLOW-040' $(SYNTH_DIR)/synth.log

# EQUIVALENCE
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# folder with every input one level below. Set EQ_SCAN=1 for a netlist with stitched chains: scan_en
# is then held low and scan_out is taken off both designs. EQ_CONSTANTS replaces the held inputs, as the
# checker's map (empty holds none). EQ_REF names a netlist to prove against in place of the RTL, and
# both then keep their scan ports. The RTL's reference is written all the same, for its list of boxes.
# EQ_PAIRED=1 compares the designs register by register from the first tick, with library clock gates
# read as enables, which a netlist against its own copy with one pin changed needs: the default one-way
# mode lets the golden start in whatever state serves, so a difference that only an unreachable state
# shows is no answer there. Each run leaves verdict.txt (equivalent, not-equivalent or undecided, the
# seconds and the number of points that differ) and differences.txt (the first of those points, one a
# line) in EQ_DIR, and on a difference witness.txt: the first point, its values in the golden and the
# revised design, and the input and register values of the checker's witness, one 'leaf NAME VALUE' a line.
EQ_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQ_REF ?=
EQ_STAGES ?= $(if $(EQ_REF),,$(SYNTH_DIR)/stages)
EQ_SCAN ?= 0
EQ_CONSTANTS ?= $(if $(filter 1,$(EQ_SCAN)),{scan_en: 0})
EQ_DIR ?= $(BUILD)/eqcheck
EQ_PAIRED ?= 0
EQ_BUDGET ?= 3600
EQ_STRIP_SCAN := $(if $(EQ_REF),,$(filter 1,$(EQ_SCAN)))
EQ_REMOVE := $(if $(EQ_STRIP_SCAN),--remove-port scan_out)
EQ_GOLDEN := $(if $(EQ_REF),in/golden.v,in/ref.v)
EQ_LIBS := $(CELL_LIB) $(MACRO_LIBS)
comma := ,
EQ_LIB_LIST := $(subst ' ','$(comma) ',$(patsubst %,'%',$(EQ_LIBS)))

.PHONY: equiv
equiv: $(EQ_NETLIST) $(EQ_REF)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(EQ_LIBS)) $(EQ_REMOVE) \
	    -o $(EQ_DIR)/in/ref.v --findings $(EQ_DIR)/in/findings.txt $(RTL_SOURCES)
ifneq ($(EQ_STRIP_SCAN),)
	perl -0pe 's/(module\s+$(TOP)\s*\([^;]*?)\s*,\s*scan_out\b/$$1/; s/\boutput\s+\[7:0\]\s+scan_out\s*;/wire [7:0] scan_out;/' \
	    $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
else
	cp $(EQ_NETLIST) $(EQ_DIR)/in/net.v
endif
	$(if $(EQ_REF),cp $(EQ_REF) $(EQ_DIR)/$(EQ_GOLDEN))
	$(if $(EQ_STAGES),cp -r $(EQ_STAGES) $(EQ_DIR)/in/stages)
	{ echo "input_paths:"; \
	  echo "  - ['$(EQ_GOLDEN)', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(TOP)'"; \
	  echo "verilog_design2_top: '$(TOP)'"; \
	  echo "liberty_files: [$(EQ_LIB_LIST)]"; \
	  $(if $(filter 1,$(EQ_PAIRED)),echo "mode: strict"; echo "registers: paired"; echo "clock_gates: as_enables";, \
	    echo "mode: replace";) \
	  echo "golden_x: free"; \
	  $(if $(EQ_REF),,echo "coarse_cells: true";) \
	  echo "clock: ['clk', 'ring_clk']"; \
	  echo "control_rule: off"; \
	  $(if $(EQ_CONSTANTS),echo "constants: $(EQ_CONSTANTS)";) \
	  $(if $(EQ_STAGES),echo "hints: ['in/stages']";) \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET)"; \
	  echo "report_json: eqcheck.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	folder="$$(realpath $(EQ_DIR))"; status=5; start=$$(date +%s); \
	cd "$$folder" && { eqcheck --config job.yaml > run.log 2>&1; status=$$?; }; \
	seconds=$$(( $$(date +%s) - start )); grep 'Verdict' "$$folder/run.log"; echo "eqcheck took $$seconds s, exit $$status"; \
	case $$status in 0) verdict=equivalent;; 1) verdict=not-equivalent;; *) verdict=undecided;; esac; \
	sed -n 's/.*Found difference for PO: \(.*\) (index [0-9]*)$$/\1/p' "$$folder/run.log" > "$$folder/differences.txt"; \
	points=$$(sed -n 's/.*points that differ[^(]*(\([0-9]*\)).*/\1/p' "$$folder/run.log" | head -n 1); \
	echo "$$verdict $$seconds $${points:-$$(wc -l < "$$folder/differences.txt")}" > "$$folder/verdict.txt"; \
	if [ $$status -eq 1 ]; then python3 $(CURDIR)/tools/eq_witness.py "$$folder/eqcheck.json" > "$$folder/witness.txt"; fi; \
	exit $$status

# SIMULATION
# A model of the clock gate cell in the bench's own folder takes the place of the kit's cell models.
# Timing checks are off, since the SRAM models' hold checks fire on every zero-delay RTL edge.
SIM_DIR := $(BUILD)/sim
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/verilog/$(macro).v) \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SIM_FLAGS ?= --seed $(SEED) --threads $(THREADS) --cache $(SIM_DIR)/cache -nospecify

UNIT_BENCHES := $(sort $(wildcard tests/unit/*_tb.sv))
UNIT_MODELS := $(or $(wildcard tests/unit/*.v),$(CELL_MODELS))

.PHONY: sim-unit sim-models
sim-unit: $(patsubst tests/unit/%.sv,$(SIM_DIR)/unit/%.pass,$(UNIT_BENCHES))

$(SIM_DIR)/unit/%.pass: tests/unit/%.sv $(RTL_SOURCES)
	@mkdir -p $(@D)
	poppy sim $(RTL_SOURCES) $(SRAM_MODELS) $(UNIT_MODELS) $< --top $* $(SIM_FLAGS) +seed=$(SEED) \
	    > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@touch $@

# Our SRAM models against the kit's. The kit's models go into a library of their own, since the
# module names are the same, and the bench's configuration takes them for the u_kit_* instances.
# Sign-off compiles models with FUNCTIONAL defined, and so does this rule.
FAULT_PACKAGE := tb/sram_fault_pkg.sv
SRAM_OWN_MODELS := tb/sram_models.sv

sim-models: $(SIM_DIR)/unit/sram_models_tb.pass

$(SIM_DIR)/unit/sram_models_tb.pass: tests/unit/sram_models_tb.sv $(FAULT_PACKAGE) $(SRAM_OWN_MODELS)
	@mkdir -p $(@D)
	poppy sim -DFUNCTIONAL -work kit $(SRAM_MODELS) -work work $(FAULT_PACKAGE) $(SRAM_OWN_MODELS) $< \
	    --top sram_models_cfg $(SIM_FLAGS) +seed=$(SEED) > $(@D)/sram_models_tb.log 2>&1 \
	    || { tail -20 $(@D)/sram_models_tb.log; exit 1; }
	@grep '^CHECK' $(@D)/sram_models_tb.log
	@[ $(call last_line,$(@D)/sram_models_tb.log,SRAM MODELS PASS) ]
	@touch $@

# The runs are those that sign-off makes, one a line of plus arguments, unless BENCH_ARGS names one. As
# in sign-off, a run passes only if it exits cleanly, its last line is BENCH PASS and no line is BENCH FAIL.
BENCH_SOURCES := $(filter-out $(FAULT_PACKAGE) $(SRAM_OWN_MODELS),$(sort $(wildcard tb/*.sv)))
BENCH_MODELS := $(or $(wildcard tb/*.v),$(CELL_MODELS))
BENCH_ARGS ?=
BENCH_PERIOD ?= 7.042

.PHONY: sim-bench
sim-bench: $(RTL_SOURCES) $(BENCH_SOURCES) $(FAULT_PACKAGE) $(SRAM_OWN_MODELS)
	@mkdir -p $(SIM_DIR)/bench
	@{ if [ -n "$(BENCH_ARGS)" ]; then echo "$(BENCH_ARGS)"; \
	   else python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; fi; } | \
	{ failed=0; run=0; while read -r args; do \
	    run=$$((run + 1)); log=$(SIM_DIR)/bench/run$$run.log; \
	    poppy sim $(FAULT_PACKAGE) $(SRAM_OWN_MODELS) $(RTL_SOURCES) $(BENCH_MODELS) $(BENCH_SOURCES) --top $(TOP)_tb \
	        $(SIM_FLAGS) $$args +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ "$$(grep -v '^[[:space:]]*$$' $$log | tail -n 1)" = "BENCH PASS" ] \
	           && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$args ($$log)"; grep -h '^FIGURE' $$log || true; \
	    else echo "FAIL $$args ($$log, exit $$status)"; failed=$$((failed + 1)); fi; \
	  done; echo "$$failed of $$run runs failed"; [ $$failed -eq 0 ]; }

# SECOND TESTBENCH
# Its runs are the plus arguments that the design's sign-off configuration lists for it, each judged as a run of
# the top testbench. Each line of tests/top/planted.txt is a run with a fault planted through plus
# arguments, then the text of the error that it must print; such a run must fail with that error.
MORE_TOP := mauke_dct_more_tb
MORE_BENCH := tests/top/$(MORE_TOP).sv
MORE_PLANTED := tests/top/planted.txt
MORE_SIM = poppy sim $(FAULT_PACKAGE) $(SRAM_OWN_MODELS) $(RTL_SOURCES) $(BENCH_MODELS) $(MORE_BENCH) --top $(MORE_TOP) \
           $(SIM_FLAGS)
MORE_RUNS = python3 -c 'import tomllib; benches = tomllib.load(open("$(SIGNOFF_DESIGN)", "rb"))["extra_bench"]; \
            print("\n".join(next(b for b in benches if b["top"] == "$(MORE_TOP)")["plusargs"]))'

.PHONY: sim-more sim-more-planted
sim-more: $(RTL_SOURCES) $(MORE_BENCH) $(FAULT_PACKAGE) $(SRAM_OWN_MODELS)
	@mkdir -p $(SIM_DIR)/more
	@$(MORE_RUNS) | { failed=0; run=0; while read -r args; do \
	    run=$$((run + 1)); log=$(SIM_DIR)/more/run$$run.log; \
	    $(MORE_SIM) $$args +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -eq 0 ] && [ $(call last_line,$$log,BENCH PASS) ] && ! grep -q 'BENCH FAIL' $$log; then \
	        echo "PASS $$args ($$log)"; \
	    else echo "FAIL $$args ($$log, exit $$status)"; failed=$$((failed + 1)); fi; \
	  done; echo "$$failed of $$run runs failed"; [ $$run -gt 0 ] && [ $$failed -eq 0 ]; }

sim-more-planted: $(RTL_SOURCES) $(MORE_BENCH) $(MORE_PLANTED) $(FAULT_PACKAGE) $(SRAM_OWN_MODELS)
	@mkdir -p $(SIM_DIR)/more
	@{ missed=0; run=0; while read -r line; do \
	    args="$${line%% | *}"; message="$${line#* | }"; \
	    run=$$((run + 1)); log=$(SIM_DIR)/more/planted$$run.log; \
	    $(MORE_SIM) $$args +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; status=$$?; \
	    if [ $$status -ne 0 ] && grep -q 'BENCH FAIL' $$log && grep -qF -- "$$message" $$log; then \
	        echo "CAUGHT $$args ($$log)"; \
	    else echo "MISSED $$args ($$log, exit $$status)"; missed=$$((missed + 1)); fi; \
	  done < $(MORE_PLANTED); echo "$$missed of $$run planted runs missed"; [ $$run -gt 0 ] && [ $$missed -eq 0 ]; }

# TOOLS PRESENT
.PHONY: check-tools
check-tools:
	@for tool in gatesyn poppy eqcheck $(LAYPNR) signoff openroad sta verilator yosys klayout; do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present"

# PLACED NETLIST
PLACED_NETLIST = $(abspath $(BUILD)/flow/mauke_dct.placed.v)

.PHONY: placed-netlist
placed-netlist: placed-def
	echo "read_db $(FLOW_RESULTS)/3_place.odb; write_verilog $(PLACED_NETLIST)" > $(FLOW_DIR)/write_netlist.tcl
	$(LAYPNR) -exit -no_init -threads 4 $(FLOW_DIR)/write_netlist.tcl

# NETLIST CHECKS
# The routed netlist runs from X with the kit's cell and SRAM models and no timing. The scan run
# takes its chain lengths from a trace of the same netlist, or from SCAN_CHAINS, a file that an
# earlier trace wrote.
CHECK_DIR := $(BUILD)/checks
FINAL_NETLIST ?= $(FLOW_RESULTS)/6_final.v
SCAN_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS ?=
RESET_NETLIST ?= $(FINAL_NETLIST)
NETLIST_SIM = poppy sim $(CELL_MODELS) $(SRAM_MODELS) -DFUNCTIONAL -nospecify --timescale 1ns/1ps \
              --seed $(SEED) --threads $(THREADS)
last_line = "$$(grep -v '^[[:space:]]*$$' $(1) | tail -n 1)" = "$(2)"

.PHONY: scan-shift reset-x
scan-shift:
	@mkdir -p $(CHECK_DIR)/scan
ifeq ($(SCAN_CHAINS),)
	python3 signoff/scan_shift.py $(SCAN_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) \
	    --plusargs $(CHECK_DIR)/scan/chains.f
endif
	$(NETLIST_SIM) $(SCAN_NETLIST) signoff/scan_shift_tb.sv --top scan_shift_tb \
	    -f $(or $(SCAN_CHAINS),$(CHECK_DIR)/scan/chains.f) > $(CHECK_DIR)/scan/sim.log 2>&1; status=$$?; \
	grep -iE '^(chain|scan shift)|error' $(CHECK_DIR)/scan/sim.log; \
	[ $$status -eq 0 ] && [ $(call last_line,$(CHECK_DIR)/scan/sim.log,SCAN SHIFT PASS) ]

reset-x:
	@mkdir -p $(CHECK_DIR)/reset
	$(NETLIST_SIM) $(RESET_NETLIST) signoff/reset_x_tb.sv --top reset_x_tb \
	    > $(CHECK_DIR)/reset/sim.log 2>&1; status=$$?; \
	grep -iE '(control|data)\)|reset x|error' $(CHECK_DIR)/reset/sim.log; \
	[ $$status -eq 0 ] && [ $(call last_line,$(CHECK_DIR)/reset/sim.log,RESET X PASS) ]

# CAPTURE TEST
# Each clock gate's GATE pin stuck at 0 and at 1, in a scan load, a launch and capture pulse of clk and an
# unload, against the fault-free netlist. The runs go side by side on one thread each. Poppy's build is held
# to one core too (--build-threads 1 -j 1), because by default each run's build took three to four cores.
# CAPTURE_SHORT=1 takes four gates and 24 patterns, for CI's placed netlist.
CAPTURE_NETLIST ?= $(FINAL_NETLIST)
CAPTURE_DIR ?= $(CHECK_DIR)/capture
CAPTURE_SHORT ?= 0
CAPTURE_PATTERNS ?= $(if $(filter 1,$(CAPTURE_SHORT)),24,192)
CAPTURE_SELECT ?= $(if $(filter 1,$(CAPTURE_SHORT)),^u_(frame|field)\.u_cg\.|^u_readout\.u_cg\.|^u_frame\.u_col\.u_cg_sum\.)
CAPTURE_SEED ?= 1
CAPTURE_JOBS ?= $(THREADS)
CAPTURE_SIM = poppy sim $(CELL_MODELS) $(SRAM_MODELS) -DFUNCTIONAL -nospecify --timescale 1ns/1ps --seed $(SEED) --threads 1 \
              --build-threads 1 -j 1
CAPTURE_RUN = python3 signoff/capture_test.py $(CAPTURE_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) \
              --simulate "$(CAPTURE_SIM)" --seed $(CAPTURE_SEED)

.PHONY: capture-test capture-window-check
capture-test:
	@rm -rf $(CAPTURE_DIR) && mkdir -p $(CAPTURE_DIR)
	@$(CAPTURE_RUN) --out $(CAPTURE_DIR) --patterns $(CAPTURE_PATTERNS) --jobs $(CAPTURE_JOBS) \
	    $(if $(CAPTURE_SELECT),--select '$(CAPTURE_SELECT)') --waivers signoff/capture_waivers.txt > $(CAPTURE_DIR).log 2>&1; status=$$?; \
	grep -E '^(capture|run time|[0-9]+ of|error|not detected|waiver)' $(CAPTURE_DIR).log; \
	tail -n 1 $(CAPTURE_DIR).log; echo "table: $(CAPTURE_DIR)/capture_table.txt"; \
	[ $$status -eq 0 ] && [ $(call last_line,$(CAPTURE_DIR).log,CAPTURE TEST PASS) ]

# The bench's capture window check, seen to fail with an input change between the launch and capture
# pulses, with scan_out read too soon after the capture pulse and with a ring_clk pulse at launch.
capture-window-check:
	@for fault in late_input early_compare ring_pulse; do \
	    $(CAPTURE_RUN) --out $(CAPTURE_DIR)-window --planted $$fault || exit 1; done

# RING CAPTURE TEST
# Chain 7 in its own capture on the final netlist, against the fault-free run: a load of chain 7 on ring_clk
# with clk stopped, one ring_clk capture pulse with scan_en low, an unload, and the core chains loaded on
# clk before every fourth pattern. The faults are stuck-at 0 and 1 on chain 7's D pins and on the outputs
# of the cells in their cone, drawn with the seed, each a run of its own on one thread. The full form draws
# 400 faults. RING_CAPTURE_SHORT=1 draws 32 among the D pins, whose names survive placement, for CI's placed
# netlist. RING_CAPTURE_PLANT=N expects drawn fault N undetected, so that the test fails once it is detected.
RING_CAPTURE_NETLIST ?= $(CAPTURE_NETLIST)
RING_CAPTURE_DIR ?= $(CHECK_DIR)/ring-capture
RING_CAPTURE_SHORT ?= 0
RING_CAPTURE_PATTERNS ?= 64
RING_CAPTURE_FAULTS ?= $(if $(filter 1,$(RING_CAPTURE_SHORT)),32,400)
RING_CAPTURE_KINDS ?= $(if $(filter 1,$(RING_CAPTURE_SHORT)),D,all)
RING_CAPTURE_SEED ?= 1
RING_CAPTURE_PLANT ?= 0
RING_CAPTURE_RUN = python3 signoff/ring_capture_test.py $(RING_CAPTURE_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) \
                   --simulate "$(CAPTURE_SIM)" --seed $(RING_CAPTURE_SEED)

.PHONY: ring-capture-test ring-procedure-check
ring-capture-test:
	@rm -rf $(RING_CAPTURE_DIR) && mkdir -p $(RING_CAPTURE_DIR)
	@$(RING_CAPTURE_RUN) --out $(RING_CAPTURE_DIR) --patterns $(RING_CAPTURE_PATTERNS) --faults $(RING_CAPTURE_FAULTS) \
	    --kinds $(RING_CAPTURE_KINDS) --jobs $(CAPTURE_JOBS) --plant $(RING_CAPTURE_PLANT) \
	    > $(RING_CAPTURE_DIR).log 2>&1; status=$$?; \
	grep -E '^(ring capture|planted|run time|[0-9]+ of|error|not detected|expected)' $(RING_CAPTURE_DIR).log; \
	tail -n 1 $(RING_CAPTURE_DIR).log; echo "table: $(RING_CAPTURE_DIR)/ring_capture_table.txt"; \
	[ $$status -eq 0 ] && [ $(call last_line,$(RING_CAPTURE_DIR).log,RING CAPTURE TEST PASS) ]

# The bench's ring procedure checks, each seen to fail: a clk pulse with the capture pulse, scan_en left
# high, ring_rst_n low before the capture pulse, and ring_in_data[0] changed 25 ns after the last shift edge.
ring-procedure-check:
	@for fault in clk_pulse scan_en_high reset_pulse late_input; do \
	    $(RING_CAPTURE_RUN) --out $(RING_CAPTURE_DIR)-procedure --planted $$fault || exit 1; done
