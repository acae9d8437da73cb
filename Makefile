BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mauke_dct.toml
JOBS ?= 8

.PHONY: all ci release cases check-cases test-model bench mutants early check-floorplan placed-checks \
        equiv-placed signoff clean readme-image

all: synth place

# RELEASE 1.2 LAYOUT
# Release 1.2 is release 1.1's routed layout with the TOTALS_STABLE patch made in metal on its spare
# cells, so the signed-off layout, its netlist and its GDS are the metal-only ECO's results. Release
# 1.1's own ECO (from release 1.0) is still described below; make release-1.1 runs it from its commit.
ECO_BASE = $(START_RESULTS)
ECO_PATCH = $(ECO_PATCH_DIR)/patch.tcl
FINAL_RESULTS = $(METAL_ECO_RESULTS)
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FINAL_SPEF = $(FINAL_RESULTS)/after/timing/nominal.spef

# TOOL RULES
include tools/tools.mk
include tools/pnr.mk
include tools/eco.mk
include tools/metal_eco.mk
include tools/views.mk
include tools/stage_timing.mk
include tools/guard.mk

LAYOUT_LEFS = $(FLOORPLAN_LEFS)

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_vlc.py
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

test-model:
	$(PYTHON) model/test_model.py

# RELEASE 1.0 LAYOUT
# The ECO of release 1.1 starts from release 1.0's routed layout. That layout is rebuilt from release
# 1.0's own commit, taken from the repository's history, by that commit's own Makefile, so that no
# later change to the flow can alter it. The rebuilt DEF must equal run R08's byte for byte.
RELEASE_1_0 = aa49833
RELEASE_1_0_DEF_SHA256 = 6b22a159be5458e7b7abde5f829e937b5497fa4d6c8f2042c3519e8530eccb87
START_DIR = $(abspath $(BUILD))/release-1.0
START_RESULTS = $(START_DIR)/build/flow/results/ihp-sg13g2/mauke_dct/base

.PHONY: release-1.0
release-1.0:
	@git cat-file -e $(RELEASE_1_0)^{commit} 2> /dev/null || { echo "release-1.0: commit $(RELEASE_1_0) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(START_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_1_0))" ]; then \
	    rm -rf $(START_DIR)/src && mkdir -p $(START_DIR)/src && \
	    git archive $(RELEASE_1_0) | tar -x -C $(START_DIR)/src && git rev-parse $(RELEASE_1_0) > $(START_DIR)/src/.commit; \
	fi
	$(MAKE) -C $(START_DIR)/src BUILD=$(START_DIR)/build finish
	echo "$(RELEASE_1_0_DEF_SHA256)  $(START_RESULTS)/6_final.def" | sha256sum --check

# RELEASE 1.1 LAYOUT, REBUILT
# Release 1.2 is a metal-only change on release 1.1's routed layout. That layout is rebuilt from release
# 1.1's own commit by that commit's own Makefile (which rebuilds release 1.0 from its commit in turn,
# from this clone's history), and its DEF must equal run R11's byte for byte.
RELEASE_1_1 = 1071d6a
RELEASE_1_1_DEF_SHA256 = 6bc1b05c809191cadd795e07ad14737a81a0c44667c8921cb50209c7b37f9cab
R11_DIR = $(abspath $(BUILD))/release-1.1
R11_RESULTS = $(R11_DIR)/build/eco/flow/results/ihp-sg13g2/mauke_dct/eco

.PHONY: release-1.1
release-1.1:
	@git cat-file -e $(RELEASE_1_1)^{commit} 2> /dev/null || { echo "release-1.1: commit $(RELEASE_1_1) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R11_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_1_1))" ]; then \
	    rm -rf $(R11_DIR)/src && mkdir -p $(R11_DIR)/src && \
	    git archive $(RELEASE_1_1) | tar -x -C $(R11_DIR)/src && git rev-parse $(RELEASE_1_1) > $(R11_DIR)/src/.commit; \
	fi
	@if echo "$(RELEASE_1_1_DEF_SHA256)  $(R11_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R11_RESULTS)/6_final.gds ]; then echo "release-1.1: layout of $(RELEASE_1_1) already built"; else \
	    GIT_DIR=$(abspath $(shell git rev-parse --git-common-dir)) $(MAKE) -C $(R11_DIR)/src BUILD=$(R11_DIR)/build layout; fi
	echo "$(RELEASE_1_1_DEF_SHA256)  $(R11_RESULTS)/6_final.def" | sha256sum --check

# RELEASE 1.2 METAL ECO
# Release 1.2 is a metal-only change on release 1.1's rebuilt layout, made with its spare cells. The
# comparison with the start DEF fails on any cell, filler, port or supply shape that changed, and lists
# the nets whose wiring changed and the cells whose connections changed, for the frozen check.
METAL_ECO_BASE = $(R11_RESULTS)

.PHONY: metal-eco metal-eco-compare metal-eco-scan-shift
.NOTPARALLEL: metal-eco
metal-eco: metal-eco-stage metal-eco-gds metal-eco-compare

metal-eco-compare:
	$(PYTHON) flow/eco/compare_def.py $(METAL_ECO_BASE)/6_final.def $(METAL_ECO_RESULTS)/6_final.def --metal-only \
	    --summary $(METAL_ECO_RESULTS)/metal_eco_summary.txt --except-out $(METAL_ECO_RESULTS)/frozen_except.toml \
	    > $(METAL_ECO_RESULTS)/metal_eco_report.txt; status=$$?; cat $(METAL_ECO_RESULTS)/metal_eco_report.txt; exit $$status

metal-eco-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_ECO_RESULTS)/6_final.v CHECK_DIR=$(BUILD)/eco12/checks

# RELEASE 1.2 LOGIC PATCH
# The new synthesis is cut at nets of release 1.1's routed netlist that compute the same function, found
# by simulation, and the logic between those nets and the changed register inputs is mapped onto the
# spare cell types. Release 1.1 is timed first, as sign-off times it, for the arrival times at the cut
# nets and the required times at the changed pins, which weigh the choice of spares.
ECO12_PATCH_DIR = $(BUILD)/eco12/patch
ECO12_START_TIMING = $(abspath $(BUILD)/eco12/start-timing)
ECO12_SPARE_PATCH = $(PYTHON) flow/eco/spare_patch.py $(SYNTH_DIR)/$(TOP).v $(R11_RESULTS)/6_final.v \
    --def $(R11_RESULTS)/6_final.def --out $(ECO12_PATCH_DIR)

.PHONY: eco12-patch
eco12-patch: synth release-1.1
	$(ECO12_SPARE_PATCH) --cut-only
	STAGE_TIMING_POINTS=$(abspath $(ECO12_PATCH_DIR)/cut_nets.txt) $(MAKE) stage-timing \
	    STAGE_TIMING_START=$(R11_RESULTS)/6_final.odb STAGE_TIMING_OUT=$(ECO12_START_TIMING)
	$(ECO12_SPARE_PATCH) --plan $(ECO12_PATCH_DIR)/plan.json \
	    --slack $(ECO12_START_TIMING)/timing/func/slow_1p08V_125C/points.csv

# RELEASE 1.1 LOGIC PATCH
# The fan-in cones of the registers that the frame_pred_frame_dct change touches are copied from the
# new synthesis into release 1.0's netlist. A synthesis of the new RTL restructures far more than the
# change, so the patch is limited to these registers; the equivalence check proves the rest unchanged.
# --reuse stops a cone at any gate of the routed database that already computes the same function.
ECO_REGISTERS = u_ctrl.next_settings[5] u_ctrl.bank0[5] u_ctrl.bank1[5] u_ctrl.hs_rdata[5] u_decision.dec_field \
                u_decision.lower_zigzag[*] u_decision.lower_alternate[*] u_decision.predictor[*]
ECO_PATCH_DIR = $(BUILD)/eco/patch
space := $(subst ,, )
comma := ,
ECO_PATCH = $(ECO_PATCH_DIR)/patch.tcl

.PHONY: eco-patch equiv-patch
eco-patch: synth release-1.0
	$(PYTHON) flow/eco/cone_patch.py $(START_DIR)/build/synth/$(TOP).v $(SYNTH_DIR)/$(TOP).v \
	    --database-netlist $(START_RESULTS)/6_final.v --registers '$(subst $(space),$(comma),$(strip $(ECO_REGISTERS)))' --reuse \
	    --out $(ECO_PATCH_DIR) --patched-netlist $(ECO_PATCH_DIR)/patched.v

# The spare patch applied to release 1.1's routed netlist, against the new RTL.
equiv-patch: eco12-patch
	$(MAKE) equiv EQ_NETLIST=$(ECO12_PATCH_DIR)/patched.v EQ_SCAN=1

# The metal-only ECO on the rebuilt release 1.1 layout, then the routed netlist against the new RTL.
.PHONY: layout equiv-final
layout: eco12-patch
	$(MAKE) metal-eco

equiv-final:
	$(MAKE) equiv EQ_NETLIST=$(FINAL_NETLIST) EQ_SCAN=1

# SIGN-OFF CHECKS
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage --out $(BUILD)/signoff-bench -j $(JOBS)

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff-mutants -j $(JOBS)

early: placed-def
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early -j $(JOBS)

placed-checks: placed-def
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid -D layout=$(PLACED_DEF) \
	    --out $(BUILD)/signoff-placed -j $(JOBS)

check-floorplan: placed-def
	$(PYTHON) signoff/check_floorplan.py --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	    --config flow/config.mk --lef $(LAYOUT_LEFS)

equiv-placed: placed-netlist
	$(MAKE) equiv EQ_NETLIST=$(PLACED_NETLIST) EQ_SCAN=1

# FORMAL CHECKS
# The reciprocal memory wrapper with a_ren stuck at 1 in its capture enable, against the wrapper as written.
# The same proof must fail on a copy that drops every functional capture.
FORMAL_RC = $(BUILD)/formal/rc_capture
RC_READ_LINE = (a_men & a_ren);

.PHONY: formal
formal:
	rm -rf $(FORMAL_RC)
	mkdir -p $(FORMAL_RC)
	cp tests/formal/rc_capture.sby tests/formal/rc_capture_miter.sv $(FORMAL_RC)/
	cp $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(FORMAL_RC)/
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_golden --out $(FORMAL_RC)/sram_golden.sv
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_changed --find "$(RC_READ_LINE)" \
	    --replace "(a_men & 1'b1);" --out $(FORMAL_RC)/sram_mutant.sv
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_changed --find "$(RC_READ_LINE)" \
	    --replace "(a_men & 1'b0);" --out $(FORMAL_RC)/sram_lost_read.sv
	cd $(FORMAL_RC) && sby -f rc_capture.sby mutant
	cd $(FORMAL_RC) && { sby -f rc_capture.sby lost_read || true; }
	test "$$(cut -d' ' -f1 $(FORMAL_RC)/rc_capture_lost_read/status)" = FAIL

# ELECTROMIGRATION
# Each grid segment and via may carry 56% of its DC limit at the workload's power, which is 70% at 1.25
# times that power. The currents come from the sign-off run's IR check on the same DEF. They are kept
# in the checks folder, since the planted grid fault of the release run reads them from there.
SIGNOFF_OUT ?= $(BUILD)/signoff/mauke_dct
EM_IR_DIR ?= $(SIGNOFF_OUT)/ir
EM_DIR = $(BUILD)/checks/em
EM_DEF ?= $(FINAL_RESULTS)/6_final.def

.PHONY: check-em
check-em:
	@mkdir -p $(EM_DIR)
	[ "$(EM_IR_DIR)" = "$(EM_DIR)" ] || cp $(EM_IR_DIR)/VDD.current.csv $(EM_IR_DIR)/VSS.current.csv $(EM_DIR)/
	$(PYTHON) signoff/check_em.py $(EM_DIR)/VDD.current.csv $(EM_DIR)/VSS.current.csv --def $(EM_DEF) \
	    --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) \
	    --fraction 0.56

# FULL SIGN-OFF
# The layout is rebuilt from the committed sources first; the project's own netlist, equivalence and
# grid checks follow the command. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) scan-shift reset-x check-em equiv-final mask-xor mask-xor-planted guard-test metal-eco-timing-compare

# KIT'S EXTRA DRC RULES
# The extra rules run on one core and did not finish on the whole die in two hours, so they run on
# twenty overlapping tiles of the final GDS. Markers next to a cut come from the cut and are left out.
EXTRA_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

.PHONY: extra-drc
extra-drc:
	$(PYTHON) signoff/extra_drc_tiles.py $(FINAL_RESULTS)/6_final.gds --deck $(EXTRA_DRC_DECK) \
	    --tiles 5x4 --overlap 10 --jobs 7 --threads 2 --out $(BUILD)/checks/extra_drc

# MASK COMPARISON
# Release 1.2 may change metal and vias only. Every layer of the final GDS is compared with release 1.1's
# by XOR, and any difference on a front-end layer or the contacts fails. The planted run compares the
# final GDS with a copy that has one Activ square more, and passes only if that fails.
MASK_BEFORE ?= $(R11_RESULTS)/6_final.gds
MASK_AFTER ?= $(FINAL_RESULTS)/6_final.gds
MASK_DIR = $(BUILD)/checks/masks

.PHONY: mask-xor mask-xor-planted
mask-xor:
	$(PYTHON) flow/eco/mask_xor.py $(MASK_BEFORE) $(MASK_AFTER) --jobs 4 --out $(MASK_DIR)/mask_xor.txt

mask-xor-planted:
	$(PYTHON) flow/eco/mask_xor.py $(MASK_AFTER) $(MASK_AFTER) --jobs 4 --planted-base $(MASK_DIR)/planted.gds \
	    --out $(MASK_DIR)/planted.txt; [ $$? -eq 1 ]
	grep -E '^1/0 +Activ.drawing +base +1 .* differs$$' $(MASK_DIR)/planted.txt
	grep -c ' differs$$' $(MASK_DIR)/planted.txt | grep -qx 1

# RELEASE
# The release bars, on the layout and the currents of the last make signoff.
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(JOBS) --out $(BUILD)/signoff/release

# TIMING RECORD
# Worst paths of each mode and corner, and the clock arrival at every sink, on the signed-off layout
# with sign-off's own extraction. Each corner and mode gets a session of its own. The clock tree is
# measured in func.
TIMING_RECORD ?= $(BUILD)/timing-record
TIMING_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
TIMING_MODES = func bist shift
TIMING_THREADS = 4
TIMING_SESSION = openroad -no_splash -no_init -threads $(TIMING_THREADS) -exit
timing_inputs = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=constraints/$(1).sdc TIMING_LEFS="$(FLOORPLAN_LEFS)" \
                TIMING_LIBS="$(call corner_libs,$(2))" TIMING_NETLIST=$(TIMING_NETLIST) \
                TIMING_SPEF=$(SIGNOFF_OUT)/parasitics/$(2).spef SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

define paths_run
	@echo "paths: $(1) at $(2)"
	@$(call timing_inputs,$(1),$(2)) TIMING_OUT=$(TIMING_RECORD)/paths/$(1)_$(2) $(TIMING_SESSION) flow/report_paths.tcl \
	    > $(TIMING_RECORD)/paths/$(1)_$(2).log 2>&1 || { tail -20 $(TIMING_RECORD)/paths/$(1)_$(2).log; exit 1; }
	@grep '^worst' $(TIMING_RECORD)/paths/$(1)_$(2).log >> $(TIMING_RECORD)/slacks.txt

endef

define clock_tree_run
	@echo "clock tree: $(1)"
	@$(call timing_inputs,func,$(1)) CLOCK_TREE_CSV=$(TIMING_RECORD)/clock/$(1).csv $(TIMING_SESSION) \
	    flow/report_clock_tree.tcl \
	    > $(TIMING_RECORD)/clock/$(1).log 2>&1 || { tail -20 $(TIMING_RECORD)/clock/$(1).log; exit 1; }
	@sed -n '/^\(clk\|ring_clk\) /,$$p' $(TIMING_RECORD)/clock/$(1).log >> $(TIMING_RECORD)/clock_tree.txt

endef

.PHONY: timing-record timing-paths clock-tree
timing-record: timing-paths clock-tree

timing-paths:
	rm -rf $(TIMING_RECORD)/paths $(TIMING_RECORD)/slacks.txt
	mkdir -p $(TIMING_RECORD)/paths
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(TIMING_MODES),$(call paths_run,$(mode),$(corner))))
	cat $(TIMING_RECORD)/slacks.txt

clock-tree:
	rm -rf $(TIMING_RECORD)/clock $(TIMING_RECORD)/clock_tree.txt
	mkdir -p $(TIMING_RECORD)/clock
	$(foreach corner,$(VIEW_CORNERS),$(call clock_tree_run,$(corner)))
	cat $(TIMING_RECORD)/clock_tree.txt

# STAGE TIMING AGAINST SIGN-OFF
# The worst setup and hold path of each mode and corner as an ECO stage's procs time them, beside
# sign-off's reports of the same layout.
STAGE_TIMING_BOUND_PS ?= 20

# The metal-only stage's own timing of its result, beside sign-off's.
.PHONY: metal-eco-timing-compare
metal-eco-timing-compare:
	$(PYTHON) flow/eco/timing_side_by_side.py $(METAL_ECO_RESULTS)/after/timing $(SIGNOFF_OUT) \
	    --bound-ps $(STAGE_TIMING_BOUND_PS) > $(METAL_ECO_RESULTS)/timing_side_by_side.txt; status=$$?; \
	    cat $(METAL_ECO_RESULTS)/timing_side_by_side.txt; exit $$status

.PHONY: stage-timing-compare
stage-timing-compare:
	$(PYTHON) flow/eco/timing_side_by_side.py $(STAGE_TIMING_OUT)/timing $(SIGNOFF_OUT) --bound-ps $(STAGE_TIMING_BOUND_PS)

# CONTINUOUS INTEGRATION
CI_STEPS = check-cases test-model sim-unit bench mutants formal synth equiv-patch check-floorplan placed-checks equiv-placed early

ci:
	@done=""; for step in $(CI_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed, after:$${done:- nothing}"; exit 1; }; \
	    done="$$done $$step"; \
	done; echo "ci: passed$$done"

clean:
	rm -rf $(BUILD)/*

# README PICTURE
# The metal-only ECO's layout with every spare in yellow, the used spares in red and the patch's nets in
# cyan; a small copy is committed with the README.
.PHONY: metal-eco-image
metal-eco-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(FLOORPLAN_LEFS)" LAYOUT_DEF=$(METAL_ECO_RESULTS)/6_final.def \
	LAYOUT_USED="$$(awk '/^  spare_/ {print $$1}' $(METAL_ECO_RESULTS)/metal_eco_summary.txt)" \
	LAYOUT_NETS="$$(sed -n 's/^changed nets [0-9]*: //p' $(METAL_ECO_RESULTS)/metal_eco_summary.txt)" \
	LAYOUT_TARGETS="$$(sed -n 's|^  \(.*\)/[A-Z0-9]* -> .* (rewired)$$|\1|p' $(ECO12_PATCH_DIR)/patch.txt)" \
	LAYOUT_IMAGE=$(METAL_ECO_WORK)/mauke_dct.eco12.png LAYOUT_ZOOM=$(METAL_ECO_WORK)/mauke_dct.eco12_patch.png openroad -gui -no_init -no_splash flow/eco/metal_eco_image.tcl

readme-image: metal-eco-image
	convert $(METAL_ECO_WORK)/mauke_dct.eco12.png -resize 480x -colors 64 PNG8:doc/images/mauke_dct_routed.png
