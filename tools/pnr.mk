BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
# The synthesis script and the flow read both from the environment, which a bare shell may not set.
export FLOW_HOME PDK_ROOT
LAYPNR ?= /usr/local/bin/laypnr
SYNTH_NETLIST ?= $(BUILD)/synth/mauke_dct.v
FLOW_SDC ?= constraints/flow.sdc
FLOORPLAN_ARGS ?=
PNR_THREADS = 8

# The tree is built from placement alone (laypnr's builder otherwise weighs the data paths), and laypnr's
# repair_clock_tree evens it out by skew in the clock tree hook.
TREE_ARGS = -no_timing
TREE_BALANCE_TCL = tools/hooks/tree_balance.tcl

FLOW_DIR = $(abspath $(BUILD)/flow)
FLOW_CONFIG = $(abspath flow/config.mk)
FLOW_RESULTS = $(FLOW_DIR)/results/ihp-sg13g2/mauke_dct/base
FLOW_FLOORPLAN = $(FLOW_DIR)/floorplan
FLOORPLAN_DEF = $(FLOW_DIR)/mauke_dct.floorplan.def
PLACED_DEF = $(FLOW_DIR)/mauke_dct.placed.def

PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOORPLAN_LEFS = $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
              $(foreach m,1P_256x32 2P_256x16 1P_64x64 2P_256x32,$(SRAM_LEF)/RM_IHPSG13_$(m)_c2_bm_bist.lef)

# The gatesyn netlist and the flow SDC take the place of the flow's own synthesis results. -o keeps the
# flow from remaking them, and also from seeing a new netlist, so the run folder is cleared whenever the
# netlist or a flow source changes.
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_DIR) FLOORPLAN_DIR=$(FLOW_FLOORPLAN) \
       OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(PNR_THREADS) PDK_ROOT=$(PDK_ROOT) \
       TREE_ARGS="$(TREE_ARGS)" TREE_BALANCE_TCL=$(abspath $(TREE_BALANCE_TCL)) \
       SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) LAYOUT_SDC=$(abspath $(FLOW_SDC)) \
       -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

.PHONY: floorplan place placed-def cts grt route finish layout-images

# The scripts that write the hand-off views and the timing record are no part of the layout.
VIEW_SOURCES = flow/write_views.tcl flow/tap_list.py flow/write_sdc.py flow/view_timing.tcl flow/write_database.tcl \
               flow/timing_table.py flow/model_check.tcl flow/timing_session.tcl flow/report_paths.tcl \
               flow/report_clock_tree.tcl flow/check_abstract.py flow/read_abstract.tcl flow/capture_paths.tcl \
               flow/worst_paths.py
FILL_SOURCES = flow/fill.py flow/fill_objects.tcl flow/density_table.py flow/fill_boxes.py flow/fill_parasitics.tcl \
               flow/fill_spef.py flow/fill_power.tcl flow/fill_table.py flow/fill_image.py
ROW_SOURCES = flow/row_fill.tcl flow/cell_layers.py flow/filler_density.py flow/decap_trial.py flow/gds_digest.py \
              flow/decap_cap.py flow/row_image.py flow/test_enable_eco.tcl flow/mask_xor.py flow/hold_eco.tcl
RECORD_SOURCES = flow/test_enable_record.tcl flow/test_enable_table.py flow/em_network.py flow/region_density.py flow/drop_trace.py \
                 flow/path_compare.tcl flow/path_compare.py flow/clock_trace.tcl flow/clock_trace.py flow/hold_links.tcl
FLOW_SOURCES = $(filter-out $(VIEW_SOURCES) $(FILL_SOURCES) $(ROW_SOURCES) $(RECORD_SOURCES),$(wildcard flow/*.mk flow/*.py flow/*.tcl flow/hooks/*.tcl constraints/*.sdc))

# The floorplan's arguments count as an input, since the derivative's differ.
FLOW_ARGS = $(STAMP_DIR)/flow-args.txt
$(FLOW_ARGS): FORCE
	@mkdir -p $(@D)
	@echo "$(FLOORPLAN_ARGS) | $(TREE_ARGS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

STAMP_INPUTS_flow = $(SYNTH_NETLIST) $(FLOW_SOURCES) $(FLOW_ARGS) $(TREE_BALANCE_TCL)
$(call content_stamp,flow): $(SYNTH_NETLIST) $(FLOW_ARGS)

$(FLOW_RESULTS)/1_2_yosys.v: $(call content_stamp,flow)
	rm -rf $(FLOW_DIR)
	mkdir -p $(FLOW_RESULTS) $(FLOW_FLOORPLAN)
	python3 flow/floorplan.py --lef $(FLOORPLAN_LEFS) --netlist $(SYNTH_NETLIST) $(FLOORPLAN_ARGS) \
	  --tcl $(FLOW_FLOORPLAN)/floorplan.tcl --make $(FLOW_FLOORPLAN)/floorplan.mk --grid-make $(FLOW_FLOORPLAN)/grid.mk \
	  > $(FLOW_FLOORPLAN)/floorplan.log 2>&1; status=$$?; cat $(FLOW_FLOORPLAN)/floorplan.log; exit $$status
	echo "source $(abspath $(FLOW_SDC))" > $(FLOW_RESULTS)/1_2_yosys.sdc
	cp $(SYNTH_NETLIST) $@

floorplan: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) floorplan

# Global placement leaves repair buffers inside the keep-out, so the layout is legalized before it is checked.
place: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) place

# signoff --early and the floorplan check read the layout as DEF.
placed-def: place
	for stage in 2_floorplan:$(FLOORPLAN_DEF) 3_place:$(PLACED_DEF); do \
	  echo "read_db $(FLOW_RESULTS)/$${stage%%:*}.odb; write_def $${stage#*:}" > $(FLOW_DIR)/write_def.tcl; \
	  $(LAYPNR) -exit -no_init -threads $(PNR_THREADS) $(FLOW_DIR)/write_def.tcl || exit 1; \
	done

# Each later stage saves its database in the results folder, and finish also writes 6_final.def and
# 6_final.gds there.
cts grt route finish: $(FLOW_RESULTS)/1_2_yosys.v
	$(ORFS) $@

# Pictures of the flow's placed layout and of the final routed one, drawn by OpenROAD from the DEF files.
# The placed one shows the quantizers, the decision, the read-out and the counters in colour.
IMAGE_GROUPS = u_frame.u_quant* u_field.u_quant* u_decision* u_readout* u_frame.u_count* u_field.u_count*
draw_layout = QT_QPA_PLATFORM=offscreen LAYOUT_LEFS="$(FLOORPLAN_LEFS)" LAYOUT_DEF=$(1) LAYOUT_GROUPS="$(3)" \
              LAYOUT_IMAGE=$(FLOW_DIR)/mauke_dct.$(2).png openroad -gui -no_init -no_splash flow/save_image.tcl

.PHONY: routed-image
layout-images: placed-def routed-image
	$(call draw_layout,$(PLACED_DEF),placed,$(IMAGE_GROUPS))

routed-image:
	@mkdir -p $(FLOW_DIR)
	$(call draw_layout,$(FINAL_RESULTS)/6_final.def,routed,)

# Stage databases as DEF, for timing sessions that cannot read the router's database (make path-stages).
STAGE_RESULTS ?= $(FLOW_RESULTS)
STAGE_DEF_DIR ?= $(FLOW_DIR)/stage-defs
STAGE_NAMES ?= 3_place 4_cts 5_1_grt

.PHONY: stage-defs
stage-defs:
	@mkdir -p $(STAGE_DEF_DIR)
	for stage in $(STAGE_NAMES); do \
	  test -f $(STAGE_RESULTS)/$$stage.odb || { echo "stage-defs: no $(STAGE_RESULTS)/$$stage.odb"; exit 1; }; \
	  echo "read_db $(abspath $(STAGE_RESULTS))/$$stage.odb; write_def $(abspath $(STAGE_DEF_DIR))/$$stage.def" \
	    > $(STAGE_DEF_DIR)/write_def.tcl; \
	  $(LAYPNR) -exit -no_init -threads 1 $(STAGE_DEF_DIR)/write_def.tcl > $(STAGE_DEF_DIR)/$$stage.log 2>&1 \
	    || { tail -5 $(STAGE_DEF_DIR)/$$stage.log; exit 1; }; \
	done
