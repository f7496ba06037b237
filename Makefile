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

# hand-off views from the routed block
FINAL_ODB = $(FLOW_RESULTS)/6_final.odb
FINAL_SPEF = $(FLOW_RESULTS)/6_final.spef
VIEWS = build/views
VIEW_THREADS ?= 4
VIEW_ENV = env -u VSD_SCAN_FREE VSD_ODB=$(FINAL_ODB) VSD_SPEF=$(FINAL_SPEF) VSD_VIEWS=$(VIEWS)
VIEW_OPENROAD = openroad -no_init -threads $(VIEW_THREADS) -exit

views: final
	$(MAKE) --no-print-directory view-files

# The views of the databases that FINAL_ODB and FINAL_SPEF name, which are not rebuilt here.
# Each OpenROAD session writes its log beside its view and prints the log's end if it fails.
view-files:
	test -f $(FINAL_ODB) && test -f $(FINAL_SPEF)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/fault
	$(VIEW_ENV) $(VIEW_OPENROAD) scripts/write_layout_views.tcl > $(VIEWS)/layout.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/layout.log; exit 1; }
	scripts/stream_gds.sh $(VIEWS)/vsd.def $(VIEWS)/vsd.gds > $(VIEWS)/gds.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/gds.log; exit 1; }
	for mode in func shift; do \
	  for step in write check; do \
	    $(VIEW_ENV) VSD_MODE=$$mode $(VIEW_OPENROAD) scripts/$${step}_view_sdc.tcl > $(VIEWS)/sdc_$${step}_$$mode.log 2>&1 \
	      || { tail -n 20 $(VIEWS)/sdc_$${step}_$$mode.log; exit 1; }; \
	  done; \
	done
	for corner in SS TT FF; do \
	  $(VIEW_ENV) VSD_CORNER=$$corner $(VIEW_OPENROAD) scripts/write_views.tcl > $(VIEWS)/lib_$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/lib_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_SPEF) $(VIEWS)/vsd.spef
	$(VIEW_ENV) $(VIEW_OPENROAD) scripts/check_views.tcl > $(VIEWS)/check.log 2>&1 \
	  || { tail -n 20 $(VIEWS)/check.log; exit 1; }
	status=0; \
	for corner in SS TT FF; do \
	  $(VIEW_ENV) VSD_CORNER=$$corner VSD_REPORT=$(VIEWS)/flat_$$corner.txt $(VIEW_OPENROAD) scripts/flat_ports.tcl \
	    > $(VIEWS)/flat_$$corner.log 2>&1 || { tail -n 20 $(VIEWS)/flat_$$corner.log; exit 1; }; \
	  python3 scripts/compare_views.py compare --lib $(VIEWS)/vsd_$$corner.lib --flat $(VIEWS)/flat_$$corner.txt \
	    | tee $(VIEWS)/compare_$$corner.txt || status=1; \
	done; \
	exit $$status
	# The comparison has to catch one clock-to-output arc made 10% slower.
	python3 scripts/compare_views.py scale --lib $(VIEWS)/vsd_SS.lib --out $(VIEWS)/fault/vsd_SS.lib \
	  --pin 'out_data[0]' --timing-type rising_edge --table cell_rise --factor 1.1
	! python3 scripts/compare_views.py compare --lib $(VIEWS)/fault/vsd_SS.lib --flat $(VIEWS)/flat_SS.txt \
	  > $(VIEWS)/fault/compare_SS.txt
	grep 'out_data\[0\] .* FAIL' $(VIEWS)/fault/compare_SS.txt

# Committed copies of the LEF and Liberty, which sign-off holds to the ones just built
views-copy:
	cp $(VIEWS)/vsd.lef $(VIEWS)/vsd_SS.lib $(VIEWS)/vsd_TT.lib $(VIEWS)/vsd_FF.lib views/

# the whole sign-off: every level rebuilt, the command, then the project's own scripts
# Both run whatever the verdict, and the target fails if either does.
signoff: final
	status=0; \
	signoff run $(CONFIG) -j $(CORES) --out build/signoff/vsd || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

own-checks: final
	status=0; \
	scripts/scan_shift.sh --odb $(FINAL_ODB) --work build/scan_shift/final || status=1; \
	scripts/sim_4state.sh --netlist $(FINAL_ODB) --work build/checks/sim_4state_final || status=1; \
	VSD_ODB=$(FINAL_ODB) openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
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
