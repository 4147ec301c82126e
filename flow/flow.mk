# ============================================================================
# flow.mk  Synthesis to placement through OpenROAD-flow-scripts
# ============================================================================
FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= /opt/eda/bin/python3
FLOW_BUILD  ?= build/flow
DESIGN_JSON ?= design.json
NUM_CORES   := 4

# The platform sets DONT_USE_CELLS itself, so the project's list is given on
# the command line. DFFHQx4 and DFFLQx4 have no scan twin.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
    DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(NUM_CORES) \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

FLOW_RESULTS = $(CURDIR)/$(FLOW_BUILD)/results/asap7/rxdsp/base
FLOW_STAMPS  = $(FLOW_BUILD)/stamps

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON) 2>/dev/null)

# Synthesis reads the top, files, include folders and clocks of design.json,
# so the bench settings beside them are left out of its digest.
SYNTH_DESIGN     = $(FLOW_BUILD)/synth_design.json
SYNTH_INPUTS     = $(SYNTH_DESIGN) $(RTL_FILES) constraints/rxdsp_flow.sdc constraints/rxdsp_func.sdc
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/pins.tcl
GPLACE_INPUTS    = flow/place.tcl flow/scan_stitch.tcl flow/supply.tcl
PLACE_INPUTS     = flow/supply.tcl

# ORFS decides by file dates, which a fresh checkout resets. Each stage here
# runs only when the content of its inputs changes: the files above, its
# sections of config.mk, the command-line settings, the tool versions and
# the stage before it. The digest is kept in $(FLOW_STAMPS)/STAGE.
TOOL_VERSIONS = $(shell yosys -V 2>/dev/null; openroad -version 2>/dev/null)

# $(1) stage, $(2) input files, $(3) config.mk sections, $(4) stage before,
# $(5) ORFS targets, $(6) result
define run_stage
	@mkdir -p $(FLOW_STAMPS)
	@for input in $(2); do [ -f $$input ] || { echo "$(1): $$input is missing"; exit 1; }; done
	@digest=$$( { cat $(2); \
	    awk -v keep="$(3)" 'BEGIN { n = split(keep, k, ",") } \
	        /^# ----------/ { if (title != "") section = title; title = ""; rule = 1; next } \
	        rule && /^# / { title = substr($$0, 3); rule = 0; next } \
	        { rule = 0; title = ""; for (i = 1; i <= n; i++) if (section == k[i]) print }' flow/config.mk; \
	    echo "$(MAKEOVERRIDES) $(TOOL_VERSIONS)"; \
	    $(if $(4),cat $(FLOW_STAMPS)/$(4);) } | sha256sum | cut -c1-64 ); \
	if [ -f $(FLOW_RESULTS)/$(6) ] && [ "$$digest" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
	    echo "$(1): inputs unchanged, $(6) kept"; \
	else \
	    rm -f $(FLOW_STAMPS)/$(1); \
	    $(ORFS) $(5) && echo "$$digest" > $(FLOW_STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: synth-design synth floorplan gplace place-stage place ci-flow outline

synth-design:
	@mkdir -p $(FLOW_BUILD)
	@python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(json.dumps({k: d.get(k) for k in ("top", "files", "inc", "clocks", "platform")}, indent=1))' \
	    $(DESIGN_JSON) > $(SYNTH_DESIGN).new
	@cmp -s $(SYNTH_DESIGN).new $(SYNTH_DESIGN) && rm $(SYNTH_DESIGN).new || mv $(SYNTH_DESIGN).new $(SYNTH_DESIGN)

synth: synth-design
	$(call run_stage,synth,$(SYNTH_INPUTS),Design$(,)Synthesis,,do-yosys-canonicalize do-yosys do-1_synth,1_synth.odb)

floorplan: synth
	$(call run_stage,floorplan,$(FLOORPLAN_INPUTS),Design$(,)Floorplan$(,)Power grid,synth,do-floorplan,2_floorplan.odb)

gplace: floorplan
	$(call run_stage,gplace,$(GPLACE_INPUTS),Design$(,)Placement,floorplan,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,3_3_place_gp.odb)

place-stage: gplace
	$(call run_stage,place,$(PLACE_INPUTS),Design$(,)Placement,gplace,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,3_place.odb)

place: place-stage
	$(MAKE) --no-print-directory check-constraints check-floorplan CHECK_DB=$(FLOW_RESULTS)/3_place.odb CHECK_STAGE=detail

ci-flow: gplace
	$(MAKE) --no-print-directory check-constraints check-floorplan CHECK_DB=$(FLOW_RESULTS)/3_3_place_gp.odb CHECK_STAGE=global

# Prints the DIE_AREA and CORE_AREA lines for config.mk
outline: synth
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/outline.tcl RUN_LOG_NAME_STEM=outline

, := ,

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: check-constraints check-floorplan check-cases flow-timing flow-picture routed-picture

CHECK_DB    ?= $(FLOW_RESULTS)/3_3_place_gp.odb
CHECK_STAGE ?= global
FLOW_MODES  := func shift flow

check-constraints:
	@status=0; for mode in $(FLOW_MODES); do \
	    CHECK_DB=$(CHECK_DB) CHECK_SDC=constraints/rxdsp_$$mode.sdc CHECK_MODE=$$mode \
	        $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_$$mode \
	        > $(FLOW_BUILD)/check_constraints_$$mode.log 2>&1 || status=1; \
	    grep -E '^(PASS|FAIL|NOTE|Mode|check_constraints)' $(FLOW_BUILD)/check_constraints_$$mode.log; \
	done; exit $$status

check-floorplan:
	@CHECK_DB=$(CHECK_DB) CHECK_STAGE=$(CHECK_STAGE) SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    > $(FLOW_BUILD)/check_floorplan.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|Design|check_floorplan)' $(FLOW_BUILD)/check_floorplan.log; exit $$status

# Each check is seen to fail on a small bad input from tests/cases.
check-cases:
	@! CHECK_DB=$(CURDIR)/tests/cases/pins_wrong_side.def CHECK_STAGE=floorplan SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_pins \
	    > $(FLOW_BUILD)/case_pins.log 2>&1
	@grep -F 'FAIL pins:' $(FLOW_BUILD)/case_pins.log | grep -F 'rx_sample[0] on the east, wanted west'
	@! CHECK_DB=$(CURDIR)/tests/cases/pins_wrong_side.def CHECK_SDC=tests/cases/unmatched.sdc CHECK_MODE=case \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_constraints.tcl RUN_LOG_NAME_STEM=case_unmatched \
	    > $(FLOW_BUILD)/case_unmatched.log 2>&1
	@grep -F 'FAIL read:' $(FLOW_BUILD)/case_unmatched.log | grep -F 'rx_sampel'
	@grep -F 'FAIL unconstrained:' $(FLOW_BUILD)/case_unmatched.log | grep -F 'fr_valid'
	@echo "check-cases: 3 passed, 0 failed"

# Placed timing per clock at the slow corner, functional mode
flow-timing:
	@TIMING_DB=$(CHECK_DB) TIMING_SDC=constraints/rxdsp_func.sdc \
	    $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=timing \
	    > $(FLOW_BUILD)/timing.log 2>&1; status=$$?; \
	sed -n '/^clock /,$$p' $(FLOW_BUILD)/timing.log; exit $$status

flow-picture:
	$(PYTHON_EXE) flow/picture.py $(CHECK_DB) $(FLOW_BUILD)/rxdsp_placed.png

routed-picture:
	$(PYTHON_EXE) flow/picture.py $(FLOW_RESULTS)/6_final.odb $(FLOW_BUILD)/rxdsp_routed.png routed

# ----------------------------------------------------------------------------
# Clock tree, routing and final
# ----------------------------------------------------------------------------
.PHONY: cts hold grt route eco-func eco extract eco-vt-func eco-vt eco-ss-func eco-ss-shift eco-ff-func eco-routed final views

BACKEND_CORES := 12
CTS_INPUTS    = flow/backend.mk flow/cts.tcl flow/cts_balance.tcl flow/cts_sram.tcl flow/cts_scan_clock.tcl flow/scan_order.tcl constraints/rxdsp_flow.sdc constraints/rxdsp_func.sdc
HOLD_INPUTS   = flow/backend.mk flow/hold.tcl
GRT_INPUTS    = flow/backend.mk flow/route.tcl
ROUTE_INPUTS  = flow/backend.mk
ECO_INPUTS    = flow/backend.mk flow/eco.tcl flow/eco_clock_sinks.tcl flow/extract.tcl
ECO_ROUTED_INPUTS = flow/backend.mk flow/eco_routed.tcl flow/extract.tcl
FINAL_INPUTS  = flow/backend.mk flow/layer_rc.tcl

# The tree and setup repair see the slow corner alone, hold repair the fast
# corner alone (flow/hold.tcl gives the reason).
cts: place-stage
	$(call run_stage,cts,$(CTS_INPUTS),Design,place,NUM_CORES=$(BACKEND_CORES) CORNERS=slow do-4_1_cts,4_1_cts.odb)

hold: cts
	$(call run_stage,hold,$(HOLD_INPUTS),Design,cts,NUM_CORES=$(BACKEND_CORES) CORNERS=fast \
	    HOLD_DB=$(FLOW_RESULTS)/4_1_cts.odb HOLD_OUT=$(FLOW_RESULTS)/4_cts.odb \
	    run RUN_SCRIPT=$(CURDIR)/flow/hold.tcl RUN_LOG_NAME_STEM=4_2_hold,4_cts.odb)

grt: hold
	$(call run_stage,grt,$(GRT_INPUTS),Design,hold,NUM_CORES=$(BACKEND_CORES) CORNERS=slow do-5_1_grt,5_1_grt.odb)

route: grt
	$(call run_stage,route,$(ROUTE_INPUTS),Design,grt,NUM_CORES=$(BACKEND_CORES) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb)

# The ECO repairs hold on the routed and filled database with the fast
# corner alone, one mode a session. The func session only places its
# repairs, and the shift session routes the design again if either changed
# a cell (flow/eco.tcl gives the reason). Its database goes on to the
# extraction and swap stages below.
ECO_RUN = NUM_CORES=$(BACKEND_CORES) CORNERS=fast ECO_REPAIR=hold run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl

eco-func: route
	$(call run_stage,eco-func,$(ECO_INPUTS) constraints/rxdsp_func.sdc,Design,route,$(ECO_RUN) ECO_ROUTE=0 ECO_ROUTED= \
	    ECO_SDC=$(CURDIR)/constraints/rxdsp_func.sdc RUN_LOG_NAME_STEM=5_4_eco_func \
	    ECO_DB=$(FLOW_RESULTS)/5_3_fillcell.odb ECO_OUT=$(FLOW_RESULTS)/5_4_eco_func.odb,5_4_eco_func.odb)

eco: eco-func
	$(call run_stage,eco,$(ECO_INPUTS) constraints/rxdsp_shift.sdc,Design,eco-func,$(ECO_RUN) ECO_ROUTE=1 \
	    ECO_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc RUN_LOG_NAME_STEM=5_5_eco_shift \
	    ECO_DB=$(FLOW_RESULTS)/5_4_eco_func.odb ECO_OUT=$(FLOW_RESULTS)/5_5_eco_shift.odb \
	    ECO_ROUTED=$(FLOW_RESULTS)/5_3_fillcell.odb,5_5_eco_shift.odb)

# The swap stage reads the routed wires' parasitics, which a stage of its
# own extracts with the kit's rules (flow/extract.tcl). The flow reads
# nothing that a sign-off run wrote, so one make signoff of a clean
# checkout gives the final database.
ECO_SPEF = $(FLOW_RESULTS)/5_6_extract.spef

extract: eco
	$(call run_stage,extract,flow/backend.mk flow/extract.tcl,Design,eco,NUM_CORES=$(BACKEND_CORES) \
	    run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract \
	    EXTRACT_DB=$(FLOW_RESULTS)/5_5_eco_shift.odb EXTRACT_SPEF=$(ECO_SPEF),5_6_extract.spef)

# Hold misses left on the routed wires are mended by swapping launch
# registers to RVT (flow/eco_vt.tcl), which changes no wire. Each mode
# takes a session of its own.
ECO_VT_RUN    = NUM_CORES=$(BACKEND_CORES) CORNERS=fast run RUN_SCRIPT=$(CURDIR)/flow/eco_vt.tcl ECO_SPEF=$(ECO_SPEF)
ECO_VT_INPUTS = flow/backend.mk flow/eco_vt.tcl

eco-vt-func: extract
	$(call run_stage,eco-vt-func,$(ECO_VT_INPUTS) constraints/rxdsp_func.sdc,Design,extract,$(ECO_VT_RUN) \
	    RUN_LOG_NAME_STEM=5_7_eco_vt_func ECO_SDC=$(CURDIR)/constraints/rxdsp_func.sdc \
	    ECO_DB=$(FLOW_RESULTS)/5_5_eco_shift.odb ECO_OUT=$(FLOW_RESULTS)/5_7_eco_vt_func.odb,5_7_eco_vt_func.odb)

eco-vt: eco-vt-func
	$(call run_stage,eco-vt,$(ECO_VT_INPUTS) constraints/rxdsp_shift.sdc,Design,eco-vt-func,$(ECO_VT_RUN) \
	    RUN_LOG_NAME_STEM=5_8_eco_vt_shift ECO_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc \
	    ECO_DB=$(FLOW_RESULTS)/5_7_eco_vt_func.odb ECO_OUT=$(FLOW_RESULTS)/5_8_eco_vt_shift.odb,5_8_eco_vt_shift.odb)

# Misses that the swaps leave (setup, hold and transitions at SS, hold at
# FF) are repaired on the routed wires' parasitics, and only the nets whose
# pins changed are routed again (flow/eco_routed.tcl). Each corner and mode
# takes a session of its own. The first three only place their repairs and
# list the nets, and the last routes them and writes the database that the
# final stage reads. A session with nothing to repair passes its database
# on unchanged.
ECO_ROUTED_RUN = NUM_CORES=$(BACKEND_CORES) run RUN_SCRIPT=$(CURDIR)/flow/eco_routed.tcl ECO_SPEF=$(ECO_SPEF)

eco-ss-func: eco-vt
	$(call run_stage,eco-ss-func,$(ECO_ROUTED_INPUTS) constraints/rxdsp_func.sdc,Design,eco-vt,$(ECO_ROUTED_RUN) \
	    CORNERS=slow ECO_ROUTE=0 RUN_LOG_NAME_STEM=5_9_1_eco_ss_func ECO_SDC=$(CURDIR)/constraints/rxdsp_func.sdc \
	    ECO_DB=$(FLOW_RESULTS)/5_8_eco_vt_shift.odb ECO_OUT=$(FLOW_RESULTS)/5_9_1_eco_ss_func.odb,5_9_1_eco_ss_func.odb)

eco-ss-shift: eco-ss-func
	$(call run_stage,eco-ss-shift,$(ECO_ROUTED_INPUTS) constraints/rxdsp_shift.sdc,Design,eco-ss-func,$(ECO_ROUTED_RUN) \
	    CORNERS=slow ECO_ROUTE=0 RUN_LOG_NAME_STEM=5_9_2_eco_ss_shift ECO_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc \
	    ECO_DB=$(FLOW_RESULTS)/5_9_1_eco_ss_func.odb ECO_OUT=$(FLOW_RESULTS)/5_9_2_eco_ss_shift.odb,5_9_2_eco_ss_shift.odb)

eco-ff-func: eco-ss-shift
	$(call run_stage,eco-ff-func,$(ECO_ROUTED_INPUTS) constraints/rxdsp_func.sdc,Design,eco-ss-shift,$(ECO_ROUTED_RUN) \
	    CORNERS=fast ECO_ROUTE=0 RUN_LOG_NAME_STEM=5_9_3_eco_ff_func ECO_SDC=$(CURDIR)/constraints/rxdsp_func.sdc \
	    ECO_DB=$(FLOW_RESULTS)/5_9_2_eco_ss_shift.odb ECO_OUT=$(FLOW_RESULTS)/5_9_3_eco_ff_func.odb,5_9_3_eco_ff_func.odb)

eco-routed: eco-ff-func
	$(call run_stage,eco-routed,$(ECO_ROUTED_INPUTS) constraints/rxdsp_shift.sdc,Design,eco-ff-func,$(ECO_ROUTED_RUN) \
	    CORNERS=fast ECO_ROUTE=1 RUN_LOG_NAME_STEM=5_9_4_eco_ff_shift ECO_SDC=$(CURDIR)/constraints/rxdsp_shift.sdc \
	    ECO_DB=$(FLOW_RESULTS)/5_9_3_eco_ff_func.odb ECO_OUT=$(FLOW_RESULTS)/5_route.odb \
	    ECO_OUT_SPEF=$(FLOW_RESULTS)/5_9_4_eco_ff_shift.spef,5_route.odb)

final: eco-routed
	$(call run_stage,final,$(FINAL_INPUTS),Design,eco-routed,NUM_CORES=$(BACKEND_CORES) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,6_final.gds)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views name only their generator and database, so that two builds of
# one commit write the same files; the run and commit go in the run record.
# The crossing report document names both. The commit is the last one that
# changed the design or its flow before the database was written, so a
# database that a dirty tree built must be given its RUN_COMMIT by hand.
VIEWS_DB    ?= $(FLOW_RESULTS)/6_final.odb
RUN_NUMBER  ?=
RUN_COMMIT  ?= $(shell git log -1 --format=%h --before="$$(stat -c %y $(VIEWS_DB) 2>/dev/null)" \
    -- design.json rtl constraints flow 2>/dev/null)

VIEWS_SPEF  ?= $(VIEWS_DB:.odb=.spef)
VIEWS_OUT   ?= build/views
VIEWS_WORK   = $(VIEWS_OUT)/work
VIEWS_CORES := 4
VIEWS_STAMP  = Generated by make views from the routed database $(patsubst $(CURDIR)/%,%,$(abspath $(VIEWS_DB)))

VIEWS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(VIEWS_WORK)) \
    DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(VIEWS_CORES) run

.PHONY: write-views

views: final
	$(MAKE) --no-print-directory write-views

# write-views writes the views from VIEWS_DB as it stands, with no flow stage.
# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, so the Liberty is written from a copy of the func SDC
# without set_driving_cell. With several corners loaded the fast view gets
# the slow clock-to-output, so each corner has a session of its own. The
# kit's extraction rules have one RC corner, so both corners' SPEF are the
# one extraction of the routed wires. The arcs of the forwarded clocks read
# the parasitics again at each point of the load axis, so a corner takes
# about three minutes.
write-views:
	@for file in $(VIEWS_DB) $(VIEWS_SPEF) $(VIEWS_DB:.odb=.gds) $(VIEWS_DB:.odb=.v); do \
	    [ -f $$file ] || { echo "views: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(VIEWS_OUT) $(VIEWS_WORK)
	sed '/^[[:space:]]*set_driving_cell/d' constraints/rxdsp_func.sdc > $(VIEWS_WORK)/rxdsp_func_views.sdc
	@for corner in slow fast; do \
	    rm -f $(VIEWS_OUT)/rxdsp_$$corner.lib; \
	    VIEWS_DB=$(abspath $(VIEWS_DB)) VIEWS_SPEF=$(abspath $(VIEWS_SPEF)) \
	    VIEWS_SDC=$(abspath $(VIEWS_WORK))/rxdsp_func_views.sdc VIEWS_OUT=$(abspath $(VIEWS_OUT)) \
	    VIEWS_STAMP="$(VIEWS_STAMP)" VIEWS_LEF=$$([ $$corner = slow ] && echo 1 || echo 0) \
	        $(VIEWS_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl \
	        RUN_LOG_NAME_STEM=views_$$corner > $(VIEWS_WORK)/views_$$corner.log 2>&1; \
	    grep -E '^(Error|write_views)' $(VIEWS_WORK)/views_$$corner.log; \
	    grep -q "^write_views: done at $$corner" $(VIEWS_WORK)/views_$$corner.log || exit 1; \
	done
	cp $(VIEWS_DB:.odb=.gds) $(VIEWS_OUT)/rxdsp.gds
	cp $(VIEWS_DB:.odb=.v) $(VIEWS_OUT)/rxdsp.v
	cp $(VIEWS_SPEF) $(VIEWS_OUT)/rxdsp_slow.spef
	cp $(VIEWS_SPEF) $(VIEWS_OUT)/rxdsp_fast.spef
	cp constraints/rxdsp_func.sdc constraints/rxdsp_shift.sdc $(VIEWS_OUT)/
	@ls -l $(VIEWS_OUT)
