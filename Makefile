# Bootstrap detector build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include flow/flow.mk

SIGNOFF_CONFIG = signoff/bootstrap_detector.toml

.PHONY: ci bench-check ci-place ci-early ci-floorplan

# Continuous integration: bench, coverage and mutants, flow through global placement, early sign-off, floorplan check
ci: bench-check ci-early ci-floorplan

bench-check:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_function

ci-place: $(FLOW_BUILD)/3_2_legal.odb

$(FLOW_BUILD)/3_2_legal.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb scripts/ci_legalize.tcl
	$(OPENROAD) scripts/ci_legalize.tcl 2>&1 | tee $(LOG)/3_2_legal.log

ci-early: ci-place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/3_2_legal.odb --out build/signoff/ci_early

ci-floorplan: ci-place
	CHECK_PLACED=3_2_legal.odb $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: signoff signoff-only

# Sign-off from a clean checkout: the flow to GDS in build/flow, then the sign-off command and the project's own checks
SIGNOFF_BUILD = build/flow
SIGNOFF_OUT = build/signoff/full
# Parallel sign-off jobs: the gate-level bench runs on the final netlist took about two hours at 4 in run r01
SIGNOFF_JOBS ?= 12
REPORTS = build/reports
# The full run records its main figures in runs/signoff.csv, which is committed with the run's record; the check 'record'
# compares later runs with it.
SIGNOFF_RECORD ?= --record

signoff:
	$(MAKE) FLOW_BUILD=$(SIGNOFF_BUILD) $(SIGNOFF_BUILD)/6_final.gds
	$(MAKE) signoff-only

# Sign-off and own checks on the existing build/flow
# Every step runs even when an earlier one fails, and the target fails at the end if any did. Only SIGNOFF PASS counts as a pass.
# The clock report reads the slow corner's parasitics that the sign-off run extracted.
signoff-only:
	mkdir -p $(REPORTS)
	failed=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) --out $(SIGNOFF_OUT) 2>&1 | tee $(REPORTS)/signoff.log || true; \
	tail -n 1 $(REPORTS)/signoff.log | grep "^SIGNOFF PASS" || failed=1; \
	openroad -python -no_splash -exit scripts/check_rules.py $(SIGNOFF_BUILD)/6_final.odb 2>&1 | tee $(REPORTS)/check_rules.log || failed=1; \
	ODB=$(SIGNOFF_BUILD)/6_final.odb SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef \
	    openroad -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(REPORTS)/clock_report.log || failed=1; \
	NETLIST=$(SIGNOFF_BUILD)/1_synth.v FLOORPLAN=$(SIGNOFF_BUILD)/2_1_floorplan.odb \
	    openroad -no_splash -exit scripts/check_size.tcl 2>&1 | tee $(REPORTS)/check_size.log || failed=1; \
	python3 scripts/scan_shift_sim.py $(SIGNOFF_BUILD)/6_final.v 2>&1 | tee $(REPORTS)/scan_shift_sim.log || failed=1; \
	scripts/reset_xsim.sh netlist $(SIGNOFF_BUILD)/6_final.v 2>&1 | tee $(REPORTS)/reset_xsim.log || failed=1; \
	exit $$failed
