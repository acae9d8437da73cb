VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(BUILD)/views-work
VIEW_THREADS = 4
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES = func bist shift capture
MODEL_MODES = func shift
SIGNOFF_OUT ?= $(BUILD)/signoff/mauke_dct
FINAL_RESULTS ?= $(FLOW_RESULTS)
FINAL_SPEF ?= $(FINAL_RESULTS)/6_final.spef
OPENROAD ?= openroad
STA ?= sta
DATABASE_VIEWS = $(addprefix $(VIEWS_DIR)/mauke_dct.,odb v pg.v)

# The SRAMs' fast views are characterized at -55 C, the cells' at -40 C.
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
corner_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(1).lib \
              $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_$(subst m40C,m55C,$(1)).lib)

.PHONY: views
views: $(addprefix $(VIEWS_DIR)/,mauke_dct.gds mauke_dct.lef mauke_dct.def taps.csv parasitics.txt timing.txt \
                                 ir_em/report.txt) $(DATABASE_VIEWS) $(VIEWS_WORK)/models.txt \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mauke_dct_$(corner).spef \
           $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/mauke_dct_$(mode)_$(corner).sdc) \
           $(foreach mode,$(MODEL_MODES),$(VIEWS_DIR)/mauke_dct_$(mode)_$(corner).lib))

# LAYOUT AND NETLIST
# The filled GDS. Every SRAM must be in it with shapes of its own, since the flow may leave a cell empty.
FILLED_GDS ?= $(FINAL_RESULTS)/6_final.gds
$(VIEWS_DIR)/mauke_dct.gds: $(FILLED_GDS)
	@mkdir -p $(@D)
	$(PYTHON) -c 'import sys, klayout.db as db; \
	    layout = db.Layout(); layout.read(sys.argv[1]); \
	    empty = [name for name in sys.argv[2:] if not layout.has_cell(name) or layout.cell(name).bbox().empty()]; \
	    sys.exit("SRAM cells missing or empty: " + " ".join(empty) if empty else 0)' $< $(MACROS)
	cp $< $@

$(VIEWS_DIR)/mauke_dct.def: $(FINAL_RESULTS)/6_final.def
	@mkdir -p $(@D)
	cp $< $@

# laypnr writes its database in a newer schema than OpenROAD reads, so OpenROAD reads the DEF in again
# and writes the database and both netlists.
$(DATABASE_VIEWS) &: $(VIEWS_DIR)/mauke_dct.def flow/write_database.tcl
	@mkdir -p $(VIEWS_WORK)
	LAYOUT_LEFS="$(FLOORPLAN_LEFS)" LAYOUT_DEF=$< LAYOUT_ODB=$(VIEWS_DIR)/mauke_dct.odb \
	LAYOUT_NETLIST=$(VIEWS_DIR)/mauke_dct.v LAYOUT_PG_NETLIST=$(VIEWS_DIR)/mauke_dct.pg.v \
	$(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit flow/write_database.tcl \
	    > $(VIEWS_WORK)/database.log 2>&1 || { tail -20 $(VIEWS_WORK)/database.log; rm -f $(DATABASE_VIEWS); exit 1; }

$(VIEWS_DIR)/taps.csv: $(FINAL_RESULTS)/6_final.def flow/tap_list.py
	@mkdir -p $(@D)
	$(PYTHON) flow/tap_list.py $< -o $@

# PARASITICS
# Sign-off's extraction is taken where its run read the same DEF. Otherwise each corner gets the
# flow's single extraction, and parasitics.txt says so.
SIGNOFF_PARASITICS ?= $(firstword $(wildcard $(SIGNOFF_OUT)/parasitics $(BUILD)/signoff-full/parasitics))

$(VIEWS_DIR)/mauke_dct_%.spef: $(FINAL_RESULTS)/6_final.def $(FINAL_SPEF) \
                               $(wildcard $(SIGNOFF_PARASITICS)/*.spef)
	@mkdir -p $(@D) $(VIEWS_WORK)
	@layout=$$(sha256sum $< | cut -d' ' -f1); source=$(SIGNOFF_PARASITICS)/$*.spef; \
	if [ -f "$$source" ] && grep -q "$$layout" $(SIGNOFF_PARASITICS)/../report.json; then \
	    echo "$*: sign-off extraction, $$source" > $(VIEWS_WORK)/$*.spef.source; \
	else \
	    source=$(FINAL_SPEF); \
	    echo "$*: the flow's extraction, $$source; no sign-off extraction of this layout" \
	        > $(VIEWS_WORK)/$*.spef.source; \
	fi; \
	cat $(VIEWS_WORK)/$*.spef.source; cp $$source $@

$(VIEWS_DIR)/parasitics.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/mauke_dct_$(corner).spef)
	cat $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(corner).spef.source) > $@

# CONSTRAINTS
# A session on the layout runs a mode's own constraints, as sign-off does, and notes the register
# that each clock's port delays count from. The written SDC names those registers, so it sources
# nothing. It is timed on the layout again, and read back on the views alone.
view_timing = TIMING_LIBS="$(call corner_libs,$(2))" TIMING_SPEF=$(VIEWS_DIR)/mauke_dct_$(2).spef \
              TIMING_SLACKS=$(VIEWS_WORK)/$(1)_$(2).$(3).slacks
run_session = > $(VIEWS_WORK)/$(1)_$(2).$(3).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(1)_$(2).$(3).log; rm -f $(4); exit 1; }

define mode_corner
$(VIEWS_WORK)/$(1)_$(2).references: $(VIEWS_DIR)/mauke_dct.odb $(VIEWS_DIR)/mauke_dct_$(2).spef \
                                    $(wildcard constraints/*.sdc) flow/view_timing.tcl
	@mkdir -p $(VIEWS_WORK)
	rm -f $$@
	$(call view_timing,$(1),$(2),original) LAYOUT_ODB=$(VIEWS_DIR)/mauke_dct.odb TIMING_SDC=constraints/$(1).sdc \
	TIMING_REFERENCES=$$@ $(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit flow/view_timing.tcl \
	    $(call run_session,$(1),$(2),original,$$@)

$(VIEWS_DIR)/mauke_dct_$(1)_$(2).sdc: $(VIEWS_WORK)/$(1)_$(2).references flow/write_sdc.py
	$(PYTHON) flow/write_sdc.py constraints/$(1).sdc --references $$< --corner $(2) -o $$@

$(VIEWS_WORK)/$(1)_$(2).written.slacks: $(VIEWS_DIR)/mauke_dct_$(1)_$(2).sdc $(VIEWS_DIR)/mauke_dct.odb
	$(call view_timing,$(1),$(2),written) LAYOUT_ODB=$(VIEWS_DIR)/mauke_dct.odb TIMING_SDC=$$< \
	$(OPENROAD) -no_splash -no_init -threads $(VIEW_THREADS) -exit flow/view_timing.tcl \
	    $(call run_session,$(1),$(2),written,$$@)

$(VIEWS_WORK)/$(1)_$(2).readback.slacks: $(VIEWS_DIR)/mauke_dct_$(1)_$(2).sdc $(VIEWS_DIR)/mauke_dct.v
	$(call view_timing,$(1),$(2),readback) TIMING_NETLIST=$(VIEWS_DIR)/mauke_dct.v TIMING_SDC=$$< \
	$(STA) -no_splash -threads $(VIEW_THREADS) -exit flow/view_timing.tcl $(call run_session,$(1),$(2),readback,$$@)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call mode_corner,$(mode),$(corner)))))

# The original session writes its slacks beside the references.
TIMING_RESULTS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
                     $(foreach kind,references written.slacks readback.slacks,$(VIEWS_WORK)/$(mode)_$(corner).$(kind))))

$(VIEWS_DIR)/timing.txt: $(TIMING_RESULTS) flow/timing_table.py
	$(PYTHON) flow/timing_table.py --work $(VIEWS_WORK) --report $(SIGNOFF_OUT)/report.json \
	    --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) -o $@

# ABSTRACT AND TIMING MODELS
# laypnr reads its own database, not the hand-off one. The abstract is checked against the die, keep-out
# and pins that the fill stage lists, and read once in OpenROAD.
$(VIEWS_DIR)/mauke_dct.lef: $(FINAL_RESULTS)/6_final.odb $(FILL_DIR)/objects.txt flow/write_views.tcl \
                            flow/check_abstract.py flow/read_abstract.tcl
	@mkdir -p $(@D) $(VIEWS_WORK)
	LAYOUT_ODB=$< ABSTRACT_LEF=$@ $(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) flow/write_views.tcl \
	    > $(VIEWS_WORK)/abstract.log 2>&1 || { tail -20 $(VIEWS_WORK)/abstract.log; rm -f $@; exit 1; }
	$(PYTHON) flow/check_abstract.py $@ --objects $(FILL_DIR)/objects.txt || { rm -f $@; exit 1; }
	TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef ABSTRACT_LEF=$@ $(OPENROAD) -no_splash -no_init -exit flow/read_abstract.tcl \
	    > $(VIEWS_WORK)/abstract_read.log 2>&1 || { tail -5 $(VIEWS_WORK)/abstract_read.log; rm -f $@; exit 1; }
	@tail -1 $(VIEWS_WORK)/abstract_read.log

# Each call writes one corner's timing model for one mode. A session with several corners loaded gives
# every model the slow corner's clock-to-output, so each corner gets a session of its own. The models
# are written without set_driving_cell, which would add the driver's delay to every arc.
define model
$(VIEWS_WORK)/$(1)_$(2).model.sdc: $(VIEWS_DIR)/mauke_dct_$(1)_$(2).sdc
	grep -v '^set_driving_cell' $$< > $$@

$(VIEWS_DIR)/mauke_dct_$(1)_$(2).lib: $(FINAL_RESULTS)/6_final.odb $(VIEWS_DIR)/mauke_dct_$(2).spef \
                                      $(VIEWS_WORK)/$(1)_$(2).model.sdc flow/write_views.tcl
	LAYOUT_ODB=$(FINAL_RESULTS)/6_final.odb TIMING_LIBRARY=mauke_dct_$(1)_$(2) TIMING_LIBS="$(call corner_libs,$(2))" \
	TIMING_SDC=$(VIEWS_WORK)/$(1)_$(2).model.sdc TIMING_SPEF=$(VIEWS_DIR)/mauke_dct_$(2).spef TIMING_LIB=$$@ \
	$(LAYPNR) -exit -no_init -threads $(VIEW_THREADS) flow/write_views.tcl > $(VIEWS_WORK)/$(1)_$(2).model.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)_$(2).model.log; rm -f $$@; exit 1; }
	@grep -E '^worst slack' $(VIEWS_WORK)/$(1)_$(2).model.log || true

$(VIEWS_WORK)/$(1)_$(2).model.check: $(VIEWS_DIR)/mauke_dct_$(1)_$(2).lib $(VIEWS_DIR)/mauke_dct_$(1)_$(2).sdc \
                                     $(VIEWS_DIR)/mauke_dct.v flow/model_check.tcl
	MODEL_LIB=$(VIEWS_DIR)/mauke_dct_$(1)_$(2).lib MODEL_SDC=$(VIEWS_DIR)/mauke_dct_$(1)_$(2).sdc \
	MODEL_NETLIST=$(VIEWS_DIR)/mauke_dct.v MODEL_WRAPPER=$(VIEWS_WORK)/$(1)_$(2).wrapper.v MODEL_RESULT=$$@ \
	$(STA) -no_splash -threads $(VIEW_THREADS) -exit flow/model_check.tcl > $(VIEWS_WORK)/$(1)_$(2).check.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/$(1)_$(2).check.log; rm -f $$@; exit 1; }
endef
$(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call model,$(mode),$(corner)))))

# Each model is read once more at the top of a wrapper with the written constraints' clocks.
$(VIEWS_WORK)/models.txt: $(foreach mode,$(MODEL_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(mode)_$(corner).model.check))
	cat $^ > $@
	@cat $@

# IR DROP AND ELECTROMIGRATION
# Sign-off's grid analysis at the workload's power, with the pads' currents, the pictures and the
# worst elements by layer, each also at the grid basis (GRID_SCALE times that power). The block's
# electromigration figures come from balanced currents (make check-em-balanced), with the grid model's
# (make em-model) and sign-off's own beside them. The specification's limit is 70% at 1.25 times peak,
# which the grid basis covers.
EM_REQUIRED = 0.70
EM_REQUIRED_SCALE = 1.25
EM_BALANCED_DIR ?= $(BUILD)/checks/em-balanced

$(VIEWS_DIR)/ir_em/report.txt: $(SIGNOFF_OUT)/ir/VDD.voltage.csv $(SIGNOFF_OUT)/ir/VSS.voltage.csv \
                               $(SIGNOFF_OUT)/report.json $(FINAL_RESULTS)/6_final.def $(SIGNOFF_CONFIG) \
                               $(EM_MODEL_DIR)/em/VDD.current.csv $(EM_MODEL_DIR)/em/VSS.current.csv \
                               $(EM_MODEL_DIR)/rows.def $(EM_BALANCED_DIR)/elements.csv signoff/ir_em_report.py \
                               signoff/check_em.py
	$(PYTHON) signoff/ir_em_report.py --ir $(SIGNOFF_OUT)/ir --report $(SIGNOFF_OUT)/report.json \
	    --config $(SIGNOFF_CONFIG) --def $(FINAL_RESULTS)/6_final.def --model-ir $(EM_MODEL_DIR)/em \
	    --model-def $(EM_MODEL_DIR)/rows.def --balanced $(EM_BALANCED_DIR)/elements.csv \
	    --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --cell-lef $(filter-out %_tech.lef,$(FLOORPLAN_LEFS)) \
	    --scale $(GRID_SCALE) --em-limit $(GRID_EM_LIMIT) --em-required $(EM_REQUIRED) \
	    --em-required-scale $(EM_REQUIRED_SCALE) --drop-limit $(GRID_DROP_LIMIT_PCT) -o $(@D) > /dev/null
