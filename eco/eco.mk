# ============================================================================
# eco.mk  First ECO (release 1.2) on the routed release 1.1 database
# ============================================================================

ECO_BUILD   := build/eco1
ECO_SRC     ?= $(ECO_BUILD)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_DESIGN   = $(ECO_SRC).json
ECO_CONFIG  := signoff/rxdsp_eco1.toml

.PHONY: eco-src eco-bench eco-function

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patches apply to a copy, and the
# copy's design JSON names the copied files from the project's root.
eco-src:
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r design.json rtl tb model doc tests $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO_SRC) < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	    echo "eco-src: applied $$patch"; \
	done
	@python3 -c 'import json, sys; \
	    root = sys.argv[2]; d = json.load(open(root + "/design.json")); \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
	    d["spec"] = root + "/" + d["spec"]; d["model"] = root + "/" + d["model"]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO_DESIGN) $(ECO_SRC)
	@echo "eco-src: $(ECO_SRC) and $(ECO_DESIGN) written"

# ----------------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------------
# ECO_SRC and ECO_PATCHES from the environment give another copy, such as
# the release 1.1 RTL under the patched bench.
ECO_OUT ?= build/signoff/eco1

eco-bench: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) -D src=$(ECO_SRC) -j 4 --only lock,design,bench --out $(ECO_OUT)-bench

eco-function: eco-src
	$(SIGNOFF) run $(ECO_CONFIG) -D src=$(ECO_SRC) -j 4 --only lock,design,bench,coverage,mutants --out $(ECO_OUT)-function

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# The stages run in a flow folder of their own, by content digest as the
# release stages do (flow/flow.mk). Synthesis of the patched copy gives
# files.synth and the names of the new registers. The patch itself is
# eco1_cancel.v, mapped to the kit's LVT cells with the flow's barred cells
# left out.
ECO_FLOW     := $(ECO_BUILD)/flow
BASE_RESULTS := $(CURDIR)/build/flow/results/asap7/rxdsp/base
ECO_MAPPED   := $(ECO_BUILD)/map/eco1_cancel.v
ECO_LIBERTY   = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))
ECO_STAGE     = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) DESIGN_JSON=$(ECO_DESIGN)

.PHONY: eco-synth eco-map eco-patch eco1-patch-stage

eco-synth: eco-src
	$(ECO_STAGE) synth

eco-map: $(ECO_MAPPED)

$(ECO_MAPPED): eco/eco1_cancel.v
	@mkdir -p $(@D)
	@for lib in $(ECO_LIBERTY); do zcat $$lib > $(@D)/$$(basename $$lib .gz); done
	yosys -q -l $(@D)/map.log -p "read_verilog -sv $<; synth -top eco1_cancel -flatten; \
	    abc $(foreach lib,$(ECO_LIBERTY),-liberty $(@D)/$(notdir $(lib:.gz=))) -dont_use *xp* -dont_use *x1p* -script +strash;dch;amap;topo; \
	    opt_clean; stat; write_verilog -noattr $@"
	@echo "eco-map: $$(grep -c '_ASAP7_75t_' $@) cells in $@"

eco-patch: final eco-synth eco-map
	$(ECO_STAGE) eco1-patch-stage

eco1-patch-stage:
	$(call run_stage,eco1-patch,eco/eco1.tcl $(ECO_MAPPED) build/flow/stamps/final,Design,synth,NUM_CORES=$(BACKEND_CORES) CORNERS=fast \
	    run RUN_SCRIPT=$(CURDIR)/eco/eco1.tcl RUN_LOG_NAME_STEM=7_1_eco1_patch \
	    ECO1_START=$(BASE_RESULTS)/6_final.odb ECO1_CELLS=$(CURDIR)/$(ECO_MAPPED) ECO1_SYNTH=$(FLOW_RESULTS)/1_2_yosys.v \
	    ECO1_OUT=$(FLOW_RESULTS)/7_1_eco1_patch.odb,7_1_eco1_patch.odb)

# Hold is repaired with the fast corner alone, one mode a session, and setup
# with the slow corner alone, as in the release flow (flow/eco.tcl gives the
# reason). A stage that finds no miss passes its database on unchanged.
ECO1_TIMING = NUM_CORES=$(BACKEND_CORES) run RUN_SCRIPT=$(CURDIR)/eco/eco1_timing.tcl

.PHONY: eco-timing eco-final eco1-timing-stages eco1-final-stage

eco-timing: eco-patch
	$(ECO_STAGE) eco1-timing-stages

eco1-timing-stages:
	$(call run_stage,eco1-hold-func,eco/eco1_timing.tcl flow/extract.tcl constraints/rxdsp_func.sdc,Design,eco1-patch,$(ECO1_TIMING) \
	    CORNERS=fast ECO1_REPAIR=hold ECO1_SDC=$(CURDIR)/constraints/rxdsp_func.sdc RUN_LOG_NAME_STEM=7_2_eco1_hold_func \
	    ECO1_DB=$(FLOW_RESULTS)/7_1_eco1_patch.odb ECO1_OUT=$(FLOW_RESULTS)/7_2_eco1_hold_func.odb \
	    ECO1_SPEF=$(FLOW_RESULTS)/7_2_eco1_hold_func_before.spef,7_2_eco1_hold_func.odb)
	$(call run_stage,eco1-hold-shift,eco/eco1_timing.tcl flow/extract.tcl constraints/rxdsp_shift.sdc,Design,eco1-hold-func,$(ECO1_TIMING) \
	    CORNERS=fast ECO1_REPAIR=hold ECO1_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc RUN_LOG_NAME_STEM=7_3_eco1_hold_shift \
	    ECO1_DB=$(FLOW_RESULTS)/7_2_eco1_hold_func.odb ECO1_OUT=$(FLOW_RESULTS)/7_3_eco1_hold_shift.odb \
	    ECO1_SPEF=$(FLOW_RESULTS)/7_3_eco1_hold_shift_before.spef,7_3_eco1_hold_shift.odb)
	$(call run_stage,eco1-setup,eco/eco1_timing.tcl flow/extract.tcl constraints/rxdsp_func.sdc,Design,eco1-hold-shift,$(ECO1_TIMING) \
	    CORNERS=slow ECO1_REPAIR=setup ECO1_SDC=$(CURDIR)/constraints/rxdsp_func.sdc RUN_LOG_NAME_STEM=7_4_eco1_setup \
	    ECO1_DB=$(FLOW_RESULTS)/7_3_eco1_hold_shift.odb ECO1_OUT=$(FLOW_RESULTS)/7_4_eco1_setup.odb \
	    ECO1_SPEF=$(FLOW_RESULTS)/7_4_eco1_setup_before.spef,7_4_eco1_setup.odb)

# Fill, then the release flow's final stage on the ECO database. The SDC of
# the routed design is the release's.
eco-final: eco-timing
	$(ECO_STAGE) eco1-final-stage

eco1-final-stage:
	$(call run_stage,eco1-fill,eco/eco1_fill.tcl,Design,eco1-setup,NUM_CORES=$(BACKEND_CORES) run RUN_SCRIPT=$(CURDIR)/eco/eco1_fill.tcl \
	    RUN_LOG_NAME_STEM=7_5_eco1_fill ECO1_DB=$(FLOW_RESULTS)/7_4_eco1_setup.odb ECO1_OUT=$(FLOW_RESULTS)/5_route.odb,5_route.odb)
	cp $(BASE_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call run_stage,eco1-final,$(FINAL_INPUTS),Design,eco1-fill,NUM_CORES=$(BACKEND_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)

# ----------------------------------------------------------------------------
# Views, own checks and sign-off of the ECO
# ----------------------------------------------------------------------------
# The ECO's LEF and Liberty are committed in views/eco1/, beside the release
# 1.1 views, which stay as they are.
ECO_RESULTS    = $(CURDIR)/$(ECO_FLOW)/results/asap7/rxdsp/base
ECO_NETLIST    = $(ECO_RESULTS)/6_final.v
ECO_OWN        = OWNCHECKS_BUILD=$(CURDIR)/$(ECO_BUILD)/ownchecks
ECO_REPORTS    = FLOW_RESULTS=$(ECO_RESULTS) CHECKS_BUILD=$(ECO_BUILD)/checks
ECO_OWN_CHECKS := eco-scan-shift eco-reset-fourstate eco-reset-phase eco-clock-report eco-crossing-report eco-floorplan-final

.PHONY: eco-views eco-write-views eco-signoff $(ECO_OWN_CHECKS)

eco-views: eco-final
	$(MAKE) --no-print-directory eco-write-views

eco-write-views:
	$(MAKE) --no-print-directory write-views VIEWS_DB=$(ECO_RESULTS)/6_final.odb VIEWS_OUT=$(ECO_BUILD)/views

eco-scan-shift:
	$(ECO_OWN) scripts/scan_shift.sh $(ECO_NETLIST)

eco-reset-fourstate:
	$(ECO_OWN) scripts/reset_fourstate.sh --netlist $(ECO_NETLIST)

eco-reset-phase:
	$(ECO_OWN) scripts/reset_phase.sh --netlist $(ECO_NETLIST)

eco-clock-report:
	$(MAKE) --no-print-directory clock-report $(ECO_REPORTS)

eco-crossing-report:
	$(MAKE) --no-print-directory crossing-report $(ECO_REPORTS)

eco-floorplan-final:
	$(MAKE) --no-print-directory floorplan-final $(ECO_REPORTS)

# The sign-off command and each own check run whatever the others give, and
# any failure fails the target.
eco-signoff: eco-views
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/eco1-full || status=1; \
	for check in $(ECO_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "eco-signoff: $$check failed"; status=1; }; \
	done; \
	echo "eco-signoff: sign-off command and own checks status $$status"; \
	exit $$status

# Picture of the new cells beside the burst controller (doc/img/rxdsp_eco1.png)
.PHONY: eco-picture

eco-picture:
	@mkdir -p $(ECO_BUILD)/picture
	$(PYTHON_EXE) eco/eco1_picture.py $(ECO_RESULTS)/6_final.odb $(ECO_BUILD)/picture/rxdsp_eco1.png
