# Targets that the sign-off command does not measure. TARGET_STAGE picks the
# databases (final by default; place, cts or route while those are the
# newest). Figures are printed as 'KEY VALUE' and kept in TARGET_OUT.

TARGET_STAGE ?= final
TARGET_OUT ?= $(FLOW_BUILD_ROOT)/targets
TARGET_LEVELS := msr_slice msr_top
TARGET_CORNERS := SS FF
TARGET_MODES := func shift
TARGET_SLICE_DB ?= $(FLOW_BUILD_ROOT)/msr_slice/$(TARGET_STAGE).odb
TARGET_TOP_DB ?= $(FLOW_BUILD_ROOT)/msr_top/$(TARGET_STAGE).odb
target_db = $(if $(filter msr_slice,$1),$(TARGET_SLICE_DB),$(TARGET_TOP_DB))
target_env = TARGET_LEVEL=$1 TARGET_DB=$(call target_db,$1) TARGET_OUT=$(TARGET_OUT) TARGET_NAME=$2 \
  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(SLICE_VIEWS) FLOW_THREADS=$(FLOW_THREADS)

# $(call run_target,LEVEL,NAME,SCRIPT,EXTRA_ENV,TAG): the tool's log goes to
# a file, the figures and misses to the terminal
run_log = $(TARGET_OUT)/logs/$2_$1_$(TARGET_STAGE)$5.log
define run_target
	@mkdir -p $(TARGET_OUT)/logs
	@echo "$(strip $2 $1 $(TARGET_STAGE) $(subst _, ,$5))"
	@$(call target_env,$1,$2) TARGET_TAG=$5 $4 $(FLOW_PNR) $3 > $(run_log) 2>&1; \
	  status=$$?; \
	  grep -E '^([a-z][a-z0-9_]* \S+|MISS .*)$$' $(run_log); \
	  if [ $$status -ne 0 ]; then echo "$2 $1 failed, see $(run_log)"; exit 1; fi
endef

.PHONY: targets layout-targets repair-margins constraint-coverage flat-timing scan-sim-slice scan-sim-top
targets:
	@status=0; \
	for target in layout-targets repair-margins constraint-coverage flat-timing scan-sim-slice scan-sim-top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

# Vt mix, hold buffers, slice use, channels, clock slew, instance and macro counts
layout-targets:
	@status=0; \
	for level in $(TARGET_LEVELS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) layout-targets-one TARGET_ONE=$$level || status=1; \
	done; exit $$status
.PHONY: layout-targets-one
layout-targets-one:
	$(call run_target,$(TARGET_ONE),layout_targets,scripts/targets/layout_targets.tcl)

# nets in the B0 transition band and endpoints near hold, at SS and FF in both modes
repair-margins:
	@status=0; \
	for level in $(TARGET_LEVELS); do for corner in $(TARGET_CORNERS); do for mode in $(TARGET_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) repair-margins-one TARGET_ONE=$$level MARGIN_CORNER=$$corner MARGIN_MODE=$$mode || status=1; \
	done; done; done; exit $$status
.PHONY: repair-margins-one
repair-margins-one:
	$(call run_target,$(TARGET_ONE),repair_margins,scripts/targets/repair_margins.tcl,FLOW_CORNER=$(MARGIN_CORNER) TARGET_MODE=$(MARGIN_MODE),_$(MARGIN_CORNER)_$(MARGIN_MODE))

# each port's delay, case or exception, unclocked registers and unconstrained
# endpoints, and the paths of each exception, in both modes without
# parasitics; CONSTRAINT_SDC puts another SDC in place of the mode's for one
# run of constraint-coverage-one
constraint-coverage:
	@status=0; \
	for level in $(TARGET_LEVELS); do for mode in $(TARGET_MODES); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) constraint-coverage-one TARGET_ONE=$$level COVERAGE_MODE=$$mode || status=1; \
	done; done; exit $$status
.PHONY: constraint-coverage-one
constraint-coverage-one:
	$(call run_target,$(TARGET_ONE),constraint_coverage,scripts/targets/constraint_coverage.tcl,TARGET_MODE=$(COVERAGE_MODE) $(if $(CONSTRAINT_SDC),CONSTRAINT_SDC=$(CONSTRAINT_SDC)),_$(COVERAGE_MODE))

# The whole block at once: the top's netlist with each slice copy's
# parasitics, at SS and FF in both modes. A level's SPEF is the flow's where
# it wrote one for the stage or for routing, else extracted here. Each corner
# and mode first resolves the top's constraints in a session of the top alone
# with the slices' views (port_reference.tcl), and flat timing reads them so
# resolved. FLAT_REVISION = b0 times B0's final levels on B0's constraints
# and slice views.
FLAT_STAGE ?= $(TARGET_STAGE)
FLAT_REVISION ?= a0
flat_spef = $(firstword $(wildcard $(FLOW_BUILD_ROOT)/$1/$(FLAT_STAGE).spef $(if $(filter final,$(FLAT_STAGE)),$(FLOW_BUILD_ROOT)/$1/route.spef)))
ifeq ($(FLAT_REVISION),b0)
FLAT_LEVEL_ROOT := $(ECO_BUILD)
FLAT_SLICE_SPEF ?= $(ECO_BUILD)/msr_slice/final.spef
FLAT_TOP_SPEF ?= $(ECO_BUILD)/msr_top/final.spef
FLAT_SLICE_VIEWS ?= $(ECO_SLICE_VIEWS)
FLAT_SDC_PREFIX := eco/constraints/msr_top_b0
else
FLAT_LEVEL_ROOT := $(FLOW_BUILD_ROOT)
FLAT_SLICE_SPEF ?= $(call flat_spef,msr_slice)
FLAT_TOP_SPEF ?= $(call flat_spef,msr_top)
FLAT_SLICE_VIEWS ?= $(SLICE_VIEWS)
FLAT_SDC_PREFIX := flow/constraints/msr_top
endif
flat-timing:
	@mkdir -p $(TARGET_OUT)/logs
	@status=0; \
	for corner in $(TARGET_CORNERS); do \
	  slice_spef=$(FLAT_SLICE_SPEF); top_spef=$(FLAT_TOP_SPEF); \
	  for level in $(TARGET_LEVELS); do \
	    if [ $$level = msr_slice ] && [ -n "$$slice_spef" ]; then continue; fi; \
	    if [ $$level = msr_top ] && [ -n "$$top_spef" ]; then continue; fi; \
	    log=$(TARGET_OUT)/logs/parasitics_$${level}_$(FLAT_STAGE)_$$corner.log; \
	    TARGET_LEVEL=$$level TARGET_DB=$(FLAT_LEVEL_ROOT)/$$level/$(FLAT_STAGE).odb TARGET_OUT=$(TARGET_OUT) \
	      TARGET_NAME=parasitics TARGET_TAG=_$$corner FLOW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      BLOCK_VIEWS=$(FLAT_SLICE_VIEWS) FLOW_THREADS=$(FLOW_THREADS) $(FLOW_PNR) scripts/targets/parasitics.tcl > $$log 2>&1 \
	      || { grep '^MISS' $$log; echo "parasitics of $$level failed, see $$log"; status=1; continue; }; \
	    spef=$$(sed -n 's/^spef //p' $$log); \
	    if [ $$level = msr_slice ]; then slice_spef=$$spef; else top_spef=$$spef; fi; \
	  done; \
	  for mode in $(TARGET_MODES); do \
	    resolved=$(TARGET_OUT)/flat_constraints_$(FLAT_STAGE)_$${corner}_$$mode.sdc; \
	    rm -f $$resolved; \
	    echo "port_reference $(FLAT_STAGE) $$corner $$mode"; \
	    log=$(TARGET_OUT)/logs/port_reference_$(FLAT_STAGE)_$${corner}_$$mode.log; \
	    TARGET_OUT=$(TARGET_OUT) FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$$mode FLOW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      FLAT_TOP_NETLIST=$(FLAT_LEVEL_ROOT)/msr_top/$(FLAT_STAGE).v FLAT_TOP_SPEF=$${top_spef:-missing} \
	      FLAT_SLICE_VIEWS=$(FLAT_SLICE_VIEWS) FLAT_SDC=$(FLAT_SDC_PREFIX)_$$mode.sdc FLAT_RESOLVED_SDC=$$resolved \
	      FLOW_THREADS=$(FLOW_THREADS) $(FLOW_PNR) scripts/targets/port_reference.tcl > $$log 2>&1 || status=1; \
	    grep -E '^([a-z][a-z0-9_]* \S+|MISS .*)$$' $$log; \
	    echo "flat_timing $(FLAT_STAGE) $$corner $$mode"; \
	    log=$(TARGET_OUT)/logs/flat_timing_$(FLAT_STAGE)_$${corner}_$$mode.log; \
	    TARGET_OUT=$(TARGET_OUT) FLAT_STAGE=$(FLAT_STAGE) FLAT_MODE=$$mode FLOW_CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	      FLAT_TOP_NETLIST=$(FLAT_LEVEL_ROOT)/msr_top/$(FLAT_STAGE).v FLAT_SLICE_NETLIST=$(FLAT_LEVEL_ROOT)/msr_slice/$(FLAT_STAGE).v \
	      FLAT_TOP_SPEF=$${top_spef:-missing} FLAT_SLICE_SPEF=$${slice_spef:-missing} FLAT_RESOLVED_SDC=$$resolved \
	      FLOW_THREADS=$(FLOW_THREADS) $(FLOW_PNR) scripts/targets/flat_timing.tcl > $$log 2>&1 || status=1; \
	    grep -E '^([a-z][a-z0-9_]* \S+|MISS .*)$$' $$log; \
	  done; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_timing failed, see $(TARGET_OUT)/logs"; fi; exit $$status

# scan shift through every chain of the netlists
SCAN_SLICE_NETLIST ?= $(FLOW_BUILD_ROOT)/msr_slice/$(TARGET_STAGE).v
SCAN_TOP_NETLIST ?= $(FLOW_BUILD_ROOT)/msr_top/$(TARGET_STAGE).v
SCAN_SLICE_CHAINS ?= $(FLOW_BUILD_ROOT)/msr_slice/reports/scan_chains.txt
SCAN_TOP_CHAINS ?= $(FLOW_BUILD_ROOT)/msr_top/reports/scan_chains.txt
scan-sim-slice:
	python3 scripts/targets/scan_shift.py --level msr_slice --netlist $(SCAN_SLICE_NETLIST) \
	  --chains $(SCAN_SLICE_CHAINS) --platform $(PLATFORM_DIR) --jobs $(FLOW_THREADS) \
	  --out $(TARGET_OUT)/scan/msr_slice
scan-sim-top:
	python3 scripts/targets/scan_shift.py --level msr_top --netlist $(SCAN_TOP_NETLIST) \
	  --chains $(SCAN_TOP_CHAINS) --slice-netlist $(SCAN_SLICE_NETLIST) --slice-chains $(SCAN_SLICE_CHAINS) \
	  --platform $(PLATFORM_DIR) --jobs $(FLOW_THREADS) --out $(TARGET_OUT)/scan/msr_top
