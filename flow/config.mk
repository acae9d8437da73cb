FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_256x16_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist

# DESIGN
export DESIGN_NAME = mauke_dct
export DESIGN_NICKNAME = mauke_dct
export PLATFORM = ihp-sg13g2
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc

# LIBRARIES
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# floorplan.py writes the die and core areas and the floorplan file that the hooks read.
export FLOORPLAN_DIR ?= $(WORK_HOME)/floorplan
export FLOORPLAN_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
-include $(FLOORPLAN_DIR)/floorplan.mk
export MAKE_TRACKS = $(FLOW_SCRIPTS)/hooks/tracks.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/hooks/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/hooks/post_floorplan.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_macro_place.tcl
# Rows stop this far (um) from every macro. The soft halos of the macro placer are taken out again.
export ROW_HALO = 10

# POWER GRID
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/hooks/post_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Quantizer regions and soft blockages over the routing channels come before the first global placement.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_SCRIPTS)/hooks/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/hooks/post_detail_place.tcl

# CLOCK TREE
# Liberty allows a fanout of 8, on clock nets too. A buffer distance made the register tree 0.36 ns
# longer than the builder's own spacing, so none is given.
export CTS_CLUSTER_SIZE = 8
# The router's own tree options (tools/pnr.mk) follow the cluster size. Built against the data paths, the
# derivative's tree fed the frame reciprocal gate from a size 1 leaf and took that branch 240 um out of
# the way (run R59).
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) $(TREE_ARGS)
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/hooks/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/hooks/post_cts.tcl
# Timing is repaired in the hook, once the macro branch stands and the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC ?= $(PROJECT_DIR)/constraints/flow.sdc
# Hold into the SRAMs needs margin at every corner. The flow's own extraction reads setup about 0.45 ns
# better than sign-off's on long two-unit paths, and hold into the level buffers 0.05 ns better.
export HOLD_SLACK_MARGIN = 0.15
export SETUP_SLACK_MARGIN = 0.3
# Sign-off's slow corner extracts 12% more capacitance than the flow, and the SRAMs' outputs allow 64 fF.
export CAP_MARGIN = 20

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# FINISH
# The flow fills the rows with plain fill, which the row filler ECO replaces. Decap cells beside every row
# cell of the block and at row ends pass the kit's main DRC rules, Metal1 spacing (M1.b) included (run D09).
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
