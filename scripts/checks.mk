# ============================================================================
# checks.mk  Clock, crossing and final floorplan reports
# ============================================================================
FLOW_HOME    ?= /opt/orfs/flow
PYTHON_EXE   ?= /opt/eda/bin/python3
DESIGN_JSON  ?= design.json
FLOW_RESULTS ?= $(CURDIR)/build/flow/results/asap7/rxdsp/base

CHECKS_BUILD   := build/owndev
CHECKS_CORES   ?= 4
REPORT_DB      ?= $(FLOW_RESULTS)/6_final.odb
REPORT_SPEF    ?= $(FLOW_RESULTS)/6_final.spef
REPORT_SDC     ?= constraints/rxdsp_func.sdc
REPORT_EARLY   ?= 0
REPORT_CORNERS := slow fast
HOLD_SDC       ?= constraints/rxdsp_flow.sdc
HOLD_SPEF      ?=
HOLD_MARGIN    ?= 10

# One openroad session with the platform loaded and one corner at most
CHECKS_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(CHECKS_BUILD) \
    DESIGN_JSON=$(abspath $(DESIGN_JSON)) NUM_CORES=$(CHECKS_CORES) run

# Inputs of a report, given to the script by environment
REPORT_INPUTS = REPORT_DB=$(abspath $(REPORT_DB)) \
    REPORT_SPEF=$(if $(REPORT_SPEF),$(abspath $(REPORT_SPEF))) REPORT_EARLY=$(REPORT_EARLY)

.PHONY: clock-report crossing-report floorplan-final own-cases

# ----------------------------------------------------------------------------
# Reports on the routed design
# ----------------------------------------------------------------------------
# A report that is not written, or a session that ends without its closing
# count, fails the target.
clock-report:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for corner in $(REPORT_CORNERS); do \
	    report=$(CHECKS_BUILD)/clock_report_$$corner.txt; rm -f $$report; \
	    $(REPORT_INPUTS) REPORT_SDC=$(REPORT_SDC) REPORT_FILE=$(CURDIR)/$$report \
	        $(CHECKS_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	        RUN_LOG_NAME_STEM=clock_report_$$corner > $(CHECKS_BUILD)/clock_report_$$corner.log 2>&1 || status=1; \
	    grep -E '^Error' $(CHECKS_BUILD)/clock_report_$$corner.log; \
	    cat $$report 2>/dev/null; \
	    grep -q '^clock_report: ' $$report 2>/dev/null || { echo "clock-report: no result at $$corner"; status=1; }; \
	    echo; \
	done; exit $$status

# The flop list at the end of each report is left to the file.
crossing-report:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for corner in $(REPORT_CORNERS); do \
	    report=$(CHECKS_BUILD)/crossing_report_$$corner.txt; rm -f $$report; \
	    $(REPORT_INPUTS) REPORT_SDC=$(REPORT_SDC) REPORT_FILE=$(CURDIR)/$$report \
	        $(CHECKS_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/crossing_report.tcl \
	        RUN_LOG_NAME_STEM=crossing_report_$$corner > $(CHECKS_BUILD)/crossing_report_$$corner.log 2>&1 || status=1; \
	    grep -E '^Error' $(CHECKS_BUILD)/crossing_report_$$corner.log; \
	    sed '/^Crossing flops by group/,$$d' $$report 2>/dev/null; \
	    grep '^crossing_report: ' $$report 2>/dev/null || { echo "crossing-report: no result at $$corner"; status=1; }; \
	    echo "crossing-report: flop list in $$report"; echo; \
	done; exit $$status

floorplan-final:
	@mkdir -p $(CHECKS_BUILD); \
	CHECK_DB=$(abspath $(REPORT_DB)) CHECK_STAGE=final SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb \
	    $(CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=floorplan_final \
	    > $(CHECKS_BUILD)/floorplan_final.log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|NOTE|Design|Error|check_floorplan)' $(CHECKS_BUILD)/floorplan_final.log; exit $$status

# ----------------------------------------------------------------------------
# Each report seen to fail on a bad input
# ----------------------------------------------------------------------------
# The reports run on the same database as above, at the slow corner. The
# lines grepped for name the bad input, so the design's own misses cannot
# stand in for them.
CASE_SCRIPT = $(REPORT_INPUTS) $(CHECKS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts

own-cases:
	@mkdir -p $(CHECKS_BUILD)
	@! REPORT_SDC=tests/cases/clock_late.sdc REPORT_FILE=$(CURDIR)/$(CHECKS_BUILD)/case_clock_late.txt \
	    $(CASE_SCRIPT)/clock_report.tcl RUN_LOG_NAME_STEM=case_clock_late > $(CHECKS_BUILD)/case_clock_late.log 2>&1
	@grep -E '^FAIL insertion: clk_div4 1[0-9]{5}\.[0-9] ps' $(CHECKS_BUILD)/case_clock_late.log
	@grep -E '^FAIL crossing: clk_rx and clk_div4, .* to [0-9]{5,}\.[0-9] ps' $(CHECKS_BUILD)/case_clock_late.log
	@! REPORT_SDC=tests/cases/crossing_cut.sdc REPORT_FILE=$(CURDIR)/$(CHECKS_BUILD)/case_crossing_cut.txt \
	    $(CASE_SCRIPT)/crossing_report.tcl RUN_LOG_NAME_STEM=case_crossing_cut > $(CHECKS_BUILD)/case_crossing_cut.log 2>&1
	@grep -F 'FAIL exceptions: 3 of' $(CHECKS_BUILD)/case_crossing_cut.log
	@grep -E '^ +set_clock_groups .*clk_div2.*clk_rx' $(CHECKS_BUILD)/case_crossing_cut.log
	@grep -E '^ +set_false_path .*-from \[get_clocks \{clk_div4\}\] .*-to \[get_clocks \{clk_rx\}\]' $(CHECKS_BUILD)/case_crossing_cut.log
	@grep -E '^ +set_multicycle_path .*u_gearbox\.fr_valid' $(CHECKS_BUILD)/case_crossing_cut.log
	@grep -E '^FAIL timed: [1-9][0-9]* of' $(CHECKS_BUILD)/case_crossing_cut.log
	@! CROSSING_OMIT_GROUP="phase and gain codes" REPORT_SDC=$(REPORT_SDC) REPORT_FILE=$(CURDIR)/$(CHECKS_BUILD)/case_unlisted.txt \
	    $(CASE_SCRIPT)/crossing_report.tcl RUN_LOG_NAME_STEM=case_unlisted > $(CHECKS_BUILD)/case_unlisted.log 2>&1
	@grep -F 'FAIL groups: 11 crossing flops in no crossing group' $(CHECKS_BUILD)/case_unlisted.log
	@grep -F 'unlisted clk_div2>clk_div4 u_adapt.code_phase' $(CHECKS_BUILD)/case_unlisted.log
	@! CHECK_DB=$(CURDIR)/tests/cases/final_routed_bad.def CHECK_STAGE=final SYNTH_DB=$(FLOW_RESULTS)/1_synth.odb \
	    $(CHECKS_RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=case_final \
	    > $(CHECKS_BUILD)/case_final.log 2>&1
	@grep -F 'FAIL keepout: 1 signal nets routed inside on M1 to M7 corner_net' $(CHECKS_BUILD)/case_final.log
	@grep -F 'FAIL keepout: 1 pins on M1 to M7 inside clk_rx' $(CHECKS_BUILD)/case_final.log
	@grep -F 'FAIL layers: 1 signal nets above M7' $(CHECKS_BUILD)/case_final.log
	@grep -F 'FAIL vt: SLVT on 66.7% of 3 cells' $(CHECKS_BUILD)/case_final.log
	@echo "own-cases: 4 passed, 0 failed"

# ----------------------------------------------------------------------------
# Crossing report document
# ----------------------------------------------------------------------------
# Written from the two corner reports of crossing-report, which must be newer
# than the database that they name.
CROSSING_DOC ?= $(CHECKS_BUILD)/crossing_report.rst

.PHONY: crossing-doc liberty-ports handoff-cases

crossing-doc:
	$(PYTHON) scripts/crossing_doc.py --slow $(CHECKS_BUILD)/crossing_report_slow.txt \
	    --fast $(CHECKS_BUILD)/crossing_report_fast.txt --config $(CONFIG) --sdc $(REPORT_SDC) \
	    --run "$(RUN_NUMBER)" --commit "$(RUN_COMMIT)" --out $(CROSSING_DOC)

# ----------------------------------------------------------------------------
# Liberty views against the full routed timing
# ----------------------------------------------------------------------------
# Each corner's Liberty is compared with a full timing of the routed design
# at that corner alone, in func mode, with the sign-off run's parasitics.
LIBERTY_VIEWS    ?= $(VIEWS_OUT)
LIBERTY_SPEF_DIR ?= build/signoff/full/parasitics
LIBERTY_CORNERS  := slow:SS fast:FF

LIBERTY_INPUTS = LIBERTY_DB=$(abspath $(VIEWS_DB)) LIBERTY_SDC=constraints/rxdsp_func.sdc

# OpenSTA's own reader must build the cell from the file, because the port
# check reads the tables as text. LIBERTY_READ takes the file name, and its
# output is piped to openroad.
LIBERTY_READ = printf 'read_liberty %s\nputs "liberty-read: [llength [get_lib_cells */rxdsp]] cell rxdsp"\nexit\n'

liberty-ports:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for pair in $(LIBERTY_CORNERS); do \
	    corner=$${pair%%:*}; name=$${pair##*:}; \
	    $(LIBERTY_READ) $(abspath $(LIBERTY_VIEWS))/rxdsp_$$corner.lib | openroad -no_init -no_splash \
	        > $(CHECKS_BUILD)/liberty_read_$$corner.log 2>&1; \
	    grep -q '^liberty-read: 1 cell rxdsp' $(CHECKS_BUILD)/liberty_read_$$corner.log \
	        && echo "liberty-ports: rxdsp_$$corner.lib read by OpenSTA as cell rxdsp" \
	        || { echo "liberty-ports: OpenSTA does not read rxdsp_$$corner.lib"; grep -E '^\[?(Error|ERROR)' $(CHECKS_BUILD)/liberty_read_$$corner.log; status=1; }; \
	    report=$(CHECKS_BUILD)/liberty_ports_$$corner.txt; rm -f $$report; \
	    $(LIBERTY_INPUTS) LIBERTY_SPEF=$(abspath $(LIBERTY_SPEF_DIR))/$$name.spef \
	    LIBERTY_FILE=$(abspath $(LIBERTY_VIEWS))/rxdsp_$$corner.lib LIBERTY_REPORT=$(CURDIR)/$$report \
	        $(CHECKS_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/liberty_ports.tcl \
	        RUN_LOG_NAME_STEM=liberty_ports_$$corner > $(CHECKS_BUILD)/liberty_ports_$$corner.log 2>&1 || status=1; \
	    grep -E '^Error' $(CHECKS_BUILD)/liberty_ports_$$corner.log; \
	    sed '/^Arcs by port/,$$d' $$report 2>/dev/null; \
	    grep '^liberty_ports: ' $$report 2>/dev/null || { echo "liberty-ports: no result at $$corner"; status=1; }; \
	    echo "liberty-ports: arcs by port in $$report"; echo; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Hand-off checks seen to fail on a bad input
# ----------------------------------------------------------------------------
# The document generator refuses a cut report. The port check refuses the
# fast Liberty against the slow timing, as a view written with both corners
# loaded would be, and a slow Liberty that lost one fr_ arc and had another
# shifted. OpenSTA's reader refuses a Liberty cut short.
handoff-cases:
	@mkdir -p $(CHECKS_BUILD)
	@rm -f $(CHECKS_BUILD)/case_crossing_doc.rst
	@! $(PYTHON) scripts/crossing_doc.py --slow tests/cases/crossing_report_cut.txt \
	    --fast tests/cases/crossing_report_cut.txt --config $(CONFIG) --sdc $(REPORT_SDC) \
	    --run case --commit case --out $(CHECKS_BUILD)/case_crossing_doc.rst > $(CHECKS_BUILD)/case_crossing_doc.log 2>&1
	@grep -F "crossing_report_cut.txt line 41: unparsed line 'gearbox word and flags" $(CHECKS_BUILD)/case_crossing_doc.log
	@grep -F "crossing_report_cut.txt: no section 'clk_rx to clk_div4'" $(CHECKS_BUILD)/case_crossing_doc.log
	@grep -F "crossing_report_cut.txt: no closing count" $(CHECKS_BUILD)/case_crossing_doc.log
	@[ ! -e $(CHECKS_BUILD)/case_crossing_doc.rst ]
	@! $(LIBERTY_INPUTS) LIBERTY_SPEF=$(abspath $(LIBERTY_SPEF_DIR))/SS.spef \
	    LIBERTY_FILE=$(abspath $(LIBERTY_VIEWS))/rxdsp_fast.lib LIBERTY_REPORT=$(CURDIR)/$(CHECKS_BUILD)/case_liberty_swapped.txt \
	    $(CHECKS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/liberty_ports.tcl \
	    RUN_LOG_NAME_STEM=case_liberty_swapped > $(CHECKS_BUILD)/case_liberty_swapped.log 2>&1
	@grep -E '^Liberty +.*rxdsp_fast\.lib \(rxdsp_fast\)' $(CHECKS_BUILD)/case_liberty_swapped.log
	@grep -E '^FAIL rx_sample: [1-9][0-9]* arcs over their bound' $(CHECKS_BUILD)/case_liberty_swapped.log
	@grep -E '^FAIL apb_out: [1-9][0-9]* arcs over their bound' $(CHECKS_BUILD)/case_liberty_swapped.log
	@sed -f tests/cases/liberty_fr_bad.sed $(LIBERTY_VIEWS)/rxdsp_slow.lib > $(CHECKS_BUILD)/case_liberty_fr.lib
	@! cmp -s $(LIBERTY_VIEWS)/rxdsp_slow.lib $(CHECKS_BUILD)/case_liberty_fr.lib
	@! $(LIBERTY_INPUTS) LIBERTY_SPEF=$(abspath $(LIBERTY_SPEF_DIR))/SS.spef \
	    LIBERTY_FILE=$(CURDIR)/$(CHECKS_BUILD)/case_liberty_fr.lib LIBERTY_REPORT=$(CURDIR)/$(CHECKS_BUILD)/case_liberty_fr.txt \
	    $(CHECKS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/liberty_ports.tcl \
	    RUN_LOG_NAME_STEM=case_liberty_fr > $(CHECKS_BUILD)/case_liberty_fr.log 2>&1
	@grep -E '^FAIL fr_: 4 arcs missing from the Liberty, such as \{fr_valid rising_edge rise from fr_clk\}' $(CHECKS_BUILD)/case_liberty_fr.log
	@grep -E '^FAIL fr_: .*; 2 arcs over their bound, such as \{fr_data\[3\] max \+[0-9]{3,}\.[0-9] ps' $(CHECKS_BUILD)/case_liberty_fr.log
	@head -n 400 $(LIBERTY_VIEWS)/rxdsp_slow.lib > $(CHECKS_BUILD)/case_liberty_cut.lib
	@$(LIBERTY_READ) $(CURDIR)/$(CHECKS_BUILD)/case_liberty_cut.lib | openroad -no_init -no_splash \
	    > $(CHECKS_BUILD)/case_liberty_cut.log 2>&1
	@grep -F 'liberty-read: 0 cell rxdsp' $(CHECKS_BUILD)/case_liberty_cut.log
	@echo "handoff-cases: 4 passed, 0 failed"

# ----------------------------------------------------------------------------
# Crossing race and reset result
# ----------------------------------------------------------------------------
# The reset result is written from the reset-phase runs on RTL and NETLIST,
# and names the flow run and commit that made the netlist.
RESET_DOC := doc/reset_result.rst

.PHONY: crossing-race reset-result

crossing-race:
	scripts/crossing_race.sh --rtl

reset-result: reset-phase
	$(PYTHON) scripts/reset_result.py --build $(patsubst $(CURDIR)/%,%,$(or $(OWNCHECKS_BUILD),$(OWN_BUILD))) --netlist $(NETLIST) \
	    --run "$(RUN_NUMBER)" --commit "$(RUN_COMMIT)" --out $(RESET_DOC)

# ----------------------------------------------------------------------------
# Hold buffers by class
# ----------------------------------------------------------------------------
# A report for the run records, not a check: it fails only when a database
# cannot be read or a buffer has no sink.
.PHONY: hold-buffers

hold-buffers:
	@mkdir -p $(CHECKS_BUILD)
	@REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SDC=$(REPORT_SDC) \
	    $(CHECKS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/hold_buffers.tcl RUN_LOG_NAME_STEM=hold_buffers \
	    > $(CHECKS_BUILD)/hold_buffers.log 2>&1; status=$$?; \
	sed -n '/^hold_buffers: /,$$p' $(CHECKS_BUILD)/hold_buffers.log | grep -v '^NOTE'; exit $$status

# Worst setup path per class and clock pair at SS, for the run records
.PHONY: setup-classes

setup-classes:
	@mkdir -p $(CHECKS_BUILD)
	@REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SPEF=$(abspath $(REPORT_SPEF)) REPORT_SDC=$(REPORT_SDC) \
	    $(CHECKS_RUN) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/setup_classes.tcl RUN_LOG_NAME_STEM=setup_classes \
	    > $(CHECKS_BUILD)/setup_classes.log 2>&1; status=$$?; \
	sed -n '/^setup_classes: /,$$p' $(CHECKS_BUILD)/setup_classes.log; exit $$status

# Hold endpoints below the margin and the worst path of each class, at FF.
# Before hold repair the flow's SDC gives both modes in one session.
.PHONY: hold-classes

hold-classes:
	@mkdir -p $(CHECKS_BUILD)
	@REPORT_DB=$(abspath $(REPORT_DB)) REPORT_SPEF=$(if $(HOLD_SPEF),$(abspath $(HOLD_SPEF))) \
	    REPORT_SDC=$(HOLD_SDC) HOLD_MARGIN=$(HOLD_MARGIN) \
	    $(CHECKS_RUN) CORNERS=fast RUN_SCRIPT=$(CURDIR)/scripts/hold_classes.tcl RUN_LOG_NAME_STEM=hold_classes \
	    > $(CHECKS_BUILD)/hold_classes.log 2>&1; status=$$?; \
	sed -n '/^hold_classes: /,$$p' $(CHECKS_BUILD)/hold_classes.log; exit $$status

# Port group slacks and forwarded-clock latencies for the integration notes
.PHONY: port-report

port-report:
	@mkdir -p $(CHECKS_BUILD); status=0; \
	for corner in $(REPORT_CORNERS); do \
	    $(REPORT_INPUTS) REPORT_SDC=$(REPORT_SDC) \
	        $(CHECKS_RUN) CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/scripts/port_report.tcl \
	        RUN_LOG_NAME_STEM=port_report_$$corner > $(CHECKS_BUILD)/port_report_$$corner.log 2>&1 || status=1; \
	    sed -n '/^port_report: /,$$p' $(CHECKS_BUILD)/port_report_$$corner.log; \
	done; exit $$status
