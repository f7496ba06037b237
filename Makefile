# Shymkent-VSD project targets
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
CONFIG := signoff/vsd.toml
CORES ?= 8

.PHONY: ci model-test cases-check function lanes4 early floorplan-check signoff views clean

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

clean:
	rm -rf build/*
