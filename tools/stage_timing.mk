# STAGE TIMING
# An ECO stage that sources flow/eco/stage_timing.tcl needs $(STAGE_TIMING_ENV) in its environment. The
# procs write the layout from the stage's laypnr session and run the extraction and the timing in
# OpenROAD sessions, as sign-off does. laypnr serves for neither: its routed database keeps the cut
# resistances of the platform's setRC.tcl, a tenth of the LEF's, its own extraction read 6 to 10 ps off
# sign-off's even with the LEF's values, and it lacks OpenSTA's analysis commands that sign-off uses.
# Each session takes one thread, and at most STAGE_TIMING_JOBS run at once.
STAGE_TIMING_SESSION = openroad -no_splash -no_init -threads 1 -exit
STAGE_TIMING_JOBS = 4
STAGE_TIMING_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
STAGE_TIMING_ENV = STAGE_TIMING_SESSION="$(STAGE_TIMING_SESSION)" STAGE_TIMING_JOBS=$(STAGE_TIMING_JOBS) \
    STAGE_TIMING_LEFS="$(FLOORPLAN_LEFS)" STAGE_TIMING_RULES=$(STAGE_TIMING_RULES) STAGE_TIMING_ROOT=$(CURDIR) \
    STAGE_TIMING_MODES="$(foreach mode,$(VIEW_MODES),$(mode) $(abspath constraints/$(mode).sdc))" \
    STAGE_TIMING_CORNERS="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(call corner_libs,$(corner))})"

# Both procs on their own, in a laypnr session on a routed database (the ECO's unless set).
STAGE_TIMING_START ?= $(ECO_RESULTS)/6_final.odb
STAGE_TIMING_OUT ?= $(abspath $(BUILD)/stage-timing)

.PHONY: stage-timing
stage-timing:
	@test -f $(STAGE_TIMING_START) || { echo "no routed database $(STAGE_TIMING_START)"; exit 1; }
	mkdir -p $(STAGE_TIMING_OUT)
	echo "read_db $(STAGE_TIMING_START); source $(abspath flow/eco/stage_timing.tcl);" \
	    "stage_parasitics $(STAGE_TIMING_OUT); stage_timing $(STAGE_TIMING_OUT)" > $(STAGE_TIMING_OUT)/run.tcl
	$(STAGE_TIMING_ENV) $(LAYPNR) -exit -no_init -threads 1 $(STAGE_TIMING_OUT)/run.tcl \
	    > $(STAGE_TIMING_OUT)/stage_timing.log 2>&1 || { tail -30 $(STAGE_TIMING_OUT)/stage_timing.log; exit 1; }
	grep '^Stage' $(STAGE_TIMING_OUT)/stage_timing.log
