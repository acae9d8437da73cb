BUILD ?= build
PYTHON ?= python3
SIGNOFF_CONFIG := signoff/mauke_dct.toml
SIGNOFF_DESIGN := signoff/mauke_dct.design.toml
JOBS ?= 8

.PHONY: all ci release cases check-cases test-model bench mutants early check-floorplan placed-checks \
        equiv-placed capture-placed ring-capture-placed signoff clean readme-image region-density

all: synth place

# LAYOUT
# Release 3.5 is a new layout from the RTL in the outline frozen at RTL freeze, by this checkout's flow:
# the flow's routed database takes the rows' decaps and fillers (make rows), and the fill follows.
# Releases 1.0 to 3.2 are rebuilt from their commits below. The metal ECO of releases 3.3 and 3.4 (make
# test-enable, in tools/eco.mk) and its checks against release 3.2 (equiv-release-3.2, mask-xor,
# test-enable-record) start from release 3.2's routed database and no longer take part in the build.
FINAL_RESULTS = $(ROWS_RESULTS)
R32_DIR = $(abspath $(BUILD))/release-3.2
R32_BASE = $(R32_DIR)/build/flow/results/ihp-sg13g2/mauke_dct/base
R32_RESULTS = $(R32_DIR)/build/rows/flow/results/ihp-sg13g2/mauke_dct/rows
EM_MODEL_START = $(ROWS_RESULTS)/6_final.odb
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
FILL_DIR = $(abspath $(BUILD))/fill
FILLED_GDS = $(FILL_DIR)/mauke_dct.gds

# COMPACT DERIVATIVE
# The derivative lays the same synthesized netlist out in an outline 15% smaller, with the same flow,
# under build/compact. Every target below serves it as compact-TARGET, which runs make again with
# OUTLINE=compact, and sign-off reads signoff/mauke_dct_compact.toml.
OUTLINE ?= frozen
COMPACT_ARRANGEMENT = --arrangement stack --reciprocal east
# HOLD_LINKS may name a list of shift links that sign-off found short of hold, to which make compact-rows
# adds delays on the routed database (make compact-hold-links HOLD_LINKS= writes the list). Release 4.2
# needed it (flow/compact_hold_links.txt, applied at commit 015851f); the derivative's present layout has
# no shift link under +0.09 ns, so the ECO is not run.
HOLD_LINKS =
ifeq ($(OUTLINE),compact)
SIGNOFF_CONFIG := signoff/mauke_dct_compact.toml
SIGNOFF_OUT = $(BUILD)/signoff/mauke_dct_compact
FLOORPLAN_ARGS = --outline compact $(COMPACT_ARRANGEMENT)
endif

# TOOL RULES
include tools/tools.mk
include tools/pnr.mk
include tools/eco.mk
include tools/rows.mk
include tools/views.mk

LAYOUT_LEFS = $(FLOORPLAN_LEFS)

# MODEL AND CASES
cases:
	$(PYTHON) model/gen_vlc.py
	$(PYTHON) model/gen_cases.py

check-cases:
	$(PYTHON) model/gen_cases.py --check

test-model:
	$(PYTHON) model/test_model.py

# EARLIER RELEASES
# Each earlier release's layout is rebuilt from its own commit, taken from the repository's history, by
# that commit's own Makefile, so that no later change to the flow can alter it. Its DEF must equal that
# of the run that signed it off, byte for byte. Release 1.1's Makefile rebuilds release 1.0 inside its
# own build folder, release 1.2's rebuilds release 1.1 and release 2.1's rebuilds release 2.0 in the
# same way.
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

RELEASE_1_2 = 60e1366
RELEASE_1_2_DEF_SHA256 = 66d476c0f0b1ee5bf1639cc4c6f0789d3f87477aeb7dc6b073f2fd5b383cef11
R16_DIR = $(abspath $(BUILD))/release-1.2
R16_RESULTS = $(R16_DIR)/build/eco12/flow/results/ihp-sg13g2/mauke_dct/eco12

.PHONY: release-1.2
release-1.2:
	@git cat-file -e $(RELEASE_1_2)^{commit} 2> /dev/null || { echo "release-1.2: commit $(RELEASE_1_2) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R16_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_1_2))" ]; then \
	    rm -rf $(R16_DIR)/src && mkdir -p $(R16_DIR)/src && \
	    git archive $(RELEASE_1_2) | tar -x -C $(R16_DIR)/src && git rev-parse $(RELEASE_1_2) > $(R16_DIR)/src/.commit; \
	fi
	@if echo "$(RELEASE_1_2_DEF_SHA256)  $(R16_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R16_RESULTS)/6_final.gds ]; then echo "release-1.2: layout of $(RELEASE_1_2) already built"; else \
	    GIT_DIR=$(abspath $(shell git rev-parse --git-common-dir)) $(MAKE) -C $(R16_DIR)/src BUILD=$(R16_DIR)/build layout; fi
	echo "$(RELEASE_1_2_DEF_SHA256)  $(R16_RESULTS)/6_final.def" | sha256sum --check

RELEASE_2_0 = 8351e64
RELEASE_2_0_DEF_SHA256 = f1a6f990d656b16d3b58e7b7de5b943f52269e17d9207f6e3b066f4facad4c2a
R20_DIR = $(abspath $(BUILD))/release-2.0
R20_RESULTS = $(R20_DIR)/build/flow/results/ihp-sg13g2/mauke_dct/base

.PHONY: release-2.0
release-2.0:
	@git cat-file -e $(RELEASE_2_0)^{commit} 2> /dev/null || { echo "release-2.0: commit $(RELEASE_2_0) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R20_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_2_0))" ]; then \
	    rm -rf $(R20_DIR)/src && mkdir -p $(R20_DIR)/src && \
	    git archive $(RELEASE_2_0) | tar -x -C $(R20_DIR)/src && git rev-parse $(RELEASE_2_0) > $(R20_DIR)/src/.commit; \
	fi
	@if echo "$(RELEASE_2_0_DEF_SHA256)  $(R20_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R20_RESULTS)/6_final.gds ]; then echo "release-2.0: layout of $(RELEASE_2_0) already built"; else \
	    $(MAKE) -C $(R20_DIR)/src BUILD=$(R20_DIR)/build layout; fi
	echo "$(RELEASE_2_0_DEF_SHA256)  $(R20_RESULTS)/6_final.def" | sha256sum --check

RELEASE_2_1 = 2a7c78d
RELEASE_2_1_DEF_SHA256 = 4be1c22869cc606a6a9c4812d628255f83bf7a376909c488f17c7aaddf003f36
R21_DIR = $(abspath $(BUILD))/release-2.1
R21_RESULTS = $(R21_DIR)/build/eco21/flow/results/ihp-sg13g2/mauke_dct/eco21

.PHONY: release-2.1
release-2.1:
	@git cat-file -e $(RELEASE_2_1)^{commit} 2> /dev/null || { echo "release-2.1: commit $(RELEASE_2_1) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R21_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_2_1))" ]; then \
	    rm -rf $(R21_DIR)/src && mkdir -p $(R21_DIR)/src && \
	    git archive $(RELEASE_2_1) | tar -x -C $(R21_DIR)/src && git rev-parse $(RELEASE_2_1) > $(R21_DIR)/src/.commit; \
	fi
	@if echo "$(RELEASE_2_1_DEF_SHA256)  $(R21_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R21_RESULTS)/6_final.gds ]; then echo "release-2.1: layout of $(RELEASE_2_1) already built"; else \
	    GIT_DIR=$(abspath $(shell git rev-parse --git-common-dir)) $(MAKE) -C $(R21_DIR)/src BUILD=$(R21_DIR)/build layout; fi
	echo "$(RELEASE_2_1_DEF_SHA256)  $(R21_RESULTS)/6_final.def" | sha256sum --check

# RELEASE 3.0
# Release 3.1 is release 3.0's routed database with fill added to its GDS alone, so the database and its
# DEF must stay byte for byte those of run R33. release-3.0 rebuilds the release from its own commit.
RELEASE_3_0 = 0d618f1
RELEASE_3_0_DEF_SHA256 = e37c495932cb132ff9c75f731cc94a886b31d60522593fd89c9a299b9e0914aa
R30_DIR = $(abspath $(BUILD))/release-3.0
R30_RESULTS = $(R30_DIR)/build/flow/results/ihp-sg13g2/mauke_dct/base

.PHONY: release-3.0
release-3.0:
	@git cat-file -e $(RELEASE_3_0)^{commit} 2> /dev/null || { echo "release-3.0: commit $(RELEASE_3_0) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R30_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_3_0))" ]; then \
	    rm -rf $(R30_DIR)/src && mkdir -p $(R30_DIR)/src && \
	    git archive $(RELEASE_3_0) | tar -x -C $(R30_DIR)/src && git rev-parse $(RELEASE_3_0) > $(R30_DIR)/src/.commit; \
	fi
	@if echo "$(RELEASE_3_0_DEF_SHA256)  $(R30_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R30_RESULTS)/6_final.gds ]; then echo "release-3.0: layout of $(RELEASE_3_0) already built"; else \
	    $(MAKE) -C $(R30_DIR)/src BUILD=$(R30_DIR)/build layout; fi
	echo "$(RELEASE_3_0_DEF_SHA256)  $(R30_RESULTS)/6_final.def" | sha256sum --check

# RELEASE 3.1
# Release 3.1 is release 3.0's layout with fill in its GDS. Its filled GDS carries the time it was
# written, so it is held to run R38's by a SHA-256 taken with those times set to zero.
RELEASE_3_1 = c331f34
RELEASE_3_1_GDS_DIGEST = 0caf705daab603f181f6cb8334625ae948c755983c9006ed7798204b7a4c78ef
R31_DIR = $(abspath $(BUILD))/release-3.1
R31_RESULTS = $(R31_DIR)/build/flow/results/ihp-sg13g2/mauke_dct/base
R31_GDS = $(R31_DIR)/build/fill/mauke_dct.gds

.PHONY: release-3.1
release-3.1:
	@git cat-file -e $(RELEASE_3_1)^{commit} 2> /dev/null || { echo "release-3.1: commit $(RELEASE_3_1) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R31_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_3_1))" ]; then \
	    rm -rf $(R31_DIR)/src && mkdir -p $(R31_DIR)/src && \
	    git archive $(RELEASE_3_1) | tar -x -C $(R31_DIR)/src && git rev-parse $(RELEASE_3_1) > $(R31_DIR)/src/.commit; \
	fi
	@if echo "$(RELEASE_3_0_DEF_SHA256)  $(R31_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R31_GDS) ]; then echo "release-3.1: layout of $(RELEASE_3_1) already built"; else \
	    $(MAKE) -C $(R31_DIR)/src BUILD=$(R31_DIR)/build layout; fi
	echo "$(RELEASE_3_0_DEF_SHA256)  $(R31_RESULTS)/6_final.def" | sha256sum --check
	$(PYTHON) flow/gds_digest.py $(R31_GDS) | tee $(R31_DIR)/gds_digest.txt
	[ "$$(cut -d' ' -f1 $(R31_DIR)/gds_digest.txt)" = "$(RELEASE_3_1_GDS_DIGEST)" ] \
	    || { echo "release-3.1: filled GDS differs from run R38's"; exit 1; }

# RELEASE 3.2
# Release 3.2 is release 3.0's routed database with its rows refilled. Its own Makefile rebuilds release
# 3.0 from the RTL and runs the row filler ECO, and both DEFs are held by their SHA-256. The fill is not
# needed here, since release 3.3 draws its own on the ECO's GDS.
RELEASE_3_2 = d66ad5b
ROWS_DEF_SHA256 = 236913aaf673b1a447b96656ffaa88e7493165cedcf2249e23024589b8499005

.PHONY: release-3.2
release-3.2:
	@git cat-file -e $(RELEASE_3_2)^{commit} 2> /dev/null || { echo "release-3.2: commit $(RELEASE_3_2) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(R32_DIR)/src/.commit 2> /dev/null)" != "$$(git rev-parse $(RELEASE_3_2))" ]; then \
	    rm -rf $(R32_DIR)/src && mkdir -p $(R32_DIR)/src && \
	    git archive $(RELEASE_3_2) | tar -x -C $(R32_DIR)/src && git rev-parse $(RELEASE_3_2) > $(R32_DIR)/src/.commit; \
	fi
	@if echo "$(ROWS_DEF_SHA256)  $(R32_RESULTS)/6_final.def" | sha256sum --check --status 2> /dev/null \
	    && [ -f $(R32_RESULTS)/6_final.odb ]; then echo "release-3.2: layout of $(RELEASE_3_2) already built"; else \
	    $(MAKE) -C $(R32_DIR)/src BUILD=$(R32_DIR)/build finish && \
	    echo "$(RELEASE_3_0_DEF_SHA256)  $(R32_BASE)/6_final.def" | sha256sum --check && \
	    $(MAKE) -C $(R32_DIR)/src BUILD=$(R32_DIR)/build rows; fi
	echo "$(ROWS_DEF_SHA256)  $(R32_RESULTS)/6_final.def" | sha256sum --check

# FILL
# The kit's fill generators run on a scratch copy of the routed GDS that marks where fill may not go,
# one generator per process, each with its own temporary folder because the kit's cell library writes
# fixed file names there on start. The gap pass then fills, in the kit's fill rules, between the wires
# that the generators keep their distance from. Only the fill shapes go into the block's GDS.
FILL_GAP_LAYERS = Metal1 Metal2 Metal3 Metal4 Metal5
FILL_PYTHON ?= $(or $(PYTHON_EXE),python3)
KIT_FILLER = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/filler.py
kit_filler = mkdir -p $(FILL_DIR)/tmp_$(1) && PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
             TMPDIR=$(FILL_DIR)/tmp_$(1) klayout -n sg13g2 -zz -r $(KIT_FILLER) -rd output_file=$(FILL_DIR)/kit_$(1).gds \
             $(2) $(FILL_DIR)/scratch.gds > $(FILL_DIR)/kit_$(1).log 2>&1
FILL_SOURCE_DEF ?= $(FINAL_RESULTS)/6_final.def
FILL_SOURCE_GDS ?= $(FINAL_RESULTS)/6_final.gds
fill_step = $(FILL_PYTHON) flow/fill.py $(1) --gds $(FILL_SOURCE_GDS) --objects $(FILL_DIR)/objects.txt

# The test enable ECO of release 3.4 starts from release 3.2's routed database, held by its DEF's SHA-256,
# and its own DEF is held to the first run's (R46):
#   make release-3.2 synth && make test-enable
TEST_ENABLE_DEF_SHA256 = ec212e452891d762934ec306b70f73bd3412762abe95e8ab56c74f287012c6ce
.PHONY: layout fill equiv-final
layout:
	$(MAKE) finish
	$(MAKE) rows
	$(MAKE) fill

fill: $(FILLED_GDS)

STAMP_INPUTS_fill = $(FILL_SOURCE_DEF) $(FILL_SOURCE_GDS) flow/fill_objects.tcl flow/fill.py
$(call content_stamp,fill): $(FILL_SOURCE_DEF) $(FILL_SOURCE_GDS)

$(FILL_DIR)/objects.txt: $(call content_stamp,fill)
	mkdir -p $(FILL_DIR)
	LAYOUT_LEFS="$(FLOORPLAN_LEFS)" LAYOUT_DEF=$(FILL_SOURCE_DEF) FILL_OBJECTS=$@ openroad -no_splash -no_init -exit flow/fill_objects.tcl \
	    > $(FILL_DIR)/objects.log 2>&1 || { tail -5 $(FILL_DIR)/objects.log; exit 1; }

$(FILLED_GDS): $(FILL_DIR)/objects.txt
	rm -rf $(FILL_DIR)/tmp_* $(FILL_DIR)/kit_* $(FILL_DIR)/gap_* $@
	$(call fill_step,prepare) --out $(FILL_DIR)/scratch.gds
	$(call kit_filler,activ,-rd no_metal -rd no_topmetal) & activ=$$!; \
	$(call kit_filler,metal,-rd no_activ -rd no_topmetal) & metal=$$!; \
	$(call kit_filler,topmetal,-rd no_activ -rd no_metal) & topmetal=$$!; \
	status=0; for pid in $$activ $$metal $$topmetal; do wait $$pid || status=1; done; \
	grep -h -i 'error' $(FILL_DIR)/kit_*.log && status=1; exit $$status
	for layer in $(FILL_GAP_LAYERS); do \
	  $(call fill_step,gap) --layer $$layer --generated $(FILL_DIR)/kit_metal.gds --out $(FILL_DIR)/gap_$$layer.gds \
	      > $(FILL_DIR)/gap_$$layer.log 2>&1 & pids="$$pids $$!"; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; cat $(FILL_DIR)/gap_*.log; exit $$status
	$(call fill_step,merge) --generated $(FILL_DIR)/kit_activ.gds $(FILL_DIR)/kit_metal.gds $(FILL_DIR)/kit_topmetal.gds \
	    $(foreach layer,$(FILL_GAP_LAYERS),$(FILL_DIR)/gap_$(layer).gds) --record $(FILL_DIR)/fill.json --out $(FILL_DIR)/merged.gds
	mv $(FILL_DIR)/merged.gds $@

# ROUTED NETLIST EQUIVALENCE
# The routed netlist against the new RTL in function and in capture (test_mode high, scan_en low). scan_en
# is held low in both, because the RTL has no scan muxes and with scan_en free every register would differ
# by construction. Its reach into the gates is covered by equiv-release-3.2 and by scan-shift.
EQ_FINAL_DIR = $(BUILD)/equiv-final

.PHONY: equiv-final-function equiv-final-capture equiv-release-3.2
equiv-final: equiv-final-function equiv-final-capture

equiv-final-function:
	$(MAKE) equiv EQ_NETLIST=$(FINAL_NETLIST) EQ_SCAN=1 EQ_CONSTANTS='{scan_en: 0, test_mode: 0}' \
	    EQ_DIR=$(EQ_FINAL_DIR)/function

equiv-final-capture:
	$(MAKE) equiv EQ_NETLIST=$(FINAL_NETLIST) EQ_SCAN=1 EQ_CONSTANTS='{scan_en: 0, test_mode: 1}' \
	    EQ_DIR=$(EQ_FINAL_DIR)/capture

# The routed netlist against release 3.2's (make release-3.2 builds it), with the chains, scan_in and
# scan_out compared and scan_en free. test_mode is held low, since with it high release 3.2's clock gates
# stay open whatever scan_en does, and the checker must then report a difference at the gates:
#   make equiv EQ_NETLIST=$(FINAL_NETLIST) EQ_REF=$(R32_NETLIST) EQ_CONSTANTS='{test_mode: 1}'
R32_NETLIST ?= $(R32_RESULTS)/6_final.v

equiv-release-3.2:
	$(MAKE) equiv EQ_NETLIST=$(FINAL_NETLIST) EQ_REF=$(R32_NETLIST) EQ_CONSTANTS='{test_mode: 0}' \
	    EQ_DIR=$(EQ_FINAL_DIR)/release-3.2

# FILLER RECORD
# Activ and GatPoly of the library's fill and decap cells, and what the filled GDS's density would be
# with other cells in the filler sites of a routed DEF. ROW_FILLER_AFTER adds a DEF whose fillers were
# swapped; it must hold the same other components. By default the start is release 3.1 (make
# release-3.1 builds its filled GDS) and the swap is the row filler ECO's.
ROW_FILLER_DEF ?= $(R32_BASE)/6_final.def
ROW_FILLER_GDS ?= $(R31_GDS)
ROW_FILLER_AFTER ?= $(R32_RESULTS)/6_final.def
ROW_FILLER_DIR = $(abspath $(BUILD))/row-filler
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: row-filler-record
row-filler-record:
	mkdir -p $(ROW_FILLER_DIR)
	$(FILL_PYTHON) flow/cell_layers.py --gds $(CELL_GDS) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    --out $(ROW_FILLER_DIR)/cell_layers.tsv
	$(FILL_PYTHON) flow/filler_density.py $(ROW_FILLER_DEF) --cells $(ROW_FILLER_DIR)/cell_layers.tsv \
	    --gds $(ROW_FILLER_GDS) $(if $(ROW_FILLER_AFTER),--after $(ROW_FILLER_AFTER)) --out $(ROW_FILLER_DIR)/report.txt

# SECOND TESTBENCH
# The runs of tests/top/mauke_dct_more_tb.sv in the simulator, then its planted runs, each of which must
# fail with its own error.
.PHONY: bench-more
bench-more: sim-more sim-more-planted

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
	$(PYTHON) signoff/check_floorplan.py --outline $(OUTLINE) --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF) \
	    --config flow/config.mk --lef $(LAYOUT_LEFS)

# Standard-cell density of each floorplan region of the placed layout
region-density: placed-def
	$(PYTHON) flow/region_density.py --def $(PLACED_DEF) --lef $(LAYOUT_LEFS)

equiv-placed: placed-netlist
	$(MAKE) equiv EQ_NETLIST=$(PLACED_NETLIST) EQ_SCAN=1

# The capture test's short form on the placed netlist, whose chains are already stitched
capture-placed: placed-netlist
	$(MAKE) capture-test CAPTURE_SHORT=1 CAPTURE_NETLIST=$(PLACED_NETLIST) CAPTURE_DIR=$(BUILD)/checks/capture-placed

# The ring capture test's short form on the placed netlist
ring-capture-placed: placed-netlist
	$(MAKE) ring-capture-test RING_CAPTURE_SHORT=1 RING_CAPTURE_NETLIST=$(PLACED_NETLIST) \
	    RING_CAPTURE_DIR=$(BUILD)/checks/ring-capture-placed

# CAPTURE WAIVER PROOF
# Each waived fault of the capture test as a copy of the final netlist with that GATE pin tied to its stuck
# value, proved against the netlist as written in capture (scan_en low, test_mode high), register by
# register. Equal next states for every loaded state mean that no pattern can detect the fault. The proof
# must fail on a fault that the capture test detects:
#   make capture-waiver-proof CAPTURE_WAIVERS=signoff/capture_waiver_detected.txt
CAPTURE_WAIVERS ?= signoff/capture_waivers.txt
CAPTURE_PROOF_NETLIST ?= $(FINAL_NETLIST)
CAPTURE_PROOF_DIR ?= $(BUILD)/capture-waiver-proof
CAPTURE_PROOF_JOBS ?= 2
CAPTURE_PROOF_TIMEOUT ?= 1200
CAPTURE_PROOF = $(MAKE) --no-print-directory equiv EQ_PAIRED=1 EQ_BUDGET=900 EQ_CONSTANTS='{scan_en: 0, test_mode: 1}' \
                EQ_REF={golden} EQ_NETLIST={revised} EQ_DIR={folder}

.PHONY: capture-waiver-proof
capture-waiver-proof:
	@rm -rf $(CAPTURE_PROOF_DIR) && mkdir -p $(CAPTURE_PROOF_DIR)
	@$(PYTHON) signoff/capture_waiver_proof.py $(CAPTURE_PROOF_NETLIST) --waivers $(CAPTURE_WAIVERS) \
	    --out $(CAPTURE_PROOF_DIR) --prove "$(CAPTURE_PROOF)" --jobs $(CAPTURE_PROOF_JOBS) \
	    --timeout $(CAPTURE_PROOF_TIMEOUT) > $(CAPTURE_PROOF_DIR).log 2>&1; status=$$?; \
	{ grep -q '^gate ' $(CAPTURE_PROOF_DIR).log && sed -n '/^gate /,$$p' $(CAPTURE_PROOF_DIR).log; } || tail -n 3 $(CAPTURE_PROOF_DIR).log; \
	if [ -f $(CAPTURE_PROOF_DIR)/capture_waiver_proof.txt ]; then echo "table: $(CAPTURE_PROOF_DIR)/capture_waiver_proof.txt"; fi; \
	[ $$status -eq 0 ] && [ $(call last_line,$(CAPTURE_PROOF_DIR).log,CAPTURE WAIVERS PROVED) ]

# CHAIN 7 FAULT PROOF
# Chain 7's flops and every cell in front of them are cut out of the final netlist, with the outputs of
# other flops, macros and clock gates as free inputs, since clk is stopped in chain 7's procedure. Each
# fault is a copy of that design with the fault tied, proved against it register by register with the
# procedure's inputs held. Equivalent means that no load and no input lets the capture pulse see the
# fault; otherwise the report gives the counterexample. Without RING_PROOF_FAULTS the faults are those
# that the ring capture test leaves out at their tie cell's value. The proof must fail on a fault that
# the test detects:
#   make ring-fault-proof RING_PROOF_FAULTS=signoff/ring_fault_detected.txt
RING_PROOF_NETLIST ?= $(RING_CAPTURE_NETLIST)
RING_PROOF_FAULTS ?=
RING_PROOF_DIR ?= $(BUILD)/ring-fault-proof
RING_PROOF_JOBS ?= 2
RING_PROOF_TIMEOUT ?= 1200
RING_PROOF_HELD = {scan_en: 0, test_mode: 1, rst_n: 1, ring_rst_n: 1}
RING_PROOF = $(MAKE) --no-print-directory equiv EQ_PAIRED=1 EQ_BUDGET=900 EQ_STAGES= THREADS=2 \
             EQ_CONSTANTS='$(RING_PROOF_HELD)' EQ_REF={golden} EQ_NETLIST={revised} EQ_DIR={folder}

.PHONY: ring-fault-proof
ring-fault-proof:
	@rm -rf $(RING_PROOF_DIR) && mkdir -p $(RING_PROOF_DIR)
	@$(PYTHON) signoff/ring_fault_proof.py $(RING_PROOF_NETLIST) --models $(CELL_MODELS) $(SRAM_MODELS) \
	    $(if $(RING_PROOF_FAULTS),--faults $(RING_PROOF_FAULTS)) --out $(RING_PROOF_DIR) --prove "$(RING_PROOF)" \
	    --held "$(RING_PROOF_HELD)" --jobs $(RING_PROOF_JOBS) --timeout $(RING_PROOF_TIMEOUT) \
	    > $(RING_PROOF_DIR).log 2>&1; status=$$?; \
	{ grep -q '^fault ' $(RING_PROOF_DIR).log && sed -n '/^fault /,$$p' $(RING_PROOF_DIR).log; } || tail -n 3 $(RING_PROOF_DIR).log; \
	if [ -f $(RING_PROOF_DIR)/ring_fault_proof.txt ]; then echo "table: $(RING_PROOF_DIR)/ring_fault_proof.txt"; fi; \
	[ $$status -eq 0 ] && [ $(call last_line,$(RING_PROOF_DIR).log,RING FAULTS PROVED) ]

# FORMAL CHECKS
# The reciprocal memory wrapper with a_ren stuck at 1 in its capture enable, against the wrapper as written.
# The same proof must fail on a copy that drops every functional capture, and on one whose clock gate
# misses the capture flag.
FORMAL_RC = $(BUILD)/formal/rc_capture
RC_READ_LINE = (a_men & a_ren);
RC_GATE_LINE = .enable(a_capture | bist_busy),

.PHONY: formal
formal:
	rm -rf $(FORMAL_RC)
	mkdir -p $(FORMAL_RC)
	cp tests/formal/rc_capture.sby tests/formal/rc_capture_miter.sv rtl/clock_gate.sv $(FORMAL_RC)/
	cp tests/unit/sg13g2_slgcp_1_model.v $(FORMAL_RC)/
	cp $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	    $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v $(FORMAL_RC)/
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_golden --out $(FORMAL_RC)/sram_golden.sv
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_changed --find "$(RC_READ_LINE)" \
	    --replace "(a_men & 1'b1);" --out $(FORMAL_RC)/sram_mutant.sv
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_changed --find "$(RC_READ_LINE)" \
	    --replace "(a_men & 1'b0);" --out $(FORMAL_RC)/sram_lost_read.sv
	$(PYTHON) tests/formal/copy_module.py rtl/sram_1p_64x64.sv sram_changed --find "$(RC_GATE_LINE)" \
	    --replace ".enable(bist_busy)," --out $(FORMAL_RC)/sram_lost_edge.sv
	cd $(FORMAL_RC) && sby -f rc_capture.sby mutant
	cd $(FORMAL_RC) && { sby -f rc_capture.sby lost_read || true; }
	test "$$(cut -d' ' -f1 $(FORMAL_RC)/rc_capture_lost_read/status)" = FAIL
	cd $(FORMAL_RC) && { sby -f rc_capture.sby lost_edge || true; }
	test "$$(cut -d' ' -f1 $(FORMAL_RC)/rc_capture_lost_edge/status)" = FAIL

# GRID BASIS
# Sign-off's power comes from a run without cell delays, so it leaves glitch power out. The grid is
# therefore judged at 1.25 times sign-off's peak scaled by 1 + GLITCH_SHARE, the delay-annotated window's
# power over the zero-delay window's, less one (make glitch-power). The share is that of release 3.0's
# routed netlist in the larger of its two windows (run R34: 16.30% in window 1, 16.23% in window 2).
# Release 3.1's fill adds FILL_SHARE to the workload's power (run R36, with the fill's capacitance taken
# as grounded, which bounds it from above), so the basis is raised by 1 + FILL_SHARE as well. Currents
# and drops are linear in power.
GLITCH_SHARE ?= 0.163
FILL_SHARE ?= 0.025
GRID_SCALE = $(shell $(PYTHON) -c 'import sys; print(format(1.25 * (1 + float(sys.argv[1])) * (1 + float(sys.argv[2])), ".4g"))' \
                 "$(GLITCH_SHARE)" "$(FILL_SHARE)")
GRID_EM_LIMIT = 0.60
GRID_DROP_LIMIT_PCT = 2.0
GRID_PAD_LIMIT_MA = 29.6

# ELECTROMIGRATION
# Each grid segment and via may carry 60% of its DC limit at the grid basis. The currents come from the
# sign-off run's IR check on the same DEF. They are kept in the checks folder, since the planted grid
# fault of the release run reads them from there.
SIGNOFF_OUT ?= $(BUILD)/signoff/mauke_dct
EM_IR_DIR ?= $(SIGNOFF_OUT)/ir
EM_DIR ?= $(BUILD)/checks/em
EM_DEF ?= $(FINAL_RESULTS)/6_final.def

.PHONY: check-em
check-em:
	@mkdir -p $(EM_DIR)
	[ "$(EM_IR_DIR)" = "$(EM_DIR)" ] || cp $(EM_IR_DIR)/VDD.current.csv $(EM_IR_DIR)/VSS.current.csv $(EM_DIR)/
	$(PYTHON) signoff/check_em.py $(EM_DIR)/VDD.current.csv $(EM_DIR)/VSS.current.csv --def $(EM_DEF) \
	    --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) \
	    --scale $(GRID_SCALE) --fraction $(GRID_EM_LIMIT)

# GRID MODEL WITHOUT DECAP FINGERS
# The grid solver behind sign-off's IR check meshes each rectangle of a decap cell's supply pins as a
# conductor of its own where it overlaps the rail, so the rail under a decap counts twice and current
# crowds where the two meshes join. This model runs sign-off's IR group on a copy of the layout whose rows
# hold fill cells alone, whose supply pins are the rails' own shapes, and the electromigration check on
# its currents. The decaps' leakage is left out of that copy.
EM_MODEL_OUT = $(EM_MODEL_DIR)/signoff

.PHONY: em-model
em-model: $(EM_MODEL_DIR)/rows.def
	signoff run $(SIGNOFF_CONFIG) --only ir -j $(JOBS) -D layout=$(EM_MODEL_DIR)/rows.def --out $(EM_MODEL_OUT) \
	    > $(EM_MODEL_DIR)/signoff.log 2>&1; status=$$?; tail -3 $(EM_MODEL_DIR)/signoff.log; exit $$status
	$(MAKE) --no-print-directory check-em EM_DIR=$(EM_MODEL_DIR)/em EM_IR_DIR=$(EM_MODEL_OUT)/ir EM_DEF=$(EM_MODEL_DIR)/rows.def

# ELECTROMIGRATION EVIDENCE
# The worst segment of the check on sign-off's currents, every resistor of sign-off's network within 5 um
# of it along the rail, the cells and decap pin rectangles there, and the same place in the grid model's
# network. The rail's vias are the DEF's vias whose cuts overlap the rail, each of which must have its
# resistors in sign-off's network. It reads the outputs of a sign-off run and of make em-model and changes
# neither.
EVIDENCE_IR_DIR ?= $(EM_IR_DIR)
EVIDENCE_DEF ?= $(EM_DEF)
EVIDENCE_MODEL_DIR ?= $(EM_MODEL_DIR)
EVIDENCE_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
EVIDENCE_DIR = $(BUILD)/checks/em-evidence

.PHONY: em-evidence
em-evidence:
	@mkdir -p $(EVIDENCE_DIR)
	$(PYTHON) flow/em_network.py --ir $(EVIDENCE_IR_DIR) --def $(EVIDENCE_DEF) --model $(EVIDENCE_MODEL_DIR) \
	    --power $(EVIDENCE_POWER) --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	    --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) --scale $(GRID_SCALE) --fraction $(GRID_EM_LIMIT) \
	    > $(EVIDENCE_DIR)/network.txt || { cat $(EVIDENCE_DIR)/network.txt; exit 1; }
	cat $(EVIDENCE_DIR)/network.txt

# ELECTROMIGRATION CAUSE
# The grid solver's network of each supply net, rebuilt from the settings (set ::so:: lines) of the
# sign-off run's script for that net and written out as a deck, for sign-off's run and for the grid
# model. flow/em_cause.py solves each deck exactly, sets the current and voltage files against it node
# by node, and solves it again with every cell's current spread over its pin shapes in place of its
# terminal connections. The sign-off run and the model are only read.
EM_CAUSE_DIR = $(BUILD)/checks/em-cause
EM_CAUSE_IR_DIR ?= $(SIGNOFF_OUT)/ir
EM_CAUSE_MODEL_IR_DIR ?= $(EM_MODEL_DIR)/signoff/ir
EM_CAUSE_RUNS = signoff:$(EM_CAUSE_IR_DIR) model:$(EM_CAUSE_MODEL_IR_DIR)
EM_CAUSE_PLACE = VSS Metal1 1095.09 1455.30
EM_CAUSE_THREADS = 4

.PHONY: em-cause
em-cause:
	@mkdir -p $(EM_CAUSE_DIR)
	@for run in $(EM_CAUSE_RUNS); do for net in VDD VSS; do for end in tcl current.csv voltage.csv; do \
	    input=$${run#*:}/$$net.$$end; \
	    [ -s $$input ] || { echo "EM CAUSE FAIL: missing or empty input $$input"; exit 1; }; \
	done; done; done
	for run in $(EM_CAUSE_RUNS); do for net in VDD VSS; do \
	    folder=$(EM_CAUSE_DIR)/$${run%%:*}; mkdir -p $$folder; \
	    grep '^set ::so::' $${run#*:}/$$net.tcl > $$folder/$$net.settings.tcl \
	        || { echo "EM CAUSE FAIL: no settings in $${run#*:}/$$net.tcl"; exit 1; }; \
	    GRID_SETTINGS=$$folder/$$net.settings.tcl GRID_STEM=$$folder/$$net \
	        openroad -no_splash -no_init -threads $(EM_CAUSE_THREADS) -exit flow/write_grid_network.tcl \
	        > $$folder/$$net.log 2>&1 || { echo "EM CAUSE FAIL: see $$folder/$$net.log"; tail -5 $$folder/$$net.log; exit 1; }; \
	done; done
	OMP_NUM_THREADS=$(EM_CAUSE_THREADS) $(PYTHON) flow/em_cause.py \
	    $(foreach run,$(EM_CAUSE_RUNS),$(foreach net,VDD VSS,--network $(firstword $(subst :, ,$(run)))-$(net) \
	        $(EM_CAUSE_DIR)/$(firstword $(subst :, ,$(run))) $(lastword $(subst :, ,$(run))) $(net))) \
	    $(foreach run,signoff model,--place $(run)-$(word 1,$(EM_CAUSE_PLACE)) "run R43's place" $(wordlist 2,4,$(EM_CAUSE_PLACE))) \
	    > $(EM_CAUSE_DIR)/cause.txt || { cat $(EM_CAUSE_DIR)/cause.txt; exit 1; }
	cat $(EM_CAUSE_DIR)/cause.txt

# ELECTROMIGRATION FROM BALANCED CURRENTS
# Every supply shape and via of the final DEF gets a share of its DC limit at the grid basis, from a network
# of the merged shapes that the project solves itself (sparse LU, double precision), fed at sign-off's
# source boxes and loaded with sign-off's power by instance. Every node must balance to 1 nA. The solver
# runs on one thread, in under two minutes and 0.6 GB (the comparison in three minutes and 1.3 GB).
EM_BALANCED_DIR ?= $(BUILD)/checks/em-balanced
EM_BALANCED_RUN = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 timeout 900 \
    $(PYTHON) signoff/check_em_balanced.py --def $(EM_DEF) --ir $(SIGNOFF_OUT)/ir \
    --power $(SIGNOFF_OUT)/power/instances.tsv --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
    --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) --scale $(GRID_SCALE) --fraction $(GRID_EM_LIMIT)
EM_BALANCED_PLANTS = over:'^error: .* elements over ' unbalanced:'^error: VSS: .* nodes unbalanced ' \
                     no-figure:'^error: VSS: .* has no figure' missing:'^EM BALANCED FAIL: missing or empty input'
# Run R43's worst segment on sign-off's currents
EM_COMPARE_PLACES = VSS:Metal1:1095.09:1455.30

.PHONY: check-em-balanced check-em-balanced-planted em-compare
check-em-balanced:
	@mkdir -p $(EM_BALANCED_DIR)
	$(EM_BALANCED_RUN) --elements $(EM_BALANCED_DIR)/elements.csv > $(EM_BALANCED_DIR)/report.txt \
	    || { cat $(EM_BALANCED_DIR)/report.txt; exit 1; }
	cat $(EM_BALANCED_DIR)/report.txt

# Each planted run must fail with its own error, which the unplanted report must not hold.
check-em-balanced-planted:
	@mkdir -p $(EM_BALANCED_DIR)
	@test -s $(EM_BALANCED_DIR)/report.txt || { echo "EM PLANTED FAIL: run make check-em-balanced first"; exit 1; }
	@failed=0; for entry in $(EM_BALANCED_PLANTS); do \
	    plant=$${entry%%:*}; pattern=$${entry#*:}; out=$(EM_BALANCED_DIR)/planted-$$plant.txt; \
	    if $(EM_BALANCED_RUN) --plant $$plant > $$out 2>&1; then \
	        echo "$$plant: passed, not caught"; failed=1; \
	    elif ! grep -q -E "$$pattern" $$out; then \
	        echo "$$plant: failed without its own error"; failed=1; \
	    elif grep -q -E "$$pattern" $(EM_BALANCED_DIR)/report.txt; then \
	        echo "$$plant: the unplanted report holds the same error"; failed=1; \
	    else \
	        echo "$$plant: caught: $$(grep -m1 -E "$$pattern" $$out)"; \
	    fi; done; \
	if [ $$failed = 0 ]; then echo "EM PLANTED PASS"; else echo "EM PLANTED FAIL"; exit 1; fi

# Balanced rail currents beside sign-off's and the grid model's at run R43's place and at the worst
# segments on sign-off's currents, and straps, via stacks and pads beside sign-off's.
em-compare:
	@mkdir -p $(EM_BALANCED_DIR)
	$(EM_BALANCED_RUN) --compare --signoff-ir $(EM_IR_DIR) --model $(EM_MODEL_DIR) --place $(EM_COMPARE_PLACES) \
	    > $(EM_BALANCED_DIR)/compare.txt || { cat $(EM_BALANCED_DIR)/compare.txt; exit 1; }
	sed -n '/^Rail currents/,$$p' $(EM_BALANCED_DIR)/compare.txt

# STATIC DROP TRACE
# The worst static drop of each supply net in sign-off's grid network (rebuilt as make em-cause rebuilds it)
# and in the balanced network of make check-em-balanced, with the path from each worst node to a pad in
# both, by layer and via, and sign-off's network again without the terminal connections of the SRAMs and
# then of every cell. The sign-off run is only read.
DROP_TRACE_DIR ?= $(BUILD)/checks/drop-trace
DROP_TRACE_THREADS = 4

.PHONY: drop-trace
drop-trace:
	@mkdir -p $(DROP_TRACE_DIR)
	@for input in $(EM_DEF) $(SIGNOFF_OUT)/power/instances.tsv \
	    $(foreach net,VDD VSS,$(SIGNOFF_OUT)/ir/$(net).tcl $(SIGNOFF_OUT)/ir/$(net).voltage.csv); do \
	    [ -s $$input ] || { echo "DROP TRACE FAIL: missing or empty input $$input"; exit 1; }; done
	for net in VDD VSS; do \
	    grep '^set ::so::' $(SIGNOFF_OUT)/ir/$$net.tcl > $(DROP_TRACE_DIR)/$$net.settings.tcl \
	        || { echo "DROP TRACE FAIL: no settings in $(SIGNOFF_OUT)/ir/$$net.tcl"; exit 1; }; \
	    GRID_SETTINGS=$(DROP_TRACE_DIR)/$$net.settings.tcl GRID_STEM=$(DROP_TRACE_DIR)/$$net \
	        openroad -no_splash -no_init -threads $(DROP_TRACE_THREADS) -exit flow/write_grid_network.tcl \
	        > $(DROP_TRACE_DIR)/$$net.log 2>&1 || { echo "DROP TRACE FAIL: see $(DROP_TRACE_DIR)/$$net.log"; \
	        tail -5 $(DROP_TRACE_DIR)/$$net.log; exit 1; }; \
	done
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 $(PYTHON) flow/drop_trace.py --deck $(DROP_TRACE_DIR) --ir $(SIGNOFF_OUT)/ir \
	    --def $(EM_DEF) --power $(SIGNOFF_OUT)/power/instances.tsv --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	    --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) > $(DROP_TRACE_DIR)/trace.txt \
	    || { cat $(DROP_TRACE_DIR)/trace.txt; exit 1; }
	cat $(DROP_TRACE_DIR)/trace.txt

# GRID CURRENTS
# Pad and macro currents, the static drop per rail, the straps that feed each macro, the worst element
# per layer and the sideways current by layer at the grid basis, from the last sign-off run's grid
# analysis. It fails where a pad carries more than GRID_PAD_LIMIT_MA or a rail drops more than
# GRID_DROP_LIMIT_PCT of the supply. The lines cross the core rows east of each transpose macro (x 868,
# before the first VSS strap east of it) and in the channel west of it (x 426), from the macro to the
# keep-out.
GRID_DIR = $(BUILD)/checks/grid
GRID_CUTS = 868:857:1378 426:850:1378 868:0:362 426:0:330
GRID_TITLE ?= Grid currents

.PHONY: grid-paths
grid-paths:
	$(grid_floorplan)
	@mkdir -p $(GRID_DIR)
	$(PYTHON) flow/grid_paths.py --ir-dir $(EM_IR_DIR) --def $(EM_DEF) --power-table $(SIGNOFF_OUT)/power/instances.tsv \
	    --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) \
	    --scale $(GRID_SCALE) --pad-limit $(GRID_PAD_LIMIT_MA) --drop-limit $(GRID_DROP_LIMIT_PCT) \
	    $(foreach cut,$(GRID_CUTS),--cut $(cut)) --title "$(GRID_TITLE)" > $(GRID_DIR)/currents.txt \
	    || { cat $(GRID_DIR)/currents.txt; exit 1; }
	sed -n -e '/^Pads/,/^Macros/p' -e '/^Layers/,/^Metal1 rail/p' -e '/^GRID PATHS/p' $(GRID_DIR)/currents.txt

# GRID PICTURES
# Supply shapes on Metal5 and above, with the macros' outlines, around the two transpose macros.
GRID_AREAS = north "250 1280 1050 1515.78" south "250 0 1050 235.78"

# The derivative's lines and areas come from its floorplan.
GRID_FLOORPLAN = $(if $(filter compact,$(OUTLINE)),$(FLOW_FLOORPLAN)/grid.mk)
ifneq ($(GRID_FLOORPLAN),)
-include $(GRID_FLOORPLAN)
endif
grid_floorplan = $(if $(GRID_FLOORPLAN),@test -s $(GRID_FLOORPLAN) || { echo "no grid lines in $(GRID_FLOORPLAN)"; exit 1; })

.PHONY: grid-images
grid-images:
	$(grid_floorplan)
	@mkdir -p $(GRID_DIR)
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(FLOORPLAN_LEFS)" LAYOUT_DEF=$(EM_DEF) GRID_AREAS='$(GRID_AREAS)' \
	    GRID_IMAGE_DIR=$(abspath $(GRID_DIR)) timeout 600 openroad -gui -no_init -no_splash flow/save_grid_image.tcl \
	    > $(GRID_DIR)/images.log 2>&1 || { tail $(GRID_DIR)/images.log; exit 1; }
	ls $(GRID_DIR)/north.png $(GRID_DIR)/south.png

# FULL SIGN-OFF
# The layout is rebuilt from the committed sources first; the project's own netlist, equivalence and
# grid checks follow the command. SIGNOFF_FLAGS=--record renews runs/signoff.csv.
SIGNOFF_FLAGS ?=

OWN_CHECKS = scan-shift capture-test ring-capture-test capture-waiver-proof reset-x check-em em-model check-em-balanced \
             equiv-final power-breakdown exception-record grid-paths

signoff: layout
	signoff run $(SIGNOFF_CONFIG) -j $(JOBS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS)
	$(MAKE) -k $(OWN_CHECKS)

# KIT'S EXTRA DRC RULES
# The whole die runs through sign-off's own configuration (signoff/mauke_dct_whole_die.toml, --only drc).
# This target runs the same deck on twenty overlapping tiles of the filled GDS instead, which is quicker
# and leaves out faults across a seam. Markers next to a cut come from the cut and are left out.
EXTRA_DRC_DECK = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc

.PHONY: extra-drc
extra-drc:
	$(PYTHON) signoff/extra_drc_tiles.py $(FILLED_GDS) --deck $(EXTRA_DRC_DECK) \
	    --tiles 5x4 --overlap 10 --jobs 7 --threads 2 --out $(BUILD)/checks/extra_drc

# DECAP TRIAL
# The kit's decap cells beside every row cell of the routed DEF and at row ends, in a trial GDS of their
# own, through the kit's main DRC rules without density, and the markers mapped back to each pair.
# The runner exits with 1 on any marker, so the recipe goes on and the table step judges its log.
# --density_thr sets the threads of every table, not only of density, so it is held at one.
DECAP_TRIAL_DEF ?= $(R32_BASE)/6_final.def
DECAP_TRIAL_DIR = $(abspath $(BUILD))/decap-trial
KIT_DRC = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py

.PHONY: decap-trial
decap-trial:
	rm -rf $(DECAP_TRIAL_DIR) && mkdir -p $(DECAP_TRIAL_DIR)
	$(FILL_PYTHON) flow/decap_trial.py build --def $(DECAP_TRIAL_DEF) --lef $(FLOORPLAN_LEFS) \
	    --stdcell-gds $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	    --sram-gds-dir $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds \
	    --gds $(DECAP_TRIAL_DIR)/decap_trial.gds --tests $(DECAP_TRIAL_DIR)/decap_trial_tests.json
	cd $(DECAP_TRIAL_DIR) && $(FILL_PYTHON) $(KIT_DRC) --path=decap_trial.gds --topcell=decap_trial \
	    --run_mode=flat --disable_extra_rules --no_density --mp=6 --density_thr=1 --run_dir=drc > drc.log 2>&1; \
	    test $$? -le 1
	$(FILL_PYTHON) flow/decap_trial.py table --tests $(DECAP_TRIAL_DIR)/decap_trial_tests.json \
	    --report $(DECAP_TRIAL_DIR)/drc/decap_trial_decap_trial_full.lyrdb --drc-log $(DECAP_TRIAL_DIR)/drc.log \
	    --result $(DECAP_TRIAL_DIR)/decap_trial_result.tsv --summary $(DECAP_TRIAL_DIR)/decap_trial_summary.txt

# MASK COMPARISON
# Release 3.3 may change metal and vias only. Every layer of the ECO's GDS is compared with release 3.2's
# by XOR, and any difference on a front-end layer or the contacts fails. The planted run compares the
# ECO's GDS with a copy that has one Activ square more, and passes only if that fails.
MASK_BEFORE ?= $(R32_RESULTS)/6_final.gds
MASK_AFTER ?= $(FINAL_RESULTS)/6_final.gds
MASK_DIR = $(BUILD)/checks/masks

.PHONY: mask-xor mask-xor-planted
mask-xor:
	$(FILL_PYTHON) flow/mask_xor.py $(MASK_BEFORE) $(MASK_AFTER) --jobs 4 --out $(MASK_DIR)/mask_xor.txt

mask-xor-planted:
	$(FILL_PYTHON) flow/mask_xor.py $(MASK_AFTER) $(MASK_AFTER) --jobs 4 --planted-base $(MASK_DIR)/planted.gds \
	    --out $(MASK_DIR)/planted.txt; [ $$? -eq 1 ]
	grep -E '^1/0 +Activ.drawing +base +1 .* differs$$' $(MASK_DIR)/planted.txt
	grep -c ' differs$$' $(MASK_DIR)/planted.txt | grep -qx 1

# RELEASE
# The release bars, on the layout and the currents of the last make signoff.
release:
	signoff run $(SIGNOFF_CONFIG) --release -j $(JOBS) --out $(BUILD)/signoff/release

# SHORT SHIFT LINKS
# The SCD pins under HOLD_LINK_SLACK of hold at the fast corner in shift, on a signed-off layout without
# the hold ECO, with sign-off's own extraction. The list names the flow's routed DEF by its SHA-256, and
# the hold ECO stops unless the flow's DEF is that one:
#   make compact-hold-links HOLD_LINKS= && cp build/compact/hold-links.txt flow/compact_hold_links.txt
HOLD_LINK_SLACK = 0.09

.PHONY: hold-links
hold-links:
	@test -z "$(HOLD_LINKS)" || { echo "hold-links: the layout must be one without the hold ECO (HOLD_LINKS=)"; exit 1; }
	@mkdir -p $(BUILD)
	$(call timing_inputs,shift,fast_1p32V_m40C) HOLD_LINK_SLACK=$(HOLD_LINK_SLACK) HOLD_LINK_OUT=$(BUILD)/hold-links.new \
	    $(TIMING_SESSION) flow/hold_links.tcl > $(BUILD)/hold-links.log 2>&1 || { tail -20 $(BUILD)/hold-links.log; exit 1; }
	{ echo "# base $$(sha256sum < $(FLOW_RESULTS)/6_final.def | cut -d' ' -f1)"; cat $(BUILD)/hold-links.new; } \
	    > $(BUILD)/hold-links.txt
	tail -n 1 $(BUILD)/hold-links.log

# TIMING RECORD
# Worst paths of each mode and corner, and the clock arrival at every sink, on the signed-off layout
# with sign-off's own extraction. Each corner and mode gets a session of its own. The clock tree is
# measured in func.
TIMING_RECORD ?= $(BUILD)/timing-record
TIMING_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
TIMING_MODES = func bist shift capture
TIMING_THREADS = 4
TIMING_SPEF_DIR ?= $(SIGNOFF_OUT)/parasitics
TIMING_SESSION = openroad -no_splash -no_init -threads $(TIMING_THREADS) -exit
timing_inputs = TIMING_MODE=$(1) TIMING_CORNER=$(2) TIMING_SDC=constraints/$(1).sdc TIMING_LEFS="$(FLOORPLAN_LEFS)" \
                TIMING_LIBS="$(call corner_libs,$(2))" TIMING_NETLIST=$(TIMING_NETLIST) \
                TIMING_SPEF=$(TIMING_SPEF_DIR)/$(2).spef SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json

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

# CLOCK TRACE
# The late arrival of every clock sink at the slow corner in func, grouped by the clock gate each register
# sits behind, and the tree's path to the earliest and latest registers and to the latest of each group,
# on sign-off's netlist, extraction and layout. The flow's own database is in a newer schema than OpenROAD
# reads, so the layout is sign-off's database of the same DEF. Regions and row density are those of the
# region density check, on the routed DEF. The derivative's trace is compared group by group with
# release 3.4's where that trace stands in $(BUILD)/../clock-trace. runs/images/r59_clock_trace_r56.png
# is the picture of make compact-clock-trace on run R56's layout, and runs/images/r59_clock_trace.png
# that of run R59's tree beside it (CLOCK_TRACE_BESIDE set to run R56's trace).
CLOCK_TRACE_DIR = $(BUILD)/clock-trace
CLOCK_TRACE_CORNER = slow_1p08V_125C
CLOCK_TRACE_LAYOUT ?= $(SIGNOFF_OUT)/layout/final.odb
CLOCK_TRACE_DEF ?= $(FINAL_RESULTS)/6_final.def
CLOCK_TRACE_NAME ?= $(if $(filter compact,$(OUTLINE)),derivative,frozen outline)
CLOCK_TRACE_BESIDE ?= $(if $(filter compact,$(OUTLINE)),$(patsubst %/sinks.csv,%,$(wildcard $(BUILD)/../clock-trace/sinks.csv)))
CLOCK_TRACE_BESIDE_NAME ?= $(if $(filter compact,$(OUTLINE)),frozen outline,derivative)
CLOCK_TRACE_IMAGE ?= $(CLOCK_TRACE_DIR)/sinks.png
CLOCK_TRACE_NOTE ?= Both are the layouts of the checkout's last make signoff and make compact-signoff.
clock_trace_session = $(call timing_inputs,func,$(CLOCK_TRACE_CORNER)) CLOCK_TRACE_LAYOUT=$(1) \
    CLOCK_TRACE_OUT=$(2) $(TIMING_SESSION) flow/clock_trace.tcl > $(2)/session.log 2>&1

.PHONY: clock-trace clock-trace-faults
clock-trace:
	rm -rf $(CLOCK_TRACE_DIR)
	mkdir -p $(CLOCK_TRACE_DIR)
	$(call clock_trace_session,$(CLOCK_TRACE_LAYOUT),$(CLOCK_TRACE_DIR)) || { tail -20 $(CLOCK_TRACE_DIR)/session.log; exit 1; }
	$(PYTHON) flow/clock_trace.py --trace $(CLOCK_TRACE_DIR) --def $(CLOCK_TRACE_DEF) --lef $(LAYOUT_LEFS) \
	    --name "$(CLOCK_TRACE_NAME)" $(if $(CLOCK_TRACE_BESIDE),--beside $(CLOCK_TRACE_BESIDE) --beside-name "$(CLOCK_TRACE_BESIDE_NAME)") \
	    --image $(CLOCK_TRACE_IMAGE) --note "$(CLOCK_TRACE_NOTE)" > $(CLOCK_TRACE_DIR)/clock_trace.txt \
	    || { cat $(CLOCK_TRACE_DIR)/clock_trace.txt; exit 1; }
	cat $(CLOCK_TRACE_DIR)/clock_trace.txt

# The trace must stop on a missing layout and on a trace without the macro branch (after make clock-trace).
CLOCK_TRACE_FAULTS = $(BUILD)/clock-trace-faults

clock-trace-faults:
	rm -rf $(CLOCK_TRACE_FAULTS)
	mkdir -p $(CLOCK_TRACE_FAULTS)/layout $(CLOCK_TRACE_FAULTS)/group
	! $(call clock_trace_session,$(CLOCK_TRACE_FAULTS)/missing.odb,$(CLOCK_TRACE_FAULTS)/layout)
	grep -q 'missing input: .*missing.odb' $(CLOCK_TRACE_FAULTS)/layout/session.log
	cp $(CLOCK_TRACE_DIR)/nodes.csv $(CLOCK_TRACE_DIR)/shapes.csv $(CLOCK_TRACE_FAULTS)/group
	grep -v ',macro,' $(CLOCK_TRACE_DIR)/sinks.csv > $(CLOCK_TRACE_FAULTS)/group/sinks.csv
	! $(PYTHON) flow/clock_trace.py --trace $(CLOCK_TRACE_FAULTS)/group --def $(CLOCK_TRACE_DEF) --lef $(LAYOUT_LEFS) \
	    --name fault 2> $(CLOCK_TRACE_FAULTS)/group/error.txt
	grep -q 'no macro branch' $(CLOCK_TRACE_FAULTS)/group/error.txt
	@echo "clock trace faults: both stopped the trace"

# CAPTURE PATHS
# The worst setup and hold path of each kind that only the capture mode has, at each corner, on the same
# inputs as the timing record, and every reset pin held at 1 there.
.PHONY: capture-paths
capture-paths:
	@mkdir -p $(TIMING_RECORD)
	rm -f $(TIMING_RECORD)/capture_paths.txt
	$(foreach corner,$(VIEW_CORNERS),$(call timing_inputs,capture,$(corner)) $(TIMING_SESSION) flow/capture_paths.tcl \
	    > $(TIMING_RECORD)/capture_paths_$(corner).log 2>&1 || { tail -5 $(TIMING_RECORD)/capture_paths_$(corner).log; exit 1; }; \
	    grep '^capture' $(TIMING_RECORD)/capture_paths_$(corner).log >> $(TIMING_RECORD)/capture_paths.txt;)
	cat $(TIMING_RECORD)/capture_paths.txt

# The capture mode's worst paths at each corner with and without the fill, after make fill-timing, and
# the paths above.
CAPTURE_RECORD ?= $(BUILD)/capture-record.txt

.PHONY: capture-record
capture-record: capture-paths
	{ $(PYTHON) flow/worst_paths.py without=$(FILL_RECORD)/without with=$(FILL_RECORD)/with --mode capture \
	      --corners $(VIEW_CORNERS) && echo && cat $(TIMING_RECORD)/capture_paths.txt; } > $(CAPTURE_RECORD)
	cat $(CAPTURE_RECORD)

# PATH COMPARISON
# One endpoint's worst setup path in two layouts, stage by stage, with the region density of each cell's
# place. The endpoint is a pin, and since make expands a dollar sign, a register's suffix is given as a
# star (u_frame.u_col.sum_q[5][27]*/D). A layout without an extraction (PATH_BASE_SPEF or PATH_NEW_SPEF
# empty) is timed on wires estimated from the placement. make path-stages compares the placed, clock tree
# and global route databases of two flow runs in that way.
PATH_RECORD ?= $(BUILD)/path-compare
PATH_ENDPOINT ?=
PATH_MODE ?= func
PATH_CORNER ?= slow_1p08V_125C
PATH_THREADS = 3
PATH_RC = $(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
PATH_BASE_NAME ?= release 3.4
PATH_NEW_NAME ?= derivative
PATH_BASE_SIGNOFF ?= $(BUILD)/signoff/mauke_dct
PATH_NEW_SIGNOFF ?= $(BUILD)/compact/signoff/mauke_dct_compact
PATH_BASE_LAYOUT ?= $(PATH_BASE_SIGNOFF)/layout/final.odb
PATH_NEW_LAYOUT ?= $(PATH_NEW_SIGNOFF)/layout/final.odb
PATH_BASE_SPEF ?= $(PATH_BASE_SIGNOFF)/parasitics/$(PATH_CORNER).spef
PATH_NEW_SPEF ?= $(PATH_NEW_SIGNOFF)/parasitics/$(PATH_CORNER).spef
PATH_BASE_DEF ?= $(PATH_BASE_SIGNOFF)/layout/final.def
PATH_NEW_DEF ?= $(PATH_NEW_SIGNOFF)/layout/final.def
PATH_BASE_RESULTS ?= $(R32_BASE)
PATH_NEW_RESULTS ?= $(abspath $(BUILD))/compact/flow/results/ihp-sg13g2/mauke_dct/base
PATH_STAGES = 3_place 4_cts 5_1_grt

define path_session
	TIMING_MODE=$(PATH_MODE) TIMING_CORNER=$(PATH_CORNER) TIMING_SDC=constraints/$(PATH_MODE).sdc \
	    TIMING_LEFS="$(FLOORPLAN_LEFS)" TIMING_LIBS="$(call corner_libs,$(PATH_CORNER))" PATH_RC=$(PATH_RC) \
	    PATH_ENDPOINT='$(PATH_ENDPOINT)' PATH_LAYOUT=$(1) TIMING_SPEF=$(2) PATH_OUT=$(PATH_RECORD)/$(3).tsv \
	    openroad -no_splash -no_init -threads $(PATH_THREADS) -exit flow/path_compare.tcl \
	    > $(PATH_RECORD)/$(3).log 2>&1 || { tail -20 $(PATH_RECORD)/$(3).log; exit 1; }
	grep '^path ' $(PATH_RECORD)/$(3).log
endef

.PHONY: path-compare path-stages
path-compare:
	@test -n "$(PATH_ENDPOINT)" || { echo "path-compare: PATH_ENDPOINT is not set"; exit 1; }
	mkdir -p $(PATH_RECORD)
	$(call path_session,$(PATH_BASE_LAYOUT),$(PATH_BASE_SPEF),base)
	$(call path_session,$(PATH_NEW_LAYOUT),$(PATH_NEW_SPEF),new)
	$(PYTHON) flow/path_compare.py --base $(PATH_RECORD)/base.tsv --new $(PATH_RECORD)/new.tsv \
	    --base-def $(PATH_BASE_DEF) --new-def $(PATH_NEW_DEF) --base-name "$(PATH_BASE_NAME)" \
	    --new-name "$(PATH_NEW_NAME)" --lef $(FLOORPLAN_LEFS) > $(PATH_RECORD)/compare.txt
	cat $(PATH_RECORD)/compare.txt

path-stages:
	$(MAKE) --no-print-directory stage-defs STAGE_RESULTS=$(PATH_BASE_RESULTS) STAGE_DEF_DIR=$(PATH_RECORD)/stages/base
	$(MAKE) --no-print-directory stage-defs STAGE_RESULTS=$(PATH_NEW_RESULTS) STAGE_DEF_DIR=$(PATH_RECORD)/stages/new
	$(foreach stage,$(PATH_STAGES),$(MAKE) --no-print-directory path-compare PATH_RECORD=$(PATH_RECORD)/$(stage) \
	    PATH_BASE_LAYOUT=$(PATH_RECORD)/stages/base/$(stage).def PATH_BASE_SPEF= \
	    PATH_BASE_DEF=$(PATH_RECORD)/stages/base/$(stage).def \
	    PATH_NEW_LAYOUT=$(PATH_RECORD)/stages/new/$(stage).def PATH_NEW_SPEF= \
	    PATH_NEW_DEF=$(PATH_RECORD)/stages/new/$(stage).def || exit 1;)

# FILL RECORD
# The timing record and the workload's power with the metal fill of FILLED_GDS in, beside the same
# measures on sign-off's extraction. Sign-off extracts from the DEF, which holds no fill, so the fill
# boxes are added to a copy of sign-off's database as the shapes of one unconnected ground net per
# layer and extracted with sign-off's rules and cut resistances. All the fill's capacitance is then
# grounded, which bounds the floating fill from above. The extraction fails where the fill adds no
# capacitance to the signal nets.
FILLED_GDS ?= $(BUILD)/fill/mauke_dct.gds
FILL_RECORD ?= $(BUILD)/fill-record
FILL_FORM ?= ground
FILL_SPEF_DIR = $(FILL_RECORD)/parasitics
SIGNOFF_EXTRACTION = $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.tcl

.PHONY: fill-parasitics fill-timing
fill-parasitics:
	@test -f $(FILLED_GDS) || { echo "fill-parasitics: no filled GDS $(FILLED_GDS)"; exit 1; }
	rm -rf $(FILL_SPEF_DIR)
	mkdir -p $(FILL_SPEF_DIR)
	$(PYTHON) flow/fill_boxes.py $(FILLED_GDS) --out $(FILL_SPEF_DIR)/boxes.txt
	FILL_ODB=$(SIGNOFF_OUT)/layout/final.odb FILL_BOXES=$(FILL_SPEF_DIR)/boxes.txt FILL_FORM=$(FILL_FORM) \
	    SIGNOFF_EXTRACTION=$(SIGNOFF_EXTRACTION) FILL_LAYOUT=$(FILL_SPEF_DIR)/layout.odb \
	    FILL_SPEF=$(FILL_SPEF_DIR)/raw.spef openroad -no_splash -no_init -threads 1 -exit flow/fill_parasitics.tcl \
	    > $(FILL_SPEF_DIR)/extract.log 2>&1 || { tail -20 $(FILL_SPEF_DIR)/extract.log; exit 1; }
	$(PYTHON) flow/fill_spef.py $(FILL_SPEF_DIR)/raw.spef --signoff $(SIGNOFF_OUT) --corners $(VIEW_CORNERS) \
	    --out $(FILL_SPEF_DIR) > $(FILL_SPEF_DIR)/capacitance.txt || { cat $(FILL_SPEF_DIR)/capacitance.txt; exit 1; }
	cat $(FILL_SPEF_DIR)/capacitance.txt

define fill_power_run
	SIGNOFF_POWER=$(SIGNOFF_OUT)/power/power.tcl POWER_SPEF_DIR=$(2) $(TIMING_SESSION) flow/fill_power.tcl \
	    > $(FILL_RECORD)/power_$(1).log 2>&1 || { tail -20 $(FILL_RECORD)/power_$(1).log; exit 1; }

endef

fill-timing: fill-parasitics
	rm -rf $(FILL_RECORD)/without $(FILL_RECORD)/with $(FILL_RECORD)/power_*.log
	$(MAKE) --no-print-directory timing-record TIMING_RECORD=$(FILL_RECORD)/without TIMING_SPEF_DIR=$(SIGNOFF_OUT)/parasitics
	$(MAKE) --no-print-directory timing-record TIMING_RECORD=$(FILL_RECORD)/with TIMING_SPEF_DIR=$(FILL_SPEF_DIR)
	$(call fill_power_run,without,$(SIGNOFF_OUT)/parasitics)
	$(call fill_power_run,with,$(FILL_SPEF_DIR))
	$(PYTHON) flow/fill_table.py $(FILL_RECORD) --modes $(TIMING_MODES) --corners $(VIEW_CORNERS) \
	    > $(FILL_RECORD)/summary.txt || { cat $(FILL_RECORD)/summary.txt; exit 1; }
	cat $(FILL_SPEF_DIR)/capacitance.txt $(FILL_RECORD)/summary.txt

# EXCEPTION RECORD
# Each exception of each mode with the endpoints it covers, at the slow corner on the same inputs as the
# timing record, and in shift every SCE pin timed from scan_en against its own clock. EXCEPTION_SDC_DIR
# takes another set of constraints, and SCAN_ENABLE_MODE=none leaves out the SCE check for a set in which
# scan_en is held constant.
EXCEPTION_RECORD ?= $(BUILD)/exception-record
EXCEPTION_SDC_DIR ?= constraints
EXCEPTION_CORNER = slow_1p08V_125C
EXCEPTION_REPORT ?= $(SIGNOFF_OUT)/report.json
SCAN_ENABLE_MODE ?= shift

define exception_run
	@echo "exceptions: $(1)"
	@$(call timing_inputs,$(1),$(EXCEPTION_CORNER)) TIMING_SDC=$(EXCEPTION_SDC_DIR)/$(1).sdc \
	    EXCEPTION_OUT=$(EXCEPTION_RECORD)/$(1) SCAN_ENABLE_MODE=$(SCAN_ENABLE_MODE) $(TIMING_SESSION) \
	    flow/report_exceptions.tcl > $(EXCEPTION_RECORD)/$(1).log 2>&1 \
	    || { grep -E '^(FAIL|Error)' $(EXCEPTION_RECORD)/$(1).log || tail -20 $(EXCEPTION_RECORD)/$(1).log; exit 1; }
	@grep -E '^(exception|case|scan enable)' $(EXCEPTION_RECORD)/$(1).log

endef

.PHONY: exception-record exception-record-1.0 exception-faults
exception-record:
	rm -rf $(EXCEPTION_RECORD)
	mkdir -p $(EXCEPTION_RECORD)
	$(foreach mode,$(TIMING_MODES),$(call exception_run,$(mode)))
	$(PYTHON) flow/exception_table.py $(EXCEPTION_RECORD) --modes $(TIMING_MODES) --report $(EXCEPTION_REPORT) \
	    > $(EXCEPTION_RECORD)/summary.rst
	cat $(EXCEPTION_RECORD)/summary.rst

# Release 1.0's constraints, in which shift holds scan_en at 1, on the inputs given.
EXCEPTION_START_SDC = $(BUILD)/exception-sdc-1.0

exception-record-1.0:
	rm -rf $(EXCEPTION_START_SDC)
	mkdir -p $(EXCEPTION_START_SDC)
	git archive $(RELEASE_1_0) constraints | tar -x -C $(EXCEPTION_START_SDC)
	$(MAKE) exception-record EXCEPTION_SDC_DIR=$(EXCEPTION_START_SDC)/constraints SCAN_ENABLE_MODE=none \
	    EXCEPTION_RECORD=$(BUILD)/exception-record-1.0

# Two planted faults in copies of the constraints, each of which must fail the record in shift. The first
# drops scan_en from the budget against clk, so the clk flops' SCE pins keep only the crossing from
# ring_clk. The second gives that crossing a tighter bound of its own, so the samples of the ring_clk to
# clk bound no longer show its value.
EXCEPTION_FAULTS = $(BUILD)/exception-faults

define exception_fault
	rm -rf $(EXCEPTION_FAULTS)/$(1)
	mkdir -p $(EXCEPTION_FAULTS)/$(1)
	cp constraints/*.sdc $(EXCEPTION_FAULTS)/$(1)/
	$(2)
	! $(MAKE) --no-print-directory exception-record TIMING_MODES=shift EXCEPTION_SDC_DIR=$(EXCEPTION_FAULTS)/$(1) \
	    EXCEPTION_RECORD=$(EXCEPTION_FAULTS)/$(1)/record
	grep -q '$(3)' $(EXCEPTION_FAULTS)/$(1)/record/shift.log

endef

exception-faults:
	$(call exception_fault,no_clk_budget,\
	    sed -i 's/{scan_en test_mode /{test_mode /' $(EXCEPTION_FAULTS)/no_clk_budget/common.sdc && \
	    ! grep -q '{scan_en test_mode ' $(EXCEPTION_FAULTS)/no_clk_budget/common.sdc,\
	    SCE pins of clk have no own-clock)
	$(call exception_fault,tighter_bound,\
	    printf '%s\n' '# Planted: a tighter bound on the scan enable crossing into clk.' \
	    'set_max_delay -ignore_clock_latency 40.0 -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks clk]' \
	    >> $(EXCEPTION_FAULTS)/tighter_bound/shift.sdc,\
	    common.sdc:28: sample .* does not show max_delay 50.0)

# TEST ENABLE RECORD
# The clock gates' test enable on the routed layout: the cell that makes it from scan_en and test_mode, its
# tree to the SCE pins, every gate's sinks and enable cone, the other loads of test_mode, and the
# connection that gives the gates scan_en alone. OpenROAD cannot read the router's own database (a newer
# schema), so the routed DEF beside it is read, with the LEFs and the slow corner's Liberty. A database
# that OpenROAD wrote, such as the hand-off view, can be given instead.
TEST_ENABLE_LAYOUT ?= $(R32_RESULTS)/6_final.def
TEST_ENABLE_RECORD ?= $(BUILD)/test-enable-record
TEST_ENABLE_CORNER = slow_1p08V_125C
TEST_ENABLE_THREADS = 4

.PHONY: test-enable-record test-enable-faults
test-enable-record:
	@test -f $(TEST_ENABLE_LAYOUT) || { echo "test-enable-record: no layout $(TEST_ENABLE_LAYOUT)"; exit 1; }
	rm -rf $(TEST_ENABLE_RECORD)
	mkdir -p $(TEST_ENABLE_RECORD)
	TEST_ENABLE_LEFS="$(FLOORPLAN_LEFS)" TEST_ENABLE_LIBS="$(call corner_libs,$(TEST_ENABLE_CORNER))" \
	    TEST_ENABLE_LAYOUT=$(TEST_ENABLE_LAYOUT) TEST_ENABLE_OUT=$(TEST_ENABLE_RECORD) \
	    openroad -no_splash -no_init -threads $(TEST_ENABLE_THREADS) -exit flow/test_enable_record.tcl \
	    > $(TEST_ENABLE_RECORD)/record.log 2>&1 \
	    || { grep -E '^(Error|test enable)' $(TEST_ENABLE_RECORD)/record.log || tail -20 $(TEST_ENABLE_RECORD)/record.log; exit 1; }
	grep '^test enable' $(TEST_ENABLE_RECORD)/record.log
	$(PYTHON) flow/test_enable_table.py $(TEST_ENABLE_RECORD) --layout $(TEST_ENABLE_LAYOUT) > $(TEST_ENABLE_RECORD)/report.txt

# Two planted faults in copies of the routed DEF, each of which must stop the record with its own message.
# The first cuts one gate's SCE from its net, the second moves it to the first tie-low net.
TEST_ENABLE_FAULTS = $(BUILD)/test-enable-faults
TEST_ENABLE_FAULT_GATE = u_frame.u_cg.u_cell
TEST_ENABLE_CUT = 's/ ( $(TEST_ENABLE_FAULT_GATE) SCE )//'
TEST_ENABLE_TIE = '0,/^\( *- [^ ]*tielo[^ ]*\) (/s//\1 ( $(TEST_ENABLE_FAULT_GATE) SCE ) (/'

define test_enable_fault
	rm -rf $(TEST_ENABLE_FAULTS)/$(1)
	mkdir -p $(TEST_ENABLE_FAULTS)/$(1)
	sed $(2) $(TEST_ENABLE_LAYOUT) > $(TEST_ENABLE_FAULTS)/$(1)/layout.def
	! cmp -s $(TEST_ENABLE_LAYOUT) $(TEST_ENABLE_FAULTS)/$(1)/layout.def
	! $(MAKE) --no-print-directory test-enable-record TEST_ENABLE_LAYOUT=$(TEST_ENABLE_FAULTS)/$(1)/layout.def \
	    TEST_ENABLE_RECORD=$(TEST_ENABLE_FAULTS)/$(1)/record
	grep -q '$(3)' $(TEST_ENABLE_FAULTS)/$(1)/record/record.log

endef

test-enable-faults:
	$(call test_enable_fault,cut,-e $(TEST_ENABLE_CUT),$(TEST_ENABLE_FAULT_GATE): SCE is not connected)
	$(call test_enable_fault,tie,-e $(TEST_ENABLE_CUT) -e $(TEST_ENABLE_TIE),$(TEST_ENABLE_FAULT_GATE) SCE from .*tielo)

# POWER BREAKDOWN
# The workload's power from the last sign-off run, by group and unit, beside release 2.1's (run R28,
# runs/r28_power_groups.csv written by flow/power_breakdown.py --csv from that run's folder).
POWER_DIR = $(BUILD)/checks/power
POWER_BEFORE = runs/r28_power_groups.csv

.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(PYTHON) flow/power_breakdown.py $(SIGNOFF_OUT) --title "Power at the workload" --csv $(POWER_DIR)/groups.csv \
	    --before $(POWER_BEFORE) > $(POWER_DIR)/breakdown.rst
	grep -A4 '^Summary' $(POWER_DIR)/breakdown.rst

# GLITCH POWER
# Power over a window of the workload from a run of a netlist with cell delays, against the same window
# without delays, each measured as sign-off measures power (typical Liberty, the same port loads and
# SRAM views). GLITCH_STAGE=routed takes the routed netlist and sign-off's typical extraction.
# GLITCH_STAGE=synth takes a synthesized netlist (GLITCH_NETLIST, this checkout's synthesis unless set)
# with a wire load model and an ideal clock network, so that an RTL change can be judged before it has
# a layout. Both take the SRAM views and port loads of the sign-off run in SIGNOFF_OUT.
#
# Each window is 1024 cycles (two macroblocks) and starts on a falling edge of clk, so that both dumps
# cover whole cycles. Window 1 starts at 60.0 us, when the first levels have left and both paths and
# the read-out run at the port activity of mid-run. Window 2 starts at 128.9 us with the first beat of
# macroblock 26, in the picture's second slice, at the same port activity. The delay-annotated run must
# simulate everything before the window's end, at about 2.9 us a minute on the routed netlist (23
# minutes for window 1) and about five times as fast on a synthesized one, so the target is not in CI.
GLITCH_STAGE ?= routed
GLITCH_WINDOW ?= 1
GLITCH_WINDOW_1_PS = 60004882
GLITCH_WINDOW_2_PS = 128946062
GLITCH_FROM_PS ?= $(GLITCH_WINDOW_$(GLITCH_WINDOW)_PS)
GLITCH_CYCLES ?= 1024
GLITCH_PERIOD_PS = 7042
GLITCH_DIR ?= $(BUILD)/checks/glitch/$(GLITCH_STAGE)-window$(GLITCH_WINDOW)

# Of the standard cell library's wire load models, 2k fits best: on release 2.1's routed netlist it
# gives 0.80 times the typical extraction's wire capacitance of the signal nets, 1k (the library's
# default) 0.68 and 5k 1.38 (run R31). The clock slew is the median at the flops of release 2.1's clock
# tree at the typical corner.
ifeq ($(GLITCH_STAGE),synth)
GLITCH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
GLITCH_SPEF =
GLITCH_WIRE_LOAD ?= 2k
GLITCH_CLOCK_SLEW ?= 0.05
GLITCH_BEFORE ?= $(wildcard runs/r31_glitch_synth_window$(GLITCH_WINDOW).csv)
else ifeq ($(GLITCH_STAGE),routed)
GLITCH_NETLIST ?= $(FINAL_NETLIST)
GLITCH_SPEF ?= $(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef
GLITCH_SIGNOFF_POWER ?= $(SIGNOFF_OUT)/power/instances.tsv
else
$(error GLITCH_STAGE must be routed or synth)
endif

GLITCH_MACRO_LIBS ?= $(sort $(wildcard $(SIGNOFF_OUT)/power/macro*.lib))
GLITCH_LIBS = $(PLATFORM_LIB)/sg13g2_stdcell_typ_1p20V_25C.lib $(GLITCH_MACRO_LIBS)
GLITCH_PORTS_SDC ?= $(SIGNOFF_OUT)/power/ports.sdc
GLITCH_BASE_SDF = $(GLITCH_DIR)/typ_1p20V_25C.sdf

# The simulator drops a pulse shorter than the delay of the cell path that it crosses, as the SDF
# standard's default limits say. GLITCH_PULSE_LIMIT sets both limits of every cell path to that
# percentage of its delay instead, so 0 passes every pulse. Wire delays keep the default.
GLITCH_PULSE_LIMIT ?=
GLITCH_SDF = $(if $(GLITCH_PULSE_LIMIT),$(GLITCH_DIR)/typ_1p20V_25C_pulse$(GLITCH_PULSE_LIMIT).sdf,$(GLITCH_BASE_SDF))
GLITCH_TO_PS = $(shell echo $$(( $(or $(GLITCH_FROM_PS),0) + $(GLITCH_CYCLES) * $(GLITCH_PERIOD_PS) )))
GLITCH_STOP_PS = $(shell echo $$(( $(GLITCH_TO_PS) + 1 )))
GLITCH_SESSION = GLITCH_LEFS="$(FLOORPLAN_LEFS)" GLITCH_LIBS="$(GLITCH_LIBS)" GLITCH_NETLIST=$(GLITCH_NETLIST) \
                 GLITCH_SPEF="$(GLITCH_SPEF)" GLITCH_WIRE_LOAD=$(GLITCH_WIRE_LOAD) GLITCH_CLOCK_SLEW=$(GLITCH_CLOCK_SLEW) \
                 openroad -no_splash -no_init -threads $(GLITCH_THREADS) -exit
GLITCH_THREADS ?= 4
glitch_inputs = @[ -n "$(GLITCH_FROM_PS)" ] || { echo "glitch power: no window $(GLITCH_WINDOW)"; exit 1; }; \
                [ $(words $(GLITCH_MACRO_LIBS)) -eq 4 ] || { echo "glitch power: $(SIGNOFF_OUT)/power lacks sign-off's SRAM views"; exit 1; }

include tools/glitch.mk

$(GLITCH_BASE_SDF): $(GLITCH_NETLIST) $(GLITCH_SPEF) flow/write_sdf.tcl flow/glitch_design.tcl
	$(glitch_inputs)
	@mkdir -p $(GLITCH_DIR)
	GLITCH_SDF=$@.part $(GLITCH_SESSION) flow/write_sdf.tcl > $(GLITCH_DIR)/sdf.log 2>&1 || { tail -20 $(GLITCH_DIR)/sdf.log; exit 1; }
	grep -E 'unannotated drivers|wire load model|ideal clock network' $(GLITCH_DIR)/sdf.log
	mv $@.part $@

ifneq ($(GLITCH_PULSE_LIMIT),)
$(GLITCH_SDF): $(GLITCH_BASE_SDF) flow/sdf_pulse_limit.py
	$(PYTHON) flow/sdf_pulse_limit.py $< --percent $(GLITCH_PULSE_LIMIT) --out $@
endif

# glitch-report measures the power of the last runs in GLITCH_DIR again. With GLITCH_BEFORE, the table
# of an earlier run's groups.csv (the committed baseline for the synthesized netlist), it adds a
# comparison with that run.
define glitch_report
	$(glitch_inputs)
	rm -f $(GLITCH_DIR)/report.rst $(GLITCH_DIR)/groups.csv
	for run in zero delay; do \
	    $(PYTHON) flow/saif_nets.py $(GLITCH_DIR)/$$run.saif --scope $(TOP)_tb/dut --out $(GLITCH_DIR)/$$run.nets.tsv || exit 1; \
	    GLITCH_ACTIVITY=$(GLITCH_DIR)/$$run.nets.tsv GLITCH_PORTS_SDC=$(GLITCH_PORTS_SDC) GLITCH_TABLE=$(GLITCH_DIR)/$$run.power.tsv \
	        $(GLITCH_SESSION) flow/glitch_power.tcl > $(GLITCH_DIR)/$$run.power.log 2>&1 \
	        || { tail -20 $(GLITCH_DIR)/$$run.power.log; exit 1; }; \
	    grep '^pins' $(GLITCH_DIR)/$$run.power.log; \
	done
	$(PYTHON) flow/glitch_share.py --netlist $(GLITCH_NETLIST) --zero $(GLITCH_DIR)/zero.power.tsv \
	    --delay $(GLITCH_DIR)/delay.power.tsv $(if $(GLITCH_SIGNOFF_POWER),--signoff $(GLITCH_SIGNOFF_POWER)) \
	    $(if $(GLITCH_BEFORE),--before $(GLITCH_BEFORE)) --csv $(GLITCH_DIR)/groups.csv \
	    --title "Glitch power of the $(GLITCH_STAGE) netlist over $(GLITCH_CYCLES) cycles of the workload from $(GLITCH_FROM_PS) ps" \
	    > $(GLITCH_DIR)/report.rst
	test -s $(GLITCH_DIR)/groups.csv
	sed -n '/^By group (mW)/,$$p' $(GLITCH_DIR)/report.rst
endef

.PHONY: glitch-power glitch-report
glitch-power: glitch-sim-zero glitch-sim-delay
	$(glitch_report)

glitch-report:
	$(glitch_report)

# Where the glitch power of the two runs above comes from: extra toggles and power by unit and by the
# register group that each gate feeds, and the accumulator and weight product cones split by the
# operands that reach each gate. GLITCH_RUNS may name another build's glitch folder.
GLITCH_RUNS ?= $(GLITCH_DIR)
GLITCH_SOURCES_DIR = $(BUILD)/checks/glitch-sources
GLITCH_MODE_SDC ?= $(SIGNOFF_OUT)/power/mode.sdc

.PHONY: glitch-sources
glitch-sources:
	@mkdir -p $(GLITCH_SOURCES_DIR)
	$(PYTHON) flow/glitch_sources.py --netlist $(GLITCH_NETLIST) \
	    --zero-nets $(GLITCH_RUNS)/zero.nets.tsv --delay-nets $(GLITCH_RUNS)/delay.nets.tsv \
	    --zero-power $(GLITCH_RUNS)/zero.power.tsv --delay-power $(GLITCH_RUNS)/delay.power.tsv \
	    --cycles $(GLITCH_CYCLES) --period-ps $(GLITCH_PERIOD_PS) \
	    --title "Glitch sources over $(GLITCH_CYCLES) cycles of the workload from $(GLITCH_FROM_PS) ps" \
	    --nets-out $(GLITCH_SOURCES_DIR)/nets.tsv --csv $(GLITCH_SOURCES_DIR)/structures.csv \
	    --operands-out $(GLITCH_SOURCES_DIR)/operands.tsv > $(GLITCH_SOURCES_DIR)/report.rst
	sed -n '/^By kind/,/^By structure/p' $(GLITCH_SOURCES_DIR)/report.rst

# Arrival times at the operand pins found above and at the D pins of the accumulators, product
# registers and weight products, from the typical extraction without OCV derating.
.PHONY: glitch-timing
glitch-timing: GLITCH_THREADS = 2
glitch-timing: glitch-sources
	@[ $(words $(GLITCH_MACRO_LIBS)) -eq 4 ] || { echo "glitch timing: $(SIGNOFF_OUT)/power lacks sign-off's SRAM views"; exit 1; }
	GLITCH_MODE_SDC=$(GLITCH_MODE_SDC) GLITCH_OPERANDS=$(GLITCH_SOURCES_DIR)/operands.tsv GLITCH_TIMING_DIR=$(GLITCH_SOURCES_DIR) \
	    $(GLITCH_SESSION) flow/glitch_timing.tcl > $(GLITCH_SOURCES_DIR)/timing.log 2>&1 \
	    || { tail -20 $(GLITCH_SOURCES_DIR)/timing.log; exit 1; }
	grep -E '^(D|O) u_frame\.u_(row|col|quant)\.[a-z0-9_]+( \(all\))? ' $(GLITCH_SOURCES_DIR)/timing.log

# ROW PICTURE
# The same stretch of rows in release 3.1's routed GDS and in the row filler ECO's, one above the other.
ROW_IMAGE = runs/images/r39_rows.png

.PHONY: row-image
row-image:
	$(FILL_PYTHON) flow/row_image.py --before $(R32_BASE)/6_final.gds --after $(R32_RESULTS)/6_final.gds \
	    --out $(ROW_IMAGE)
	rm -f $(ROW_IMAGE).before.png $(ROW_IMAGE).after.png

# DECAP CAPACITANCE
# Capacitance, leakage and series resistance of the decap cells at the three corners, and the rows' totals
# for DECAP4 sg13g2_decap_4 and DECAP8 sg13g2_decap_8 cells.
DECAP_DIR = $(BUILD)/decap-cap
DECAP4 ?= 0
DECAP8 ?= 0

.PHONY: decap-cap
decap-cap:
	@mkdir -p $(DECAP_DIR)
	$(PYTHON) flow/decap_cap.py --out $(DECAP_DIR) --decap4 $(DECAP4) --decap8 $(DECAP8)

# COMPACT TARGETS
# make compact-TARGET runs TARGET for the derivative, on this checkout's synthesis.
compact-%: synth
	$(MAKE) --no-print-directory OUTLINE=compact BUILD=$(BUILD)/compact SYNTH_NETLIST=$(abspath $(SYNTH_DIR)/$(TOP).v) \
	    EQ_STAGES=$(abspath $(SYNTH_DIR))/stages $*

# CONTINUOUS INTEGRATION
CI_STEPS = check-cases test-model sim-unit bench bench-more mutants formal synth check-floorplan placed-checks equiv-placed capture-placed ring-capture-placed early \
           compact-check-floorplan compact-region-density compact-placed-checks compact-early

ci:
	@done=""; for step in $(CI_STEPS); do \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed, after:$${done:- nothing}"; exit 1; }; \
	    done="$$done $$step"; \
	done; echo "ci: passed$$done"

clean:
	rm -rf $(BUILD)/*

# README PICTURE
# The routed layout, drawn by OpenROAD from the final DEF; a small copy is committed with the README.
# The derivative's picture goes beside it (make compact-readme-image).
README_IMAGE = doc/images/$(if $(filter compact,$(OUTLINE)),mauke_dct_compact_routed.png,mauke_dct_routed.png)

.PHONY: readme-image
readme-image: routed-image
	convert $(FLOW_DIR)/mauke_dct.routed.png -resize 480x -colors 64 PNG8:$(README_IMAGE)
