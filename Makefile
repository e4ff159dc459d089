# Colmar-LTM build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
PYTHON_EXE ?= python3
SIGNOFF ?= signoff
THREADS ?= 4

LEVELS := ltm_lane ltm_top
RTL := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/kit_cells.sv

.PHONY: all lint model model-test formal bench mutants early ci signoff picture clean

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

# coverage and mutants
mutants:
	$(SIGNOFF) run signoff/ltm_lane.toml --only coverage,mutants -j $(THREADS) --out build/signoff/ltm_lane.mutants
	$(SIGNOFF) run signoff/ltm_top.toml --only coverage,mutants -j $(THREADS) --out build/signoff/ltm_top.mutants

# timestamp proofs
formal:
	cd formal && sby -f -d ../build/formal/lane_timestamp lane_timestamp.sby
	cd formal && sby -f -d ../build/formal/top_timestamp top_timestamp.sby

# constraints and taps before routing
early: build/ltm_lane/3_place.odb build/ltm_top/1_synth.v
	$(SIGNOFF) run signoff/ltm_lane.toml --early build/ltm_lane/3_place.odb --out build/signoff/ltm_lane.early
	$(SIGNOFF) run signoff/ltm_top.toml --early build/ltm_top/1_synth.v --out build/signoff/ltm_top.early

-include flow/flow.mk

# the README's test command
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# full sign-off of both levels; the levels are not routed yet, so the layout checks cannot pass
signoff: place-ltm_top views-ltm_lane
	$(SIGNOFF) run signoff/ltm_lane.toml -j $(THREADS)
	$(SIGNOFF) run signoff/ltm_top.toml -j $(THREADS)

# layout picture of the placed top, with the partitions drawn from their own placement
picture: build/ltm_top/4_detail.odb build/ltm_lane/4_detail.odb
	openroad -python -exit scripts/layout_boxes.py build/ltm_top/4_detail.odb build/picture_boxes.txt build/ltm_lane/4_detail.odb
	$(PYTHON_EXE) scripts/layout_picture.py build/picture_boxes.txt doc/images/ltm_top_placed.png 1000
