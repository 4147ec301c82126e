# ============================================================================
# Makefile  Build, check and sign-off targets of Chaffinch-RXDSP
# ============================================================================

SHELL   := /bin/bash
PYTHON  ?= python3
SIGNOFF ?= signoff
CONFIG  := signoff/rxdsp.toml

.PHONY: help cases bench function early ci signoff

help:
	@echo "cases     regenerate tests/cases from the reference model"
	@echo "bench     sign-off lock, design and bench checks"
	@echo "function  bench, coverage and mutants"
	@echo "place     synthesis, floorplan and placement"
	@echo "early     sign-off constraint and tap checks on the placed database"
	@echo "ci        what continuous integration runs"
	@echo "views     GDS, LEF, Liberty, netlist, SPEF and SDC of the routed design"
	@echo "signoff   rebuild to GDS, run the sign-off command and every own check, the ECO's too"
	@echo "eco2-bench  sign-off lock, design and bench checks of the ECO's patched copy"
	@echo "eco2-final  the statistics length ECO on the routed release 1.4 database, to GDS"
	@echo "eco2-signoff  views, sign-off command and own checks of the ECO"

include flow/flow.mk
include scripts/checks.mk
include eco/eco2.mk

# ----------------------------------------------------------------------------
# Model cases
# ----------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench --out build/signoff/bench

function:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out build/signoff/function

# ----------------------------------------------------------------------------
# Early sign-off on the placed database
# ----------------------------------------------------------------------------

early: gplace
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The function checks and the flow run side by side. Each failure is kept
# and reported, and any one fails the run.
ci:
	@mkdir -p build; \
	( $(MAKE) --no-print-directory function > build/ci-function.log 2>&1; status=$$?; \
	  $(MAKE) --no-print-directory eco2-bench >> build/ci-function.log 2>&1 || status=1; echo $$status > build/ci-function.rc ) & \
	status=0; \
	$(MAKE) --no-print-directory ci-flow || status=1; \
	$(MAKE) --no-print-directory check-cases || status=1; \
	$(MAKE) --no-print-directory early || status=1; \
	wait; \
	cat build/ci-function.log; \
	[ "$$(cat build/ci-function.rc)" = 0 ] || status=1; \
	echo "ci: function rc $$(cat build/ci-function.rc), flow and checks status $$status"; \
	exit $$status

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

OWN_BUILD := build/ownchecks
NETLIST   ?= $(FLOW_RESULTS)/6_final.v

.PHONY: scan-shift reset-fourstate reset-phase own-self-test placed-netlist

# A missing netlist fails each check, so none of them falls back to another.
scan-shift:
	scripts/scan_shift.sh $(NETLIST)

reset-fourstate:
	scripts/reset_fourstate.sh --rtl
	scripts/reset_fourstate.sh --netlist $(NETLIST)

reset-phase:
	scripts/reset_phase.sh --rtl
	scripts/reset_phase.sh --netlist $(NETLIST)

own-self-test: $(OWN_BUILD)/3_place.v
	scripts/scan_shift.sh --self-test $(OWN_BUILD)/3_place.v
	scripts/reset_fourstate.sh --self-test
	scripts/reset_phase.sh --self-test
	scripts/crossing_race.sh --self-test

placed-netlist: $(OWN_BUILD)/3_place.v

$(OWN_BUILD)/3_place.v: $(FLOW_RESULTS)/3_place.odb
	@mkdir -p $(OWN_BUILD)
	@printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(OWN_BUILD)/write_netlist.tcl
	openroad -no_init -no_splash -threads 2 -exit $(OWN_BUILD)/write_netlist.tcl

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# The sign-off command and each own check run whatever the others give, and
# any failure fails the target. SIGNOFF_ARGS=--record from the environment
# records the run in runs/signoff.csv; a make variable on the command line
# would enter every stage digest and rebuild the design.
SIGNOFF_ARGS ?=
OWN_CHECKS := scan-shift reset-fourstate reset-phase crossing-race clock-report crossing-report crossing-doc floorplan-final liberty-ports own-self-test own-cases handoff-cases

# The ECO's sign-off (eco/eco2.mk) runs beside the release 1.4 level's, and
# its log follows.
signoff: views eco2-views
	@status=0; \
	( $(MAKE) --no-print-directory eco2-signoff-checks > build/eco2-signoff.log 2>&1; echo $$? > build/eco2-signoff.rc ) & \
	$(SIGNOFF) run $(CONFIG) -j 4 $(SIGNOFF_ARGS) --out build/signoff/full || status=1; \
	for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait; \
	cat build/eco2-signoff.log; \
	[ "$$(cat build/eco2-signoff.rc)" = 0 ] || { echo "signoff: eco2-signoff failed"; status=1; }; \
	echo "signoff: sign-off command and own checks status $$status"; \
	exit $$status
