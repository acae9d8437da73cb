# ROW FILLER ECO
# laypnr runs flow/row_fill.tcl on the flow's routed database (release 3.1's, held by its DEF's SHA-256),
# which swaps the rows' filler cells and saves the result as the routed database of the flow variant
# rows. The flow's last stages then write that variant's final database, DEF, netlist, parasitics and
# GDS, and the fill stage takes its DEF and GDS.
ROWS_WORK = $(abspath $(BUILD)/rows/flow)
ROWS_RESULTS = $(ROWS_WORK)/results/ihp-sg13g2/mauke_dct/rows
ROWS_THREADS = 4
ROW_FILL_SPACE = 0.22
ROW_FILL_FILLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
ROW_FILL_DECAPS = sg13g2_decap_8 sg13g2_decap_4
ROW_CELLS = $(abspath $(BUILD))/rows/cell_layers.tsv

ROWS_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROWS_WORK) \
    FLOW_VARIANT=rows FLOORPLAN_DIR=$(FLOW_FLOORPLAN) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ROWS_THREADS) \
    PDK_ROOT=$(PDK_ROOT)

STAMP_INPUTS_cells = flow/cell_layers.py
$(ROW_CELLS): $(call content_stamp,cells)
	@mkdir -p $(@D)
	$(FILL_PYTHON) flow/cell_layers.py --gds $(CELL_GDS) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef --out $@ \
	    $(ROW_FILL_FILLS) $(ROW_FILL_DECAPS) > /dev/null

# HOLD ECO
# Where HOLD_LINKS names a list of short shift links, laypnr runs flow/hold_eco.tcl on the flow's routed
# database, which puts a delay cell in front of each link's SCD pin, and the row filler ECO starts from
# its result. Without a list it starts from the flow's database.
HOLD_ECO_DIR = $(abspath $(BUILD))/hold-eco
HOLD_ECO_OUT = $(HOLD_ECO_DIR)/hold_eco.odb
HOLD_ECO_CELL = sg13g2_dlygate4sd1_1
HOLD_ECO_WINDOW = 1
ROWS_START = $(if $(HOLD_LINKS),$(HOLD_ECO_OUT),$(FLOW_RESULTS)/6_final.odb)

STAMP_INPUTS_hold_eco = $(FLOW_RESULTS)/6_final.odb flow/hold_eco.tcl flow/hooks/fastroute.tcl $(HOLD_LINKS)
$(call content_stamp,hold_eco): $(FLOW_RESULTS)/6_final.odb

$(HOLD_ECO_OUT): $(call content_stamp,hold_eco)
	rm -rf $(HOLD_ECO_DIR)
	mkdir -p $(HOLD_ECO_DIR)
	[ "$$(sed -n 's/^# base //p' $(HOLD_LINKS))" = "$$(sha256sum < $(FLOW_RESULTS)/6_final.def | cut -d' ' -f1)" ] \
	    || { echo "hold ECO: $(HOLD_LINKS) was taken from another layout than $(FLOW_RESULTS)/6_final.def"; exit 1; }
	HOLD_ECO_START=$(FLOW_RESULTS)/6_final.odb HOLD_ECO_OUT=$(HOLD_ECO_DIR)/new.odb HOLD_ECO_REPORT=$(HOLD_ECO_DIR)/drc.rpt \
	HOLD_ECO_LIBS="$(call corner_libs,fast_1p32V_m40C)" HOLD_ECO_LINKS=$(abspath $(HOLD_LINKS)) \
	HOLD_ECO_CELL=$(HOLD_ECO_CELL) HOLD_ECO_WINDOW=$(HOLD_ECO_WINDOW) HOLD_ECO_FILL_CELLS="sg13g2_fill_1 sg13g2_fill_2" \
	MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    $(LAYPNR) -exit -no_init -threads $(ROWS_THREADS) flow/hold_eco.tcl > $(HOLD_ECO_DIR)/hold_eco.log 2>&1 \
	    || { tail -20 $(HOLD_ECO_DIR)/hold_eco.log; exit 1; }
	grep '^hold ECO' $(HOLD_ECO_DIR)/hold_eco.log
	mv $(HOLD_ECO_DIR)/new.odb $@

STAMP_INPUTS_rows = $(ROWS_START) $(FLOW_RESULTS)/6_final.sdc flow/row_fill.tcl $(ROW_CELLS)
$(call content_stamp,rows): $(ROWS_START) $(ROW_CELLS)

$(ROWS_RESULTS)/5_route.odb: $(call content_stamp,rows)
	rm -rf $(ROWS_WORK)
	mkdir -p $(ROWS_RESULTS) $(ROWS_WORK)/logs/ihp-sg13g2/mauke_dct/rows
	ROW_FILL_START=$(ROWS_START) ROW_FILL_OUT=$(ROWS_RESULTS)/row_fill.odb \
	ROW_FILL_REPORT=$(ROWS_RESULTS)/row_fill.tsv ROW_FILL_CELLS=$(ROW_CELLS) ROW_FILL_SPACE=$(ROW_FILL_SPACE) \
	ROW_FILL_FILLS="$(ROW_FILL_FILLS)" ROW_FILL_DECAPS="$(ROW_FILL_DECAPS)" \
	    $(LAYPNR) -exit -no_init -threads $(ROWS_THREADS) flow/row_fill.tcl > $(ROWS_RESULTS)/row_fill.log 2>&1 \
	    || { tail -20 $(ROWS_RESULTS)/row_fill.log; exit 1; }
	grep '^row fill' $(ROWS_RESULTS)/row_fill.log
	cp $(FLOW_RESULTS)/6_final.sdc $(ROWS_RESULTS)/5_route.sdc
	mv $(ROWS_RESULTS)/row_fill.odb $@

$(ROWS_RESULTS)/6_final.gds: $(ROWS_RESULTS)/5_route.odb
	$(ROWS_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds > $(ROWS_RESULTS)/final.log 2>&1 \
	    || { tail -20 $(ROWS_RESULTS)/final.log; exit 1; }

.PHONY: rows
rows: $(ROWS_RESULTS)/6_final.gds

$(ROWS_RESULTS)/6_final.def $(ROWS_RESULTS)/6_final.odb $(ROWS_RESULTS)/6_final.v: $(ROWS_RESULTS)/6_final.gds ;

# GRID MODEL ROWS
# The same rows refilled with fill cells alone, for the grid model of the electromigration check. The
# start is the signed-off routed database unless EM_MODEL_START names another; its decap cells are
# spacers too, so they go with the fill cells.
EM_MODEL_DIR = $(abspath $(BUILD))/checks/em-model
EM_MODEL_START ?= $(FLOW_RESULTS)/6_final.odb

$(EM_MODEL_DIR)/rows.def: $(EM_MODEL_START) flow/row_fill.tcl $(ROW_CELLS)
	mkdir -p $(EM_MODEL_DIR)
	ROW_FILL_START=$(EM_MODEL_START) ROW_FILL_OUT=$(EM_MODEL_DIR)/rows.odb \
	ROW_FILL_REPORT=$(EM_MODEL_DIR)/rows.tsv ROW_FILL_CELLS=$(ROW_CELLS) ROW_FILL_SPACE=$(ROW_FILL_SPACE) \
	ROW_FILL_FILLS="$(ROW_FILL_FILLS)" ROW_FILL_DECAPS="" \
	    $(LAYPNR) -exit -no_init -threads $(ROWS_THREADS) flow/row_fill.tcl > $(EM_MODEL_DIR)/rows.log 2>&1 \
	    || { tail -20 $(EM_MODEL_DIR)/rows.log; exit 1; }
	echo "read_db $(EM_MODEL_DIR)/rows.odb; write_def $@" > $(EM_MODEL_DIR)/write_def.tcl
	$(LAYPNR) -exit -no_init -threads $(ROWS_THREADS) $(EM_MODEL_DIR)/write_def.tcl > $(EM_MODEL_DIR)/write_def.log 2>&1 \
	    || { tail -20 $(EM_MODEL_DIR)/write_def.log; exit 1; }
