# A stage depends on a checksum file that is rewritten only when the sums of
# its inputs change, so it runs again on new content, not on new time stamps.

FLOW_BUILD_ROOT ?= build
FLOW_THREADS ?= 4
MSR_RTL ?= rtl/msr_pkg.sv $(sort $(filter-out rtl/msr_pkg.sv,$(wildcard rtl/*.sv)))
FLOW_STAGES := floorplan pdn scan place
FLOW_COMMON := flow/flow.mk flow/settings/common.tcl flow/scripts/common.tcl $(FLOW_TOOL_FILES)

SLICE_BUILD := $(FLOW_BUILD_ROOT)/msr_slice
TOP_BUILD := $(FLOW_BUILD_ROOT)/msr_top
SLICE_VIEWS := $(SLICE_BUILD)/views

.PHONY: flow-force
flow-force:

# $(call content_sum,SUMFILE,INPUTS)
define content_sum
	@mkdir -p $(dir $1)
	@sha256sum $2 > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; else mv $1.new $1; echo "changed: $(notdir $1)"; fi
endef

stage_script = $(firstword $(wildcard flow/scripts/$2_$1.tcl) flow/scripts/$2.tcl)
stage_env = FLOW_LEVEL=$1 FLOW_BUILD=$(FLOW_BUILD_ROOT)/$1 FLOW_THREADS=$(FLOW_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(SLICE_VIEWS)

# synthesis
$(SLICE_BUILD)/stamps/synth.sum: $(MSR_RTL) flow/constraints/msr_slice_flow.sdc flow/constraints/msr_slice_func.sdc tools/tools.mk tools/synth/synth.tcl flow-force
	$(call content_sum,$@,$(filter-out flow-force,$^))
$(SLICE_BUILD)/synth/msr_slice.v: $(SLICE_BUILD)/stamps/synth.sum
	$(call synthesize,msr_slice,$(SLICE_BUILD)/synth,$(MSR_RTL),flow/constraints/msr_slice_flow.sdc,)

$(TOP_BUILD)/stamps/synth.sum: $(MSR_RTL) flow/constraints/msr_top_flow.sdc flow/constraints/msr_top_func.sdc tools/tools.mk tools/synth/synth.tcl flow-force
	$(call content_sum,$@,$(filter-out flow-force,$^))
$(TOP_BUILD)/synth/msr_top.v: $(TOP_BUILD)/stamps/synth.sum
	$(call synthesize,msr_top,$(TOP_BUILD)/synth,$(MSR_RTL),flow/constraints/msr_top_flow.sdc,msr_slice)

# layout stages: $(call layout_stage,LEVEL,STAGE,INPUT,EXTRA_INPUTS)
define layout_stage
$(FLOW_BUILD_ROOT)/$1/stamps/$2.sum: $3 $4 $(call stage_script,$1,$2) flow/settings/$1.tcl $(FLOW_COMMON) \
    flow/constraints/$1_flow.sdc flow/constraints/$1_func.sdc flow-force
	$$(call content_sum,$$@,$$(filter-out flow-force,$$^))
$(FLOW_BUILD_ROOT)/$1/$2.odb: $(FLOW_BUILD_ROOT)/$1/stamps/$2.sum
	@mkdir -p $(FLOW_BUILD_ROOT)/$1/logs
	@echo "$1: $2"
	@$$(call stage_env,$1) FLOW_INPUT=$3 $$(FLOW_PNR) $(call stage_script,$1,$2) > $(FLOW_BUILD_ROOT)/$1/logs/$2.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD_ROOT)/$1/logs/$2.log; exit 1)
.PHONY: $1-$2
$1-$2: $(FLOW_BUILD_ROOT)/$1/$2.odb
endef

$(eval $(call layout_stage,msr_slice,floorplan,$(SLICE_BUILD)/synth/msr_slice.v))
$(eval $(call layout_stage,msr_slice,pdn,$(SLICE_BUILD)/floorplan.odb))
$(eval $(call layout_stage,msr_slice,scan,$(SLICE_BUILD)/pdn.odb))
$(eval $(call layout_stage,msr_slice,place,$(SLICE_BUILD)/scan.odb))

# The slice's abstract and timing views for the top, one session a corner,
# since a session with several corners loaded gives every view the slow
# clock-to-output.
SLICE_VIEW_CORNERS := SS TT FF
$(SLICE_BUILD)/stamps/views.sum: $(SLICE_BUILD)/place.odb flow/scripts/views.tcl $(FLOW_COMMON) \
    flow/settings/msr_slice.tcl flow/constraints/msr_slice_func.sdc flow-force
	$(call content_sum,$@,$(filter-out flow-force,$^))
$(SLICE_VIEWS)/msr_slice.lef: $(SLICE_BUILD)/stamps/views.sum
	@mkdir -p $(SLICE_VIEWS) $(SLICE_BUILD)/logs
	@echo "msr_slice: views"
	@$(foreach corner,$(SLICE_VIEW_CORNERS),$(call stage_env,msr_slice) FLOW_CORNER=$(corner) MSR_VIEW_SDC=1 \
	  $(FLOW_PNR) flow/scripts/views.tcl > $(SLICE_BUILD)/logs/views_$(corner).log 2>&1 \
	  || (tail -30 $(SLICE_BUILD)/logs/views_$(corner).log; exit 1);)
.PHONY: msr_slice-views
msr_slice-views: $(SLICE_VIEWS)/msr_slice.lef

$(eval $(call layout_stage,msr_top,floorplan,$(TOP_BUILD)/synth/msr_top.v,$(SLICE_VIEWS)/msr_slice.lef))
$(eval $(call layout_stage,msr_top,pdn,$(TOP_BUILD)/floorplan.odb))
$(eval $(call layout_stage,msr_top,scan,$(TOP_BUILD)/pdn.odb))
$(eval $(call layout_stage,msr_top,place,$(TOP_BUILD)/scan.odb))

.PHONY: msr_slice-synth msr_top-synth
msr_slice-synth: $(SLICE_BUILD)/synth/msr_slice.v
msr_top-synth: $(TOP_BUILD)/synth/msr_top.v

# pictures of the placed layouts
$(FLOW_BUILD_ROOT)/%/reports/place.png: $(FLOW_BUILD_ROOT)/%/place.odb flow/scripts/image.tcl
	@echo "$*: picture"
	@$(call stage_env,$*) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/image.tcl > $(FLOW_BUILD_ROOT)/$*/logs/image.log 2>&1

# timing of the placed layouts in functional mode
$(FLOW_BUILD_ROOT)/%/reports/timing_func.txt: $(FLOW_BUILD_ROOT)/%/place.odb flow/scripts/report_func.tcl flow/scripts/timing_report.tcl
	@echo "$*: functional timing"
	@$(call stage_env,$*) $(FLOW_PNR) flow/scripts/report_func.tcl > $(FLOW_BUILD_ROOT)/$*/logs/report_func.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD_ROOT)/$*/logs/report_func.log; exit 1)

# congestion, from the global route at the end of placement
$(FLOW_BUILD_ROOT)/%/reports/congestion.txt: $(FLOW_BUILD_ROOT)/%/place.odb
	@sed -n '/Final congestion report/,/GRT-9011/p' $(FLOW_BUILD_ROOT)/$*/logs/place.log > $@

.PHONY: msr_slice msr_top flow-place
msr_slice: $(SLICE_VIEWS)/msr_slice.lef $(foreach report,place.png timing_func.txt congestion.txt,$(SLICE_BUILD)/reports/$(report))
msr_top: $(foreach report,place.png timing_func.txt congestion.txt,$(TOP_BUILD)/reports/$(report))
flow-place: msr_slice msr_top

# floorplan and scan targets of the placed layouts
.PHONY: check-floorplan
check-floorplan:
	@for level in msr_slice msr_top; do \
	  CHECK_LEVEL=$$level PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD_ROOT=$(FLOW_BUILD_ROOT) \
	    openroad -exit -no_splash scripts/check_floorplan.tcl > $(FLOW_BUILD_ROOT)/check_floorplan_$$level.log 2>&1; \
	  status=$$?; \
	  grep -E '^(ok|MISS|check_floorplan)' $(FLOW_BUILD_ROOT)/check_floorplan_$$level.log; \
	  if [ $$status -ne 0 ]; then echo "check_floorplan $$level failed, see $(FLOW_BUILD_ROOT)/check_floorplan_$$level.log"; exit 1; fi; \
	done
