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

.PHONY: all lint model model-test merge-unit counter-unit formal formal-bad bench mutants early ci signoff flat check-targets \
	check-targets-bad gate-sim gate-sim-bad bump-sources picture clean

all: gds-ltm_lane views-ltm_lane gds-ltm_top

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

# merge node unit testbench (outside the flow) on the column 3 node, then on the west
# node; MERGE_UNIT_RTL takes another copy of the node
MERGE_UNIT_RTL ?= rtl/merge_node.sv
MERGE_UNIT_DIR ?= build/merge_unit
merge-unit:
	@mkdir -p $(MERGE_UNIT_DIR)
	iverilog -g2012 -o $(MERGE_UNIT_DIR)/merge_node_tb.vvp tb/merge_node_tb.sv $(MERGE_UNIT_RTL)
	vvp -n $(MERGE_UNIT_DIR)/merge_node_tb.vvp
	vvp -n $(MERGE_UNIT_DIR)/merge_node_tb.vvp +west

# saturating counters through their top, in Verilator for the 2^32 count;
# COUNTER_UNIT_RTL takes another copy of the counter
COUNTER_UNIT_RTL ?= rtl/lane_sat_counter.sv
COUNTER_UNIT_DIR ?= build/counter_unit
counter-unit:
	@mkdir -p $(COUNTER_UNIT_DIR)
	verilator --binary --timing -O3 -Wno-fatal --Mdir $(COUNTER_UNIT_DIR) --top-module lane_sat_counter_tb \
		-o counter_tb tb/lane_sat_counter_tb.sv $(COUNTER_UNIT_RTL) > $(COUNTER_UNIT_DIR)/build.log 2>&1 \
		|| { tail -20 $(COUNTER_UNIT_DIR)/build.log; exit 1; }
	$(COUNTER_UNIT_DIR)/counter_tb

# testbench on RTL at both levels
bench:
	$(SIGNOFF) run signoff/ltm_lane.toml --only lock,design,bench --out build/signoff/ltm_lane.bench
	$(SIGNOFF) run signoff/ltm_top.toml --only lock,design,bench --out build/signoff/ltm_top.bench

# coverage and mutants
mutants:
	$(SIGNOFF) run signoff/ltm_lane.toml --only coverage,mutants -j $(THREADS) --out build/signoff/ltm_lane.mutants
	$(SIGNOFF) run signoff/ltm_top.toml --only coverage,mutants -j $(THREADS) --out build/signoff/ltm_top.mutants

# timestamp and trace FIFO proofs
formal:
	cd formal && sby -f -d ../build/formal/lane_timestamp lane_timestamp.sby
	cd formal && sby -f -d ../build/formal/top_timestamp top_timestamp.sby
	cd formal && sby -f -d ../build/formal/lane_trace_fifo lane_trace_fifo.sby
	cd formal && sby -f -d ../build/formal/reg_hub_access reg_hub_access.sby

# show that the hub's two-cycle proof fails on a hub that answers in DECODE
HUB_BAD := build/formal/reg_hub_bad
formal-bad:
	@mkdir -p $(HUB_BAD)/rtl $(HUB_BAD)/formal
	sed 's/end else if (state == TOP_ACCESS) begin/end else if (state == DECODE) begin/' rtl/reg_hub.sv > $(HUB_BAD)/rtl/reg_hub.sv
	@cmp -s rtl/reg_hub.sv $(HUB_BAD)/rtl/reg_hub.sv && { echo "formal-bad: the planted change did not apply"; exit 1; } || true
	cp formal/reg_hub_access.sby $(HUB_BAD)/formal/
	@if cd $(HUB_BAD)/formal && sby -f -d run reg_hub_access.sby > ../sby.log 2>&1; then \
		echo "formal-bad: the hub that answers in DECODE passed"; exit 1; fi
	@grep -q "Assert failed in reg_hub_access_check" $(HUB_BAD)/sby.log \
		|| { echo "formal-bad: the proof stopped without a failed assertion"; tail -5 $(HUB_BAD)/sby.log; exit 1; }
	@echo "formal-bad: the hub that answers in DECODE was caught"

# constraints and taps before routing
early: build/ltm_lane/3_scan.odb build/ltm_top/1_synth.v
	$(SIGNOFF) run signoff/ltm_lane.toml --early build/ltm_lane/3_scan.odb --out build/signoff/ltm_lane.early
	$(SIGNOFF) run signoff/ltm_top.toml --early build/ltm_top/1_synth.v --out build/signoff/ltm_top.early

-include flow/flow.mk

# the README's test command
ci:
	bash scripts/ci.sh

clean:
	rm -rf build/*

# flat timing of the top with its eight partitions, from the sign-off runs' netlists and parasitics
FLAT_DIR ?= build/flat
FLAT_RUNS := func_slow func_fast shift_slow shift_fast
flat-%:
	@mkdir -p $(FLAT_DIR)
	FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_THREADS=$(THREADS) \
		FLAT_OUT=$(FLAT_DIR)/$* sta -no_init -exit scripts/flat_sta.tcl > $(FLAT_DIR)/$*.log 2>&1 \
		|| { grep "^FLAT" $(FLAT_DIR)/$*.log || tail -20 $(FLAT_DIR)/$*.log; exit 1; }
	@grep "^FLAT" $(FLAT_DIR)/$*.log

# every run, then the summary by context of whatever the runs wrote
FLAT_JOBS ?= 1
flat:
	@status=0; $(MAKE) --no-print-directory -k -j $(FLAT_JOBS) $(addprefix flat-,$(FLAT_RUNS)) || status=1; \
		$(PYTHON) scripts/flat_report.py $(FLAT_DIR) $(FLAT_RUNS) || status=1; exit $$status

# hand-off views and the partition's Liberty against flat timing
include flow/views.mk

# targets that sign-off does not measure
check-targets:
	openroad -python -exit scripts/check_targets.py --flat build/flat \
		--lane-db build/ltm_lane/6_final.odb --top-db build/ltm_top/6_final.odb

# show that flat timing and the target check catch bad inputs
check-targets-bad:
	@mkdir -p build/flat/bad
	@if FLAT_LANE_SPEF=tests/cases/flat_unmatched.spef FLAT_OUT=build/flat/bad \
		sta -no_init -exit scripts/flat_sta.tcl > build/flat/bad/flat.log 2>&1; then \
		echo "check-targets-bad: flat timing passed an unmatched SPEF"; exit 1; fi
	@grep -m1 "annotates no net" build/flat/bad/flat.log
	@if openroad -python -exit scripts/check_targets.py --arrivals tests/cases/flat_clock_pins_late.tsv \
		--flat build/flat --lane-db build/ltm_lane/6_final.odb --top-db build/ltm_top/6_final.odb \
		> build/flat/bad/targets.log 2>&1; then \
		echo "check-targets-bad: a late clock pin passed"; exit 1; fi
	@grep "FAIL" build/flat/bad/targets.log
	@echo "check-targets-bad: both bad inputs were caught"

# gate-level scan shift and four-state reset on the final netlists
gate-sim: build/ltm_lane/6_final.odb build/ltm_top/6_final.odb
	bash scripts/gate_sim.sh ltm_lane scan build/ltm_lane/6_final.v
	bash scripts/gate_sim.sh ltm_lane reset build/ltm_lane/6_final.v
	bash scripts/gate_sim.sh ltm_top scan build/ltm_top/6_final.v build/ltm_lane/6_final.v
	bash scripts/gate_sim.sh ltm_top reset build/ltm_top/6_final.v build/ltm_lane/6_final.v

# show that the gate-level checks catch a broken chain and an unknown output
gate-sim-bad: build/ltm_lane/6_final.odb
	@mkdir -p build/gate_work/bad
	$(PYTHON) tests/cases/gate_bad_netlist.py scan build/ltm_lane/6_final.v build/gate_work/bad/scan.v
	@if GATE_WORK=build/gate_work/bad/scan bash scripts/gate_sim.sh ltm_lane scan build/gate_work/bad/scan.v \
		> build/gate_work/bad/scan.log 2>&1; then echo "gate-sim-bad: a broken chain passed"; exit 1; fi
	@grep "^FAIL scan" build/gate_work/bad/scan.log
	$(PYTHON) tests/cases/gate_bad_netlist.py reset build/ltm_lane/6_final.v build/gate_work/bad/reset.v --port rec_valid
	@if GATE_WORK=build/gate_work/bad/reset bash scripts/gate_sim.sh ltm_lane reset build/gate_work/bad/reset.v \
		> build/gate_work/bad/reset.log 2>&1; then echo "gate-sim-bad: an unknown output passed"; exit 1; fi
	@grep "^FAIL reset" build/gate_work/bad/reset.log
	@echo "gate-sim-bad: both bad netlists were caught"

# full sign-off of both levels and the project's own checks; every step runs
# and the summary lists each
signoff:
	bash scripts/signoff.sh

# layout pictures of both routed levels
picture: build/ltm_lane/6_final.gds build/ltm_top/6_final.gds
	$(PYTHON_EXE) scripts/gds_picture.py build/ltm_lane/6_final.gds ltm_lane doc/images/ltm_lane_routed.png 800
	$(PYTHON_EXE) scripts/gds_picture.py build/ltm_top/6_final.gds ltm_top doc/images/ltm_top_routed.png 1400

# bump feed points for the top's [power] table, printed for signoff/ltm_top.toml
bump-sources: build/ltm_top/2_floorplan.odb
	openroad -python -exit scripts/bump_sources.py $< | sed -n '/^# generated/,$$p'
