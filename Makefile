# Colmar-LTM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

LEVELS := ltm_lane ltm_top
RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/kit_cells.sv

.PHONY: all lint model model-test bench function early ci signoff views clean

all: place-ltm_lane place-ltm_top

# lint both levels
lint:
	@echo "lint: ltm_top with every partition"
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
	  --top-module ltm_top $(RTL) $(SIM_MODELS)

# protocol models (outside CI)
model:
	bash model/murphi/run.sh

# reference model's own tests
model-test:
	$(PYTHON) model/test_model.py

# testbench on RTL at both levels
bench:
	$(SIGNOFF) run signoff/ltm_lane.toml --only lock,design,bench --out build/signoff/ltm_lane.bench
	$(SIGNOFF) run signoff/ltm_top.toml --only lock,design,bench --out build/signoff/ltm_top.bench

# bench, coverage and mutants
function:
	$(SIGNOFF) run signoff/ltm_lane.toml --only lock,design,bench,mutants --out build/signoff/ltm_lane.function
	$(SIGNOFF) run signoff/ltm_top.toml --only lock,design,bench,mutants --out build/signoff/ltm_top.function

# constraints and taps before routing
early: build/ltm_lane/3_place.odb build/ltm_top/1_synth.v
	$(SIGNOFF) run signoff/ltm_lane.toml --early build/ltm_lane/3_place.odb --out build/signoff/ltm_lane.early
	$(SIGNOFF) run signoff/ltm_top.toml --early build/ltm_top/1_synth.v --out build/signoff/ltm_top.early

-include flow/flow.mk

clean:
	rm -rf build/*
