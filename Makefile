SHELL := /bin/bash
.DEFAULT_GOAL := help

RTL_PKG := rtl/msr_pkg.sv
RTL := $(RTL_PKG) $(sort $(filter-out $(RTL_PKG),$(wildcard rtl/*.sv)))
SIM_MODELS := $(sort $(wildcard tb/macros/*.sv) $(wildcard tb/cells/*.sv))
BUILD := build
SIGNOFF_JOBS ?= 4

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include scripts/targets/targets.mk
-include model/model.mk

.PHONY: help
help:
	@echo "make ci          what CI runs: lint, benches, sign-off function groups, flow to GDS, own checks"
	@echo "make lint        Verilator lint of the RTL"
	@echo "make bench       slice and top benches in Verilator, every run"
	@echo "make test-lanes1 slice bench at LANES = 1"
	@echo "make flow-place  synthesis, floorplan, power grid, scan and placement at both levels"
	@echo "make flow-route  the same, then clock tree, routing, GDS and the slice's views"
	@echo "make eco         B0 by ECO on the routed A0 levels, with the count of edited cells"
	@echo "make views       hand-off views of A0 and B0 at both levels into build/views"
	@echo "make model       Murphi models of the message protocol and the lane pipeline"
	@echo "make signoff     A0 and B0 at both levels, the sign-off command at each, then the own target scripts"

# lint
.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module msr_top $(RTL) $(SIM_MODELS) 2>&1 | tee $(BUILD)/lint.log | grep -E '^%(Error|Warning)' | head -50; \
	  ! grep -q '^%Error' $(BUILD)/lint.log

# benches in Verilator, as the sign-off command runs them
SLICE_RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/msr_slice.json'))['files']))")
TOP_RTL := $(shell python3 -c "import json;print(' '.join(json.load(open('designs/msr_top.json'))['files']))")
SLICE_RUNS := $(shell python3 -c "import json;print(' '.join(r.replace(' ',',') for r in json.load(open('designs/msr_slice.json'))['bench']['plusargs']))")
TOP_RUNS := $(shell python3 -c "import json;print(' '.join(r.replace(' ',',') for r in json.load(open('designs/msr_top.json'))['bench']['plusargs']))")
VERILATOR_BENCH := verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Itb -j 4

# $(call bench,TOP,RTL,BENCH FILE,RUNS,FOLDER)
define bench
	rm -rf $5 && mkdir -p $5
	$(VERILATOR_BENCH) --top-module $1 --Mdir $5/obj $2 $(SIM_MODELS) $3 -o $1 > $5/build.log 2>&1 || (tail -20 $5/build.log; exit 1)
	fails=0; for run in $4; do \
	  args=$$(echo $$run | tr ',' ' '); \
	  timeout 120 $5/obj/$1 $$args +period_ns=0.64 > $5/$$run.log 2>&1; \
	  last=$$(grep -v "^- " $5/$$run.log | tail -1); \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $5/$$run.log; then echo "pass $1 $$run"; \
	  else echo "FAIL $1 $$run: $$last"; fails=1; fi; \
	done; exit $$fails
endef

.PHONY: bench bench-slice bench-top test-lanes1
bench: bench-slice bench-top
bench-slice:
	$(call bench,msr_slice_tb,$(SLICE_RTL),tb/msr_slice_tb.sv,$(SLICE_RUNS),$(BUILD)/bench/msr_slice)
bench-top:
	$(call bench,msr_top_tb,$(TOP_RTL),tb/msr_top_tb.sv,$(TOP_RUNS),$(BUILD)/bench/msr_top)

# the slice with one lane; the sign-off bench may not set parameters
test-lanes1:
	$(call bench,msr_slice_lanes1_tb,$(SLICE_RTL),tb/msr_slice_lanes1_tb.sv,+test=lanes1 +test=alias +test=random$(comma)+seed=3,$(BUILD)/bench/msr_slice_lanes1)

comma := ,

# sign-off: every level to GDS, the command on each, A0 then B0, then the
# project's own scripts for what the command does not measure
.PHONY: signoff signoff-msr_slice signoff-msr_top signoff-msr_slice-b0 signoff-msr_top-b0
signoff: flow-route
	$(MAKE) signoff-msr_slice signoff-msr_top
	$(MAKE) eco
	$(MAKE) signoff-msr_slice-b0 signoff-msr_top-b0
	$(MAKE) targets
signoff-msr_slice:
	signoff run signoff/msr_slice.toml -j $(SIGNOFF_JOBS)
signoff-msr_top:
	signoff run signoff/msr_top.toml -j $(SIGNOFF_JOBS)
signoff-msr_slice-b0:
	signoff run signoff/msr_slice_b0.toml -j $(SIGNOFF_JOBS)
signoff-msr_top-b0:
	signoff run signoff/msr_top_b0.toml -j $(SIGNOFF_JOBS)

# what CI runs
.PHONY: ci
ci:
	scripts/ci.sh
