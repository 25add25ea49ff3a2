# build products go to build/, which is never committed
BUILD ?= build
THREADS ?= 8
# OpenROAD-flow-scripts as installed on this machine, unless the environment names another
FLOW_HOME ?= /opt/orfs/flow
export BUILD THREADS FLOW_HOME

.PHONY: all bench ci ci-function ci-flow clean

all: place

include model/model.mk
include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include flow/handoff.mk

bench:
	signoff run signoff/act_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench -j $(THREADS)

# the test command: function at both levels, then the partition placed and both levels held to their
# constraints; make stops at the first step that fails
ci: ci-function ci-flow
	@echo "ci: every step passed"

ci-function:
	signoff run signoff/act_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_top -j $(THREADS)
	signoff run signoff/act_tracker.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_tracker -j $(THREADS)
	python3 -m pytest -q tests
	python3 scripts/four_state.py --work $(BUILD)/checks/ci_four_state

ci-flow: place-tracker synth-top
	signoff run signoff/act_tracker.toml --early $(BUILD)/tracker/place/act_tracker.odb --out $(BUILD)/signoff/ci_tracker_early -j $(THREADS)
	signoff run signoff/act_top.toml --early $(BUILD)/top/synth/act_top.v --out $(BUILD)/signoff/ci_top_early -j $(THREADS)
	openroad -python -exit scripts/check_floorplan.py tracker $(BUILD)/tracker/place/act_tracker.odb

clean:
	rm -rf $(BUILD)/*
