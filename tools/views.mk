VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views-work
VIEW_THREADS = 4
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC ?= constraints/func.sdc
SIGNOFF_OUT ?= $(BUILD)/signoff/mauke_dct

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
corner_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,mauke_dct.gds mauke_dct.lef mauke_dct.v mauke_dct.sdc taps.csv parasitics.txt) \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mauke_dct_$(corner).lib $(VIEWS_DIR)/mauke_dct_$(corner).spef)

# LAYOUT AND NETLIST
# Every SRAM must be in the GDS with shapes of its own, since the flow may leave a cell empty.
$(VIEWS_DIR)/mauke_dct.gds: $(FLOW_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	$(PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    empty = [name for name in sys.argv[2:] if not layout.has_cell(name) or layout.cell(name).bbox().empty()]; \
	    sys.exit("SRAM cells missing or empty: " + " ".join(empty) if empty else 0)' $< $(MACROS)
	cp $< $@

$(VIEWS_DIR)/mauke_dct.v: $(FLOW_RESULTS)/6_final.v
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/taps.csv: $(FLOW_RESULTS)/6_final.def flow/tap_list.py
	@mkdir -p $(@D)
	$(PYTHON) flow/tap_list.py $< -o $@

# CONSTRAINTS
# The files that the SDC sources from its own folder are written in its place. The timing models are
# written without set_driving_cell, which would add the driver's delay to every arc.
$(VIEWS_DIR)/mauke_dct.sdc: $(VIEW_SDC) $(wildcard $(dir $(VIEW_SDC))*.sdc)
	@mkdir -p $(@D)
	awk '/^source \[file join \[file dirname \[info script\]\] / { \
	         file = "$(dir $(VIEW_SDC))" substr($$NF, 1, length($$NF) - 1); \
	         while ((status = getline line < file) > 0) print line; \
	         if (status < 0) exit 1; close(file); next } 1' $< > $@ || { rm -f $@; exit 1; }
	! grep -n 'info script' $@ || { rm -f $@; exit 1; }

$(VIEWS_WORK)/timing.sdc: $(VIEWS_DIR)/mauke_dct.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# PARASITICS
# Sign-off's extraction is taken where its run read the same DEF. Otherwise each corner gets the
# flow's single extraction, and parasitics.txt says so.
SIGNOFF_PARASITICS ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics $(BUILD)/signoff-full/parasitics))

$(VIEWS_DIR)/mauke_dct_%.spef: $(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.spef \
                               $(wildcard $(SIGNOFF_PARASITICS)/*.spef)
	@mkdir -p $(@D) $(VIEWS_WORK)
	@layout=$$(sha256sum $< | cut -d' ' -f1); source=$(SIGNOFF_PARASITICS)/$*.spef; \
	if [ -f "$$source" ] && grep -q "$$layout" $(SIGNOFF_PARASITICS)/../report.json; then \
	    echo "$*: sign-off extraction, $$source" > $(VIEWS_WORK)/$*.spef.source; \
	else \
	    source=$(FLOW_RESULTS)/6_final.spef; \
	    echo "$*: the flow's extraction, $$source; no sign-off extraction of this layout" \
	        > $(VIEWS_WORK)/$*.spef.source; \
	fi; \
	cat $(VIEWS_WORK)/$*.spef.source; cp $$source $@

$(VIEWS_DIR)/parasitics.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mauke_dct_$(corner).spef)
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(corner).spef.source) > $@

# ABSTRACT AND TIMING MODELS
$(VIEWS_DIR)/mauke_dct.lef: $(FLOW_RESULTS)/6_final.odb flow/write_views.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	LAYOUT_ODB=$< ABSTRACT_LEF=$@ $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) flow/write_views.tcl \
	    > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1; }

$(VIEWS_DIR)/mauke_dct_%.lib: $(FLOW_RESULTS)/6_final.odb $(VIEWS_DIR)/mauke_dct_%.spef $(VIEWS_WORK)/timing.sdc \
                              flow/write_views.tcl
	LAYOUT_ODB=$< TIMING_CORNER=$* TIMING_LIBS="$(call corner_libs,$*)" TIMING_SDC=$(word 3,$^) \
	TIMING_SPEF=$(word 2,$^) TIMING_LIB=$@ $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) flow/write_views.tcl \
	    > $(VIEWS_WORK)/$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/$*.log; rm -f $@; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/$*.log || true
