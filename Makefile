# Shymkent-VSD project targets
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/vsd.toml
CORES ?= 8

.PHONY: ci model-test cases cases-check function lanes4 early signoff own-checks clock-report views view-files views-copy clean

# landing checks, the README's test command
ci: model-test cases-check function lanes4 gpl gpl-check early floorplan-check

# reference model
model-test:
	python3 -m unittest discover -s model -v

cases:
	python3 model/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check
	python3 model/gen_cases.py --out build/cases-check
	for file in build/cases-check/*.hex; do cmp $$file tests/cases/$$(basename $$file); done
	test $$(ls tests/cases/*.hex | wc -l) -eq $$(ls build/cases-check/*.hex | wc -l)

# bench and mutants on the RTL
function:
	signoff run $(CONFIG) -j $(CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

lanes4:
	scripts/sim_lanes4.sh

include flow/flow.mk

early:
	signoff run $(CONFIG) -j $(CORES) --early $(GPL_ODB) --out build/signoff/early

# hand-off views from the routed block after its ECO stages
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
FINAL_SPEF = $(FINAL_RESULTS)/6_final.spef
VIEWS = build/views
VIEW_THREADS ?= 4

views: final
	$(MAKE) --no-print-directory view-files

# The views of the databases that FINAL_ODB and FINAL_SPEF name, which are not rebuilt here
view-files:
	VIEW_THREADS=$(VIEW_THREADS) scripts/make_views.sh $(FINAL_ODB) $(FINAL_SPEF) $(VIEWS)

# Committed copies of the LEF and Liberty, which sign-off holds to the ones just built
views-copy:
	cp $(VIEWS)/vsd.lef $(foreach corner,SS TT FF,$(VIEWS)/vsd_$(corner).lib $(VIEWS)/vsd_$(corner)_early.lib) views/

# the whole sign-off: every level rebuilt, then the views and the command, with the project's
# own scripts beside them (their output goes to build/own-checks.log and is printed at the end).
# All run whatever the verdict, and the target fails if any does.
# The views come before the command, since sign-off holds the committed ones to them.
SIGNOFF_FLAGS ?=
signoff: final
	status=0; \
	$(MAKE) --no-print-directory own-checks > build/own-checks.log 2>&1 & checks=$$!; \
	$(MAKE) --no-print-directory view-files || status=1; \
	signoff run $(CONFIG) -j $(CORES) $(SIGNOFF_FLAGS) --out build/signoff/vsd || status=1; \
	wait $$checks || status=1; \
	cat build/own-checks.log; \
	exit $$status

own-checks: final
	status=0; \
	scripts/scan_shift.sh --odb $(FINAL_ODB) --work build/scan_shift/final || status=1; \
	scripts/sim_4state.sh --netlist $(FINAL_ODB) --work build/checks/sim_4state_final || status=1; \
	VSD_ODB=$(FINAL_ODB) VSD_SYNTH_ODB=$(FLOW_RESULTS)/1_synth.odb openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	VSD_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_gating.tcl || status=1; \
	VSD_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_vt.tcl || status=1; \
	scripts/power_ratio.sh --odb $(FINAL_ODB) --spef $(FINAL_SPEF) --work build/checks/power_final || status=1; \
	$(MAKE) clock-report || status=1; \
	exit $$status

# insertion delay and skew of both clocks, one corner per session
clock-report: final
	status=0; \
	for corner in SS FF; do \
	  VSD_ODB=$(FINAL_ODB) VSD_SPEF=$(FINAL_SPEF) VSD_CORNER=$$corner VSD_REPORT=build/checks/clock_report_$$corner.rpt \
	    openroad -no_init -exit scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

clean:
	rm -rf build/*
