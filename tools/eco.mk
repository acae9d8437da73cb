# FUNCTIONAL ECO
# laypnr runs flow/eco/eco.tcl on a routed start layout: ECO_BASE is the results folder that holds its
# 6_final.odb and 6_final.def (this build's own unless set), ECO_PATCH the patch file. The stage saves a
# database after each step; ECO_FROM=place, global_route, detail_route or finish starts it again there.
# Its results form the flow variant eco, whose GDS the flow merges as it does the base layout's.
ECO_BASE ?= $(FLOW_RESULTS)
ECO_PATCH ?= $(BUILD)/eco/patch/cone_patch.tcl
ECO_FROM ?= patch
ECO_SPARES ?= 1
ECO_WORK = $(abspath $(BUILD)/eco/flow)
ECO_RESULTS = $(ECO_WORK)/results/ihp-sg13g2/mauke_dct/eco
ECO_THREADS = 4
ECO_ROUTE_THREADS = 8
ECO_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

# laypnr's repair_timing takes -skip_cell_moves, which keeps it from moving any placed cell; OpenROAD's
# has no such option. The stage passes ECO_REPAIR_OPTIONS to every repair_timing call.
ECO_REPAIR_OPTIONS = -skip_cell_moves

.PHONY: eco eco-stage eco-gds eco-image eco-scan-shift
.NOTPARALLEL: eco
eco: eco-stage eco-gds
	python3 flow/eco/compare_def.py $(ECO_BASE)/6_final.def $(ECO_RESULTS)/6_final.def \
	    --summary $(ECO_RESULTS)/eco_summary.txt --except-out $(ECO_RESULTS)/frozen_except.toml > $(ECO_RESULTS)/eco_report.txt
	cat $(ECO_RESULTS)/eco_report.txt

eco-stage:
	@test -f $(ECO_PATCH) || { echo "no patch file $(ECO_PATCH)"; exit 1; }
	mkdir -p $(ECO_RESULTS)
	python3 flow/eco/busy_rows.py $(ECO_BASE)/6_final.def --out $(ECO_RESULTS)/busy_rows.tcl
	ECO_START=$(ECO_BASE)/6_final.odb ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_OUT=$(ECO_RESULTS) \
	ECO_SDC=$(abspath $(FLOW_SDC)) ECO_BUSY=$(ECO_RESULTS)/busy_rows.tcl ECO_FROM=$(ECO_FROM) \
	ECO_SLOW_LIBS="$(call corner_libs,slow_1p08V_125C)" ECO_FAST_LIBS="$(call corner_libs,fast_1p32V_m40C)" \
	ECO_RC=$(ECO_PLATFORM)/setRC.tcl ECO_RCX_RULES=$(ECO_PLATFORM)/rcx_patterns.rules ECO_SPARES=$(ECO_SPARES) \
	ECO_THREADS=$(ECO_THREADS) ECO_ROUTE_THREADS=$(ECO_ROUTE_THREADS) ECO_REPAIR_OPTIONS="$(ECO_REPAIR_OPTIONS)" \
	    $(LAYPNR) -exit -no_init -threads $(ECO_THREADS) flow/eco/eco.tcl \
	    > $(ECO_RESULTS)/eco_$(ECO_FROM).log 2>&1 || { tail -30 $(ECO_RESULTS)/eco_$(ECO_FROM).log; exit 1; }
	grep -E '^(Patch|New flop|Placed|Spares|Timing|Checks|Global route)' $(ECO_RESULTS)/eco_$(ECO_FROM).log

eco-gds:
	mkdir -p $(ECO_WORK)/logs/ihp-sg13g2/mauke_dct/eco
	$(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ECO_WORK) FLOW_VARIANT=eco \
	    PDK_ROOT=$(PDK_ROOT) do-gds

eco-image:
	QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(FLOORPLAN_LEFS)" LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	    LAYOUT_IMAGE=$(ECO_WORK)/mauke_dct.eco.png openroad -gui -no_init -no_splash flow/eco/eco_image.tcl

eco-scan-shift:
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_RESULTS)/6_final.v CHECK_DIR=$(BUILD)/eco/checks
