# ============================================================================
# eco2.mk  Statistics length ECO (release 1.5) on the routed release 1.4 database
# ============================================================================

ECO2_BUILD   := build/eco2
ECO2_SRC     ?= $(ECO2_BUILD)/src
ECO2_PATCHES ?= eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_DESIGN   = $(ECO2_SRC).json
ECO2_CONFIG  := signoff/rxdsp_eco2.toml

.PHONY: eco2-src eco2-bench eco2-function

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The frozen sources stay as they are. The patches apply to a copy, and the
# copy's design JSON names the copied files from the project's root.
eco2-src:
	@rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	@cp -r design.json rtl tb model doc tests $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    patch -s -p1 -d $(ECO2_SRC) < $$patch || { echo "eco2-src: $$patch does not apply"; exit 1; }; \
	    echo "eco2-src: applied $$patch"; \
	done
	@python3 -c 'import json, sys; \
	    root = sys.argv[2]; d = json.load(open(root + "/design.json")); \
	    d["files"] = [root + "/" + f for f in d["files"]]; \
	    d["bench"]["files"] = [root + "/" + f for f in d["bench"]["files"]]; \
	    d["bench"]["data"] = [root + "/" + f for f in d["bench"]["data"]]; \
	    d["spec"] = root + "/" + d["spec"]; d["model"] = root + "/" + d["model"]; \
	    json.dump(d, open(sys.argv[1], "w"), indent=2)' $(ECO2_DESIGN) $(ECO2_SRC)
	@echo "eco2-src: $(ECO2_SRC) and $(ECO2_DESIGN) written"

# ----------------------------------------------------------------------------
# Function of the patched copy
# ----------------------------------------------------------------------------
# ECO2_SRC and ECO2_PATCHES from the environment give another copy, such as
# the release 1.4 RTL under the patched bench.
ECO2_OUT ?= build/signoff/eco2

eco2-bench: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) -D src=$(ECO2_SRC) -j 4 --only lock,design,bench --out $(ECO2_OUT)-bench

eco2-function: eco2-src
	$(SIGNOFF) run $(ECO2_CONFIG) -D src=$(ECO2_SRC) -j 4 --only lock,design,bench,coverage,mutants --out $(ECO2_OUT)-function

# ----------------------------------------------------------------------------
# Patch on the routed database
# ----------------------------------------------------------------------------
# The stages run in a flow folder of their own, by content digest as the
# release stages do (flow/flow.mk). Synthesis of the patched copy gives
# files.synth. The patch itself is eco2_length.v, mapped to the kit's LVT
# cells with the flow's barred cells left out.
ECO2_FLOW     := $(ECO2_BUILD)/flow
BASE_RESULTS  := $(CURDIR)/build/flow/results/asap7/rxdsp/base
ECO2_MAPPED   := $(ECO2_BUILD)/map/eco2_length.v
ECO2_LIBERTY   = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz))
ECO2_STAGE     = $(MAKE) --no-print-directory FLOW_BUILD=$(ECO2_FLOW) DESIGN_JSON=$(ECO2_DESIGN)

.PHONY: eco2-synth eco2-map eco2-patch eco2-patch-stage

eco2-synth: eco2-src
	$(ECO2_STAGE) synth

eco2-map: $(ECO2_MAPPED)

$(ECO2_MAPPED): eco/eco2_length.v
	@mkdir -p $(@D)
	@for lib in $(ECO2_LIBERTY); do zcat $$lib > $(@D)/$$(basename $$lib .gz); done
	yosys -q -l $(@D)/map.log -p "read_verilog -sv $<; synth -top eco2_length -flatten; \
	    abc $(foreach lib,$(ECO2_LIBERTY),-liberty $(@D)/$(notdir $(lib:.gz=))) -dont_use *xp* -dont_use *x1p* -script +strash;dch;amap;topo; \
	    opt_clean; stat; write_verilog -noattr $@"
	@echo "eco2-map: $$(grep -c '_ASAP7_75t_' $@) cells in $@"

eco2-patch: final eco2-synth eco2-map
	$(ECO2_STAGE) eco2-patch-stage

eco2-patch-stage:
	$(call run_stage,eco2-patch,eco/eco2.tcl $(ECO2_MAPPED) build/flow/stamps/final,Design,synth,NUM_CORES=$(BACKEND_CORES) CORNERS=fast \
	    run RUN_SCRIPT=$(CURDIR)/eco/eco2.tcl RUN_LOG_NAME_STEM=7_1_eco2_patch \
	    ECO2_START=$(BASE_RESULTS)/6_final.odb ECO2_CELLS=$(CURDIR)/$(ECO2_MAPPED) \
	    ECO2_OUT=$(FLOW_RESULTS)/7_1_eco2_patch.odb,7_1_eco2_patch.odb)

# ----------------------------------------------------------------------------
# Repairs on the routed wires
# ----------------------------------------------------------------------------
# The release flow's last stage (flow/eco_routed.tcl) runs on the patched
# database with its parasitics: one corner and one mode a session, setup,
# hold and transitions at SS and hold at FF, and one incremental route of
# the changed nets in the last session. A session with nothing to repair
# passes its database on unchanged.
ECO2_SPEF       = $(FLOW_RESULTS)/7_2_eco2_extract.spef
ECO2_ROUTED_RUN = NUM_CORES=$(BACKEND_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_routed.tcl ECO_SPEF=$(ECO2_SPEF)

.PHONY: eco2-routed eco2-final eco2-routed-stages eco2-final-stage

eco2-routed: eco2-patch
	$(ECO2_STAGE) eco2-routed-stages

eco2-routed-stages:
	$(call run_stage,eco2-extract,flow/backend.mk flow/extract.tcl,Design,eco2-patch,NUM_CORES=$(BACKEND_CORES) \
	    run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=7_2_eco2_extract \
	    EXTRACT_DB=$(FLOW_RESULTS)/7_1_eco2_patch.odb EXTRACT_SPEF=$(ECO2_SPEF),7_2_eco2_extract.spef)
	$(call run_stage,eco2-ss-func,$(ECO_ROUTED_INPUTS) constraints/rxdsp_func.sdc,Design,eco2-extract,$(ECO2_ROUTED_RUN) \
	    CORNERS=slow ECO_ROUTE=0 RUN_LOG_NAME_STEM=7_3_1_eco2_ss_func ECO_SDC=$(CURDIR)/constraints/rxdsp_func.sdc \
	    ECO_DB=$(FLOW_RESULTS)/7_1_eco2_patch.odb ECO_OUT=$(FLOW_RESULTS)/7_3_1_eco2_ss_func.odb,7_3_1_eco2_ss_func.odb)
	$(call run_stage,eco2-ss-shift,$(ECO_ROUTED_INPUTS) constraints/rxdsp_shift.sdc,Design,eco2-ss-func,$(ECO2_ROUTED_RUN) \
	    CORNERS=slow ECO_ROUTE=0 RUN_LOG_NAME_STEM=7_3_2_eco2_ss_shift ECO_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc \
	    ECO_DB=$(FLOW_RESULTS)/7_3_1_eco2_ss_func.odb ECO_OUT=$(FLOW_RESULTS)/7_3_2_eco2_ss_shift.odb,7_3_2_eco2_ss_shift.odb)
	$(call run_stage,eco2-ff-func,$(ECO_ROUTED_INPUTS) constraints/rxdsp_func.sdc,Design,eco2-ss-shift,$(ECO2_ROUTED_RUN) \
	    CORNERS=fast ECO_ROUTE=0 RUN_LOG_NAME_STEM=7_3_3_eco2_ff_func ECO_SDC=$(CURDIR)/constraints/rxdsp_func.sdc \
	    ECO_DB=$(FLOW_RESULTS)/7_3_2_eco2_ss_shift.odb ECO_OUT=$(FLOW_RESULTS)/7_3_3_eco2_ff_func.odb,7_3_3_eco2_ff_func.odb)
	$(call run_stage,eco2-ff-shift,$(ECO_ROUTED_INPUTS) constraints/rxdsp_shift.sdc,Design,eco2-ff-func,$(ECO2_ROUTED_RUN) \
	    CORNERS=fast ECO_ROUTE=1 RUN_LOG_NAME_STEM=7_3_4_eco2_ff_shift ECO_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc \
	    ECO_DB=$(FLOW_RESULTS)/7_3_3_eco2_ff_func.odb ECO_OUT=$(FLOW_RESULTS)/5_route.odb \
	    ECO_OUT_SPEF=$(FLOW_RESULTS)/7_3_4_eco2_ff_shift.spef,5_route.odb)

# The release flow's final stage on the ECO database. The SDC of the routed
# design is the release's.
eco2-final: eco2-routed
	$(ECO2_STAGE) eco2-final-stage

eco2-final-stage:
	cp $(BASE_RESULTS)/5_route.sdc $(FLOW_RESULTS)/5_route.sdc
	$(call run_stage,eco2-final,$(FINAL_INPUTS),Design,eco2-ff-shift,NUM_CORES=$(BACKEND_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)

# ----------------------------------------------------------------------------
# Views, own checks and sign-off of the ECO
# ----------------------------------------------------------------------------
# The ECO's LEF and Liberty are committed in views/eco2/, beside the release
# 1.4 views, which stay as they are. The crossing report and reset result in
# doc/ are written from the ECO's database.
ECO2_RESULTS = $(CURDIR)/$(ECO2_FLOW)/results/asap7/rxdsp/base
ECO2_NETLIST = $(ECO2_RESULTS)/6_final.v
ECO2_OWN     = OWNCHECKS_BUILD=$(CURDIR)/$(ECO2_BUILD)/ownchecks
ECO2_REPORTS = FLOW_RESULTS=$(ECO2_RESULTS) CHECKS_BUILD=$(ECO2_BUILD)/checks CONFIG=$(ECO2_CONFIG)
ECO2_OWN_CHECKS := eco2-scan-shift eco2-reset-fourstate eco2-reset-phase eco2-clock-report eco2-crossing-report \
    eco2-crossing-doc eco2-floorplan-final eco2-liberty-ports

.PHONY: eco2-views eco2-write-views eco2-signoff eco2-signoff-checks eco2-reset-result eco2-hold-buffers eco2-port-report eco2-picture $(ECO2_OWN_CHECKS)

eco2-views: eco2-final
	$(MAKE) --no-print-directory eco2-write-views

eco2-write-views:
	$(MAKE) --no-print-directory write-views VIEWS_DB=$(ECO2_RESULTS)/6_final.odb VIEWS_OUT=$(ECO2_BUILD)/views

eco2-scan-shift:
	$(ECO2_OWN) scripts/scan_shift.sh $(ECO2_NETLIST)

eco2-reset-fourstate:
	$(ECO2_OWN) scripts/reset_fourstate.sh --netlist $(ECO2_NETLIST)

eco2-reset-phase:
	$(ECO2_OWN) scripts/reset_phase.sh --netlist $(ECO2_NETLIST)

eco2-clock-report:
	$(MAKE) --no-print-directory clock-report $(ECO2_REPORTS)

eco2-crossing-report:
	$(MAKE) --no-print-directory crossing-report $(ECO2_REPORTS)

eco2-crossing-doc:
	$(MAKE) --no-print-directory crossing-doc $(ECO2_REPORTS) CROSSING_DOC=doc/crossing_report.rst

eco2-floorplan-final:
	$(MAKE) --no-print-directory floorplan-final $(ECO2_REPORTS)

eco2-liberty-ports:
	$(MAKE) --no-print-directory liberty-ports $(ECO2_REPORTS) VIEWS_DB=$(ECO2_RESULTS)/6_final.odb \
	    LIBERTY_VIEWS=$(ECO2_BUILD)/views LIBERTY_SPEF_DIR=build/signoff/eco2-full/parasitics

# Reports for the run record and the integration notes
eco2-reset-result:
	$(MAKE) --no-print-directory reset-result $(ECO2_OWN) NETLIST=$(ECO2_NETLIST)

eco2-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers $(ECO2_REPORTS)

eco2-port-report:
	$(MAKE) --no-print-directory port-report $(ECO2_REPORTS)

eco2-picture:
	$(MAKE) --no-print-directory routed-picture FLOW_BUILD=$(ECO2_FLOW)

# The sign-off command and each own check run whatever the others give, and
# any failure fails the target.
eco2-signoff: eco2-views
	$(MAKE) --no-print-directory eco2-signoff-checks

eco2-signoff-checks:
	@status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/eco2-full || status=1; \
	for check in $(ECO2_OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "eco2-signoff: $$check failed"; status=1; }; \
	done; \
	echo "eco2-signoff: sign-off command and own checks status $$status"; \
	exit $$status
