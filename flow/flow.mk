# Implementation flow targets

FLOW_BUILD ?= build/flow
PLATFORM_BUILD = build/platform
ORFS_WORK = $(abspath $(FLOW_BUILD))/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/sky130hd/bootstrap_detector/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK)
FLOW_THREADS ?= 8
export FLOW_THREADS
# Global route keeps going with overflow left, so that a run reaches GDS; the overflow and its map are reported, and
# the detailed route of run r01 cleared 2,040 of them to zero violations. GRT_ALLOW_CONGESTION=0 stops on overflow.
GRT_ALLOW_CONGESTION ?= 1
export GRT_ALLOW_CONGESTION
OPENROAD = openroad -no_splash -no_init -exit -threads $(FLOW_THREADS)
LOG = $(FLOW_BUILD)/logs

export TMPDIR = /tmp
export FLOW_BUILD

SRAM_VIEWS = $(PLATFORM_BUILD)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
             $(PLATFORM_BUILD)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
             $(PLATFORM_BUILD)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
             $(PLATFORM_BUILD)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
FLOW_SDC = flow/sdc/bootstrap_detector_flow.sdc flow/sdc/bootstrap_detector_func.sdc
STAGE_DEPS = flow/load.tcl $(FLOW_SDC) $(SRAM_VIEWS)

.PHONY: platform synth floorplan place place-report place-image flow-clean check-floorplan trunk-estimate

# SRAM run-time views
platform: $(SRAM_VIEWS)

$(SRAM_VIEWS) &: flow/platform/make_views.tcl
	tclsh flow/platform/make_views.tcl $(PLATFORM_BUILD)

# Synthesis
synth: $(FLOW_BUILD)/1_synth.v

$(FLOW_BUILD)/1_synth.v: $(SRAM_VIEWS) flow/config.mk flow/synth_arrays.tcl $(FLOW_SDC) $(wildcard rtl/*.sv)
	mkdir -p $(LOG)
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_WORK)/reports/sky130hd/bootstrap_detector/base/synth_stat.txt $(FLOW_BUILD)/1_synth_stat.txt

# Floorplan
floorplan: $(FLOW_BUILD)/2_5_pdn.odb

$(FLOW_BUILD)/2_1_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl $(STAGE_DEPS)
	mkdir -p $(LOG)
	$(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOG)/2_1_floorplan.log

$(FLOW_BUILD)/2_2_macro_place.odb: $(FLOW_BUILD)/2_1_floorplan.odb flow/macro_place.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/macro_place.tcl 2>&1 | tee $(LOG)/2_2_macro_place.log

$(FLOW_BUILD)/2_3_pin_place.odb: $(FLOW_BUILD)/2_2_macro_place.odb flow/pin_place.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/pin_place.tcl 2>&1 | tee $(LOG)/2_3_pin_place.log

$(FLOW_BUILD)/2_4_scan_replace.odb: $(FLOW_BUILD)/2_3_pin_place.odb flow/scan_replace.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/scan_replace.tcl 2>&1 | tee $(LOG)/2_4_scan_replace.log

$(FLOW_BUILD)/2_5_pdn.odb: $(FLOW_BUILD)/2_4_scan_replace.odb flow/pdn.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOG)/2_5_pdn.log

# Placement
place: $(FLOW_BUILD)/3_5_detail_place.odb

$(FLOW_BUILD)/3_1_global_place.odb: $(FLOW_BUILD)/2_5_pdn.odb flow/global_place.tcl flow/padding.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/global_place.tcl 2>&1 | tee $(LOG)/3_1_global_place.log

$(FLOW_BUILD)/3_2_scan_stitch.odb: $(FLOW_BUILD)/3_1_global_place.odb flow/scan_stitch.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/scan_stitch.tcl 2>&1 | tee $(LOG)/3_2_scan_stitch.log

$(FLOW_BUILD)/3_3_resize.odb: $(FLOW_BUILD)/3_2_scan_stitch.odb flow/resize.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/resize.tcl 2>&1 | tee $(LOG)/3_3_resize.log

$(FLOW_BUILD)/3_5_detail_place.odb: $(FLOW_BUILD)/3_3_resize.odb flow/detail_place.tcl flow/padding.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/detail_place.tcl 2>&1 | tee $(LOG)/3_5_detail_place.log

.PHONY: cts route eco finish gds

# Clock tree
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_5_detail_place.odb flow/cts.tcl flow/padding.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOG)/4_cts.log

# Routing
route: $(FLOW_BUILD)/5_2_route.odb

$(FLOW_BUILD)/5_1_global_route.odb: $(FLOW_BUILD)/4_cts.odb flow/global_route.tcl flow/clock_balance.tcl flow/padding.tcl \
                                  flow/clock_groups.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOG)/5_1_global_route.log

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_global_route.odb flow/detail_route.tcl flow/met5_keepout.tcl $(STAGE_DEPS)
	$(OPENROAD) flow/detail_route.tcl 2>&1 | tee $(LOG)/5_2_route.log

# Repair on extracted parasitics
eco: $(FLOW_BUILD)/5_3_eco.odb

# Antenna rounds: in the repair's routing process, and in the process that extracts the result. Trial e07 on run r07's
# route took the nets over the rule from 296 to 78 and 22 in the first two, and to 7 and 3 in the other two, each
# round's route in a new process completing; a round that stops there leaves the repair's route to be extracted. Run
# r08 ended with 3 nets after the same four rounds, so the extraction step has a third.
# Run r09's extraction step stopped its first round with DRT-1231, and the closure stage below now runs the last rounds
# in its routing process, so the extraction step has none.
# The closure stage drops every wire and routes the block again from its guides, so the repair's own rounds (about
# 55 minutes in run r09) only add diodes ahead of it; in trial f10 the closure route still had 193 nets over the rule
# after them. The repair stage has no rounds now, and the closure stage has a fourth (about 17 minutes each in f10).
ECO_ROUNDS ?= 0
ECO_LAST_ROUNDS ?= 0

# The route's extraction, the repair, the global and the detailed route of every net with the antenna rounds
# (flow/reroute_global.tcl, flow/reroute_detail.tcl), and the result's extraction, each in a process of its own.
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb flow/eco.tcl flow/eco_antennas.tcl flow/antenna_rounds.tcl \
                           flow/padding.tcl flow/met5_keepout.tcl flow/eco_route.tcl flow/reroute_global.tcl \
                           flow/reroute_detail.tcl $(STAGE_DEPS)
	ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco_antennas.odb ECO_TAG=first ECO_ROUNDS=0 \
	    $(OPENROAD) flow/eco_antennas.tcl 2>&1 | tee $(LOG)/5_3_eco_antennas.log
	ECO_ROUNDS=$(ECO_ROUNDS) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOG)/5_3_eco.log
	REROUTE_INPUT=5_3_eco_placed.odb REROUTE_OUTPUT=5_3_eco_guided.odb REROUTE_TAG=5_3_eco \
	    $(OPENROAD) flow/reroute_global.tcl 2>&1 | tee $(LOG)/5_3_eco_global.log
	REROUTE_INPUT=5_3_eco_guided.odb REROUTE_OUTPUT=5_3_eco_route.odb REROUTE_TAG=5_3_eco REROUTE_ROUNDS=$(ECO_ROUNDS) \
	    $(OPENROAD) flow/reroute_detail.tcl 2>&1 | tee $(LOG)/5_3_eco_route.log
	ECO_INPUT=5_3_eco_route.odb ECO_OUTPUT=5_3_eco.odb ECO_TAG=last ECO_ROUNDS=$(ECO_LAST_ROUNDS) \
	    $(OPENROAD) flow/eco_antennas.tcl 2>&1 | tee $(LOG)/5_3_eco_last.log || \
	{ input=5_3_eco_route.odb; test -f $(FLOW_BUILD)/5_3_eco_rounds.odb && input=5_3_eco_rounds.odb; \
	  echo "eco: the last antenna rounds stopped; extracting $$input without further rounds" | tee -a $(LOG)/5_3_eco_last.log; \
	  ECO_INPUT=$$input ECO_OUTPUT=5_3_eco.odb ECO_TAG=last ECO_ROUNDS=0 \
	      $(OPENROAD) flow/eco_antennas.tcl 2>&1 | tee $(LOG)/5_3_eco_last_retry.log; }

# Closure on the kit's extraction at each corner
# The repair stage's result is extracted with the kit's max, nominal and min rules, each in a process of its own and
# side by side at 4 threads, and flow/closure.tcl repairs on them; every net is then routed globally and in detail
# again, with the antenna rounds, as after the repair stage.
CLOSURE_ROUNDS ?= 4
.PHONY: closure
closure: $(FLOW_BUILD)/5_4_closure.odb

$(FLOW_BUILD)/5_4_closure.odb: $(FLOW_BUILD)/5_3_eco.odb flow/closure.tcl flow/closure_extract.tcl flow/antenna_rounds.tcl \
                               flow/split_nets.tcl flow/padding.tcl flow/clock_balance_routed.tcl flow/clock_groups.tcl \
                               flow/met5_keepout.tcl flow/eco_route.tcl flow/reroute_global.tcl flow/reroute_detail.tcl \
                               $(STAGE_DEPS)
	pids=; for rules in max nom min; do \
	    CLOSURE_INPUT=5_3_eco.odb CLOSURE_RULES=$$rules openroad -no_splash -no_init -exit -threads 4 \
	        flow/closure_extract.tcl > $(LOG)/5_4_extract_$$rules.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed
	for rules in max nom min; do grep -q "^closure: extracted" $(LOG)/5_4_extract_$$rules.log; done
	$(OPENROAD) flow/closure.tcl 2>&1 | tee $(LOG)/5_4_closure.log
	REROUTE_INPUT=5_4_closure_placed.odb REROUTE_OUTPUT=5_4_closure_guided.odb REROUTE_TAG=5_4_closure \
	    $(OPENROAD) flow/reroute_global.tcl 2>&1 | tee $(LOG)/5_4_closure_global.log
	REROUTE_INPUT=5_4_closure_guided.odb REROUTE_OUTPUT=5_4_closure.odb REROUTE_TAG=5_4_closure \
	    REROUTE_ROUNDS=$(CLOSURE_ROUNDS) $(OPENROAD) flow/reroute_detail.tcl 2>&1 | tee $(LOG)/5_4_closure_route.log

# Timing repair on the closure stage's routed result
# The closure stage repairs before its route; this step repairs on the kit's extraction of that route (setup by sizing
# and pin swaps, hold by buffers) and routes the changed nets in its own process.
.PHONY: timing-eco
timing-eco: $(FLOW_BUILD)/5_5_timing.odb

$(FLOW_BUILD)/5_5_timing.odb: $(FLOW_BUILD)/5_4_closure.odb flow/timing_eco.tcl flow/closure_extract.tcl flow/padding.tcl \
                              flow/clock_balance_routed.tcl flow/clock_groups.tcl \
                              flow/split_nets.tcl flow/met5_keepout.tcl $(STAGE_DEPS)
	pids=; for rules in max nom min; do \
	    CLOSURE_INPUT=5_4_closure.odb CLOSURE_RULES=$$rules openroad -no_splash -no_init -exit -threads 4 \
	        flow/closure_extract.tcl > $(LOG)/5_5_extract_$$rules.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed
	for rules in max nom min; do grep -q "^closure: extracted" $(LOG)/5_5_extract_$$rules.log; done
	ECO_INPUT=5_4_closure.odb ECO_OUTPUT=5_5_timing.odb $(OPENROAD) flow/timing_eco.tcl 2>&1 | tee $(LOG)/5_5_timing_eco.log

# Final ECO on the timing step's routed result: antenna, slew and clock-pin slew leftovers on the kit's extraction of
# that route (flow/final_eco.tcl)
.PHONY: final-eco
final-eco: $(FLOW_BUILD)/5_6_final_eco.odb

# Leftover passes of the stage at most (see below): up to three repair the last route, and the last only checks
ECO_LAST_PASS ?= 4

$(FLOW_BUILD)/5_6_final_eco.odb: $(FLOW_BUILD)/5_5_timing.odb flow/final_eco.tcl flow/closure_extract.tcl flow/padding.tcl \
                                 flow/clock_balance_routed.tcl flow/clock_groups.tcl \
                                 flow/split_nets.tcl flow/antenna_rounds.tcl flow/met5_keepout.tcl flow/met5_cleanup.tcl \
                                 flow/final_eco_fixes.tcl flow/final_check.tcl $(STAGE_DEPS)
	pids=; for rules in max nom min; do \
	    CLOSURE_INPUT=5_5_timing.odb CLOSURE_RULES=$$rules openroad -no_splash -no_init -exit -threads 4 \
	        flow/closure_extract.tcl > $(LOG)/5_6_extract_$$rules.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed
	for rules in max nom min; do grep -q "^closure: extracted" $(LOG)/5_6_extract_$$rules.log; done
	ECO_INPUT=5_5_timing.odb ECO_OUTPUT=5_6_final_eco.odb $(OPENROAD) flow/final_eco.tcl 2>&1 | tee $(LOG)/5_6_final_eco.log
	for pass in 1 2 3; do \
	    report=$(FLOW_BUILD)/reports/5_6_final_eco_drc.rpt; test $$pass -eq 1 || report=$(FLOW_BUILD)/reports/5_6_met5_cleanup_$$((pass - 1))_drc.rpt; \
	    CLEAN_INPUT=5_6_final_eco.odb CLEAN_OUTPUT=5_6_final_eco.odb CLEAN_TAG=5_6_met5_cleanup_$$pass CLEAN_DRC_REPORT=$$report \
	        $(OPENROAD) flow/met5_cleanup.tcl 2>&1 | tee $(LOG)/5_6_met5_cleanup_$$pass.log || exit 1; \
	    if grep -qE "^met5_cleanup: (no signal shapes on met5|.* 0 left on met5, 0 route violations)" \
	        $(LOG)/5_6_met5_cleanup_$$pass.log; then break; fi; \
	done
	# Leftover passes: every route of the stage, of a pass and of the clean-up can route a net again round a macro
	# (flow/met5_keepout.tcl) after the fixes that saw its earlier route; in r17 one so lengthened was left at 0.818 ns
	# of slew in sign-off, against 0.75. Each pass extracts the stage's database at the max, nominal and min rules and
	# runs the stage on it with ECO_PASS set (see flow/final_eco.tcl): it checks slew, capacitance, the SRAM outputs
	# near their limit, setup and hold (flow/final_check.tcl), and repairs what it finds, with the antenna fixes, and
	# the clean-up follows. A pass with nothing to repair ends the loop; the last one stops with an error while a
	# violation is left, and the stage's database is then moved to 5_6_final_eco_failed.odb, so that no later target
	# takes it.
	for pass in $$(seq 1 $(ECO_LAST_PASS)); do \
	    pids=; for rules in max nom min; do \
	        CLOSURE_INPUT=5_6_final_eco.odb CLOSURE_RULES=$$rules openroad -no_splash -no_init -exit -threads 4 \
	            flow/closure_extract.tcl > $(LOG)/5_6_pass_$${pass}_extract_$$rules.log 2>&1 & pids="$$pids $$!"; \
	    done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; test $$failed -eq 0 || exit 1; \
	    for rules in max nom min; do grep -q "^closure: extracted" $(LOG)/5_6_pass_$${pass}_extract_$$rules.log || exit 1; done; \
	    ECO_PASS=$$pass ECO_LAST_PASS=$(ECO_LAST_PASS) ECO_INPUT=5_6_final_eco.odb ECO_OUTPUT=5_6_final_eco.odb \
	        $(OPENROAD) flow/final_eco.tcl 2>&1 | tee $(LOG)/5_6_pass_$$pass.log || \
	        { mv $(FLOW_BUILD)/5_6_final_eco.odb $(FLOW_BUILD)/5_6_final_eco_failed.odb; exit 1; }; \
	    grep -q "^final_eco: pass $$pass: no violation left" $(LOG)/5_6_pass_$$pass.log && break; \
	    for clean in 1 2 3; do \
	        report=$(FLOW_BUILD)/reports/5_6_pass_$${pass}_drc.rpt; test $$clean -eq 1 || report=$(FLOW_BUILD)/reports/5_6_pass_$${pass}_cleanup_$$((clean - 1))_drc.rpt; \
	        CLEAN_INPUT=5_6_final_eco.odb CLEAN_OUTPUT=5_6_final_eco.odb CLEAN_TAG=5_6_pass_$${pass}_cleanup_$$clean CLEAN_DRC_REPORT=$$report \
	            $(OPENROAD) flow/met5_cleanup.tcl 2>&1 | tee $(LOG)/5_6_pass_$${pass}_cleanup_$$clean.log || exit 1; \
	        if grep -qE "^met5_cleanup: (no signal shapes on met5|.* 0 left on met5, 0 route violations)" \
	            $(LOG)/5_6_pass_$${pass}_cleanup_$$clean.log; then break; fi; \
	    done; \
	done

# The final ECO stage's check alone (flow/final_check_run.tcl) on a routed database of the build folder, CHECK_INPUT
# (the stage's result by default), after its extraction at the max, nominal and min rules; it fails while a violation
# is listed.
CHECK_INPUT ?= 5_6_final_eco.odb
.PHONY: final-check
final-check:
	mkdir -p $(LOG)
	pids=; for rules in max nom min; do \
	    CLOSURE_INPUT=$(CHECK_INPUT) CLOSURE_RULES=$$rules openroad -no_splash -no_init -exit -threads 4 \
	        flow/closure_extract.tcl > $(LOG)/check_extract_$$rules.log 2>&1 & pids="$$pids $$!"; \
	done; failed=0; for pid in $$pids; do wait $$pid || failed=1; done; exit $$failed
	for rules in max nom min; do grep -q "^closure: extracted" $(LOG)/check_extract_$$rules.log; done
	CHECK_INPUT=$(CHECK_INPUT) $(OPENROAD) flow/final_check_run.tcl 2>&1 | tee $(LOG)/final_check.log

# Fill and final views
FINAL_VIEWS = $(addprefix $(FLOW_BUILD)/6_final,.odb .def .v _power.v .sdc .spef)

finish: $(FINAL_VIEWS)

$(FINAL_VIEWS) &: $(FLOW_BUILD)/5_6_final_eco.odb flow/finish.tcl $(STAGE_DEPS)
	mkdir -p $(LOG)
	$(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOG)/6_finish.log

# GDS
KLAYOUT_TECH = $(PLATFORM_BUILD)/klayout/sky130hd.lyt
SRAM_GDS = $(PLATFORM_BUILD)/gds/sky130_sram_macros.gds
CELL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds

$(KLAYOUT_TECH): flow/platform/make_klayout.tcl $(SRAM_VIEWS)
	tclsh flow/platform/make_klayout.tcl $(PLATFORM_BUILD)

$(SRAM_GDS): flow/platform/merge_sram_gds.py
	klayout -zz -rd out_file=$@ -r flow/platform/merge_sram_gds.py

gds: $(FLOW_BUILD)/6_final.gds

# KLayout only warns about a via or macro that its LEFs lack, so the log is searched for those warnings.
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def $(KLAYOUT_TECH) $(SRAM_GDS)
	klayout -zz -rd design_name=bootstrap_detector -rd in_def=$(FLOW_BUILD)/6_final.def \
	    -rd in_files="$(CELL_GDS) $(SRAM_GDS)" -rd seal_file= -rd layer_map= -rd tech_file=$(KLAYOUT_TECH) \
	    -rd out_file=$@ -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOG)/6_gds.log
	if grep -E "Invalid via name|not found in LEF" $(LOG)/6_gds.log; then rm $@; exit 1; fi

# Hand-off views from the final database and the sign-off run's parasitics
# Each Liberty model and each mode's boundary constraints are written in a session of their own. The manifest names
# the run and the commit; give VIEW_RUN and VIEW_COMMIT when the database was built from another checkout.
VIEW_DIR ?= build/views
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES = func shift
VIEW_SPEF_DIR ?= build/signoff/full/parasitics
VIEW_RUN ?= $(FLOW_BUILD)
VIEW_COMMIT ?= $(shell git describe --always --dirty --abbrev=7)
VIEW_SOURCES = flow/views.tcl flow/boundary_sdc.tcl flow/abstract.py flow/views_manifest.py $(FLOW_SDC) flow/sdc/bootstrap_detector_shift.sdc

.PHONY: views views-check
views: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final_power.v $(VIEW_SOURCES)
	mkdir -p $(LOG) $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SPEF=$(VIEW_SPEF_DIR)/$$corner.spef VIEW_DIR=$(VIEW_DIR) PLATFORM_BUILD=$(PLATFORM_BUILD) \
	        $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOG)/views_$$corner.log; \
	    cp $(VIEW_SPEF_DIR)/$$corner.spef $(VIEW_DIR)/bootstrap_detector_$$corner.spef; \
	done
	for mode in $(VIEW_MODES); do \
	    VIEW_MODE=$$mode VIEW_DIR=$(VIEW_DIR) PLATFORM_BUILD=$(PLATFORM_BUILD) \
	        $(OPENROAD) flow/boundary_sdc.tcl 2>&1 | tee $(LOG)/views_$$mode.log; \
	done
	openroad -python -no_splash -exit flow/abstract.py $(FLOW_BUILD)/6_final.odb $(VIEW_DIR)/bootstrap_detector.lef \
	    2>&1 | tee $(LOG)/views_abstract.log
	grep -q "^abstract: wrote" $(LOG)/views_abstract.log
	cp $(FLOW_BUILD)/6_final.gds $(VIEW_DIR)/bootstrap_detector.gds
	cp $(FLOW_BUILD)/6_final.v $(VIEW_DIR)/bootstrap_detector.v
	cp $(FLOW_BUILD)/6_final_power.v $(VIEW_DIR)/bootstrap_detector_power.v
	$${PYTHON_EXE:-python3} flow/views_manifest.py $(VIEW_DIR) --run "$(VIEW_RUN)" --commit "$(VIEW_COMMIT)" \
	    --database $(FLOW_BUILD)/6_final.odb --parasitics $(VIEW_SPEF_DIR)

# Abstract and timing model checks on the views
# Every check runs even when an earlier one fails, and the target fails at the end if any did.
views-check:
	mkdir -p $(LOG)
	failed=0; \
	openroad -python -no_splash -exit scripts/check_abstract.py $(VIEW_DIR)/bootstrap_detector.lef $(FLOW_BUILD)/6_final.odb \
	    2>&1 | tee $(LOG)/check_abstract.log || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	    python3 scripts/check_timing_model.py $$corner $(VIEW_DIR)/bootstrap_detector_$$corner.lib \
	        $(VIEW_DIR)/bootstrap_detector_$$corner.spef $(FLOW_BUILD)/6_final.odb --work $(LOG)/timing_model \
	        --platform $(PLATFORM_BUILD) 2>&1 | tee $(LOG)/check_timing_model_$$corner.log || failed=1; \
	done; \
	exit $$failed

# Reports on the placed design
place-report: $(FLOW_BUILD)/3_5_detail_place.odb flow/report_timing.tcl
	MODE=func $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG)/3_5_timing_func.log
	MODE=shift $(OPENROAD) flow/report_timing.tcl 2>&1 | tee $(LOG)/3_5_timing_shift.log

place-image: $(FLOW_BUILD)/3_5_detail_place.png

$(FLOW_BUILD)/3_5_detail_place.png: $(FLOW_BUILD)/3_5_detail_place.odb flow/save_image.py
	klayout -zz -r flow/save_image.py -rd def_file=$(FLOW_BUILD)/3_5_detail_place.def -rd png_file=$@

# Floorplan and scan check
check-floorplan: $(FLOW_BUILD)/3_5_detail_place.odb
	$(OPENROAD) scripts/check_floorplan.tcl

# Clock trunk estimate at floorplan
trunk-estimate: $(FLOW_BUILD)/2_5_pdn.odb
	$(OPENROAD) scripts/trunk_estimate.tcl 2>&1 | tee $(LOG)/trunk_estimate.log

flow-clean:
	rm -rf $(FLOW_BUILD) $(PLATFORM_BUILD)
