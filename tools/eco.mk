# TEST ENABLE ECO
# laypnr runs flow/test_enable_eco.tcl on release 3.2's routed database (rebuilt from its commit by make
# release-3.2 and held by its DEF's SHA-256), which moves the test_mode input of the clock gates' test
# enable OR onto its scan_en net and routes the two changed nets in metal. The result is the routed
# database of the flow variant test_enable, whose last stages run with release 3.2's own flow
# configuration and floorplan, so that they match the stages that wrote release 3.2.
TEST_ENABLE_WORK = $(abspath $(BUILD)/test-enable/flow)
TEST_ENABLE_RESULTS = $(TEST_ENABLE_WORK)/results/ihp-sg13g2/mauke_dct/test_enable
TEST_ENABLE_THREADS = 4
TEST_ENABLE_TOP_LAYER = Metal3

TEST_ENABLE_ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(R32_DIR)/src/flow/config.mk \
    WORK_HOME=$(TEST_ENABLE_WORK) FLOW_VARIANT=test_enable FLOORPLAN_DIR=$(R32_DIR)/build/flow/floorplan \
    OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TEST_ENABLE_THREADS) PDK_ROOT=$(PDK_ROOT)

STAMP_INPUTS_test_enable = $(R32_RESULTS)/6_final.odb $(R32_RESULTS)/6_final.sdc flow/test_enable_eco.tcl \
                           flow/hooks/fastroute.tcl
$(call content_stamp,test_enable): $(R32_RESULTS)/6_final.odb

$(TEST_ENABLE_RESULTS)/5_route.odb: $(call content_stamp,test_enable)
	rm -rf $(TEST_ENABLE_WORK)
	mkdir -p $(TEST_ENABLE_RESULTS) $(TEST_ENABLE_WORK)/logs/ihp-sg13g2/mauke_dct/test_enable
	TEST_ENABLE_START=$(R32_RESULTS)/6_final.odb TEST_ENABLE_OUT=$(TEST_ENABLE_RESULTS)/test_enable.odb \
	TEST_ENABLE_REPORT=$(TEST_ENABLE_RESULTS)/route_drc.rpt MIN_ROUTING_LAYER=Metal2 \
	MAX_ROUTING_LAYER=$(TEST_ENABLE_TOP_LAYER) \
	    $(LAYPNR) -exit -no_init -threads $(TEST_ENABLE_THREADS) flow/test_enable_eco.tcl \
	    > $(TEST_ENABLE_RESULTS)/test_enable.log 2>&1 || { tail -20 $(TEST_ENABLE_RESULTS)/test_enable.log; exit 1; }
	grep -E '^(test enable|connection|route)' $(TEST_ENABLE_RESULTS)/test_enable.log
	cp $(R32_RESULTS)/6_final.sdc $(TEST_ENABLE_RESULTS)/5_route.sdc
	mv $(TEST_ENABLE_RESULTS)/test_enable.odb $@

$(TEST_ENABLE_RESULTS)/6_final.gds: $(TEST_ENABLE_RESULTS)/5_route.odb
	$(TEST_ENABLE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds \
	    > $(TEST_ENABLE_RESULTS)/final.log 2>&1 || { tail -20 $(TEST_ENABLE_RESULTS)/final.log; exit 1; }

.PHONY: test-enable
test-enable: $(TEST_ENABLE_RESULTS)/6_final.gds

$(TEST_ENABLE_RESULTS)/6_final.def $(TEST_ENABLE_RESULTS)/6_final.odb $(TEST_ENABLE_RESULTS)/6_final.v: \
    $(TEST_ENABLE_RESULTS)/6_final.gds ;
