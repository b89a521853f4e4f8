# A stage depends on a checksum file that is rewritten only when the sums of
# its inputs change, so it runs again on new content, not on new time stamps.

FLOW_BUILD_ROOT ?= build
FLOW_THREADS ?= 4
PYTHON_EXE ?= python3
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
# the helpers that the tree's and the route's scripts source
CTS_HELPERS := flow/scripts/corners.tcl flow/scripts/stage_report.tcl flow/scripts/timing_report.tcl flow/scripts/hold_repair.tcl
ROUTE_HELPERS := $(CTS_HELPERS) flow/scripts/route_repair.tcl flow/scripts/port_windows.tcl flow/scripts/route_markers.tcl
# Routed wires are extracted by OpenROAD's extractor (flow/scripts/parasitics.tcl).
FLOW_EXTRACTOR ?= openroad
EXTRACT_FILES := flow/scripts/parasitics.tcl flow/scripts/extract.tcl
stage_env = FLOW_LEVEL=$1 FLOW_BUILD=$(FLOW_BUILD_ROOT)/$1 FLOW_THREADS=$(FLOW_THREADS) \
  PLATFORM_DIR=$(PLATFORM_DIR) BLOCK_VIEWS=$(SLICE_VIEWS) FLOW_EXTRACTOR=$(FLOW_EXTRACTOR)

# Every stage of the top times the slice by its views, so each depends on
# their content, the timing views as well as the abstract.
SLICE_VIEW_CORNERS := SS TT FF
SLICE_VIEW_FILES := $(SLICE_VIEWS)/msr_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(SLICE_VIEWS)/msr_slice_$(corner).lib)
LEVEL_INPUTS_msr_top := $(SLICE_VIEW_FILES)

# synthesis
$(SLICE_BUILD)/stamps/synth.sum: $(MSR_RTL) flow/constraints/msr_slice_flow.sdc flow/constraints/msr_slice_func.sdc tools/tools.mk tools/synth/synth.tcl flow-force
	$(call content_sum,$@,$(filter-out flow-force,$^))
$(SLICE_BUILD)/synth/msr_slice.v: $(SLICE_BUILD)/stamps/synth.sum
	$(call synthesize,msr_slice,$(SLICE_BUILD)/synth,$(MSR_RTL),flow/constraints/msr_slice_flow.sdc,)

$(TOP_BUILD)/stamps/synth.sum: $(MSR_RTL) flow/constraints/msr_top_flow.sdc flow/constraints/msr_top_func.sdc tools/tools.mk tools/synth/synth.tcl flow-force
	$(call content_sum,$@,$(filter-out flow-force,$^))
$(TOP_BUILD)/synth/msr_top.v: $(TOP_BUILD)/stamps/synth.sum
	$(call synthesize,msr_top,$(TOP_BUILD)/synth,$(MSR_RTL),flow/constraints/msr_top_flow.sdc,msr_slice)

# layout stages: $(call layout_stage,LEVEL,STAGE,INPUT,EXTRA_INPUTS[,SCRIPT])
# SCRIPT names the stage's script where it differs from the stage
define layout_stage
$(FLOW_BUILD_ROOT)/$1/stamps/$2.sum: $3 $4 $(call stage_script,$1,$(or $5,$2)) flow/settings/$1.tcl $(FLOW_COMMON) $(LEVEL_INPUTS_$1) \
    flow/constraints/$1_flow.sdc flow/constraints/$1_func.sdc flow-force
	$$(call content_sum,$$@,$$(filter-out flow-force,$$^))
$(FLOW_BUILD_ROOT)/$1/$2.odb: $(FLOW_BUILD_ROOT)/$1/stamps/$2.sum
	@mkdir -p $(FLOW_BUILD_ROOT)/$1/logs
	@echo "$1: $2"
	@$$(call stage_env,$1) FLOW_INPUT=$3 $$(FLOW_PNR) $(call stage_script,$1,$(or $5,$2)) > $(FLOW_BUILD_ROOT)/$1/logs/$2.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD_ROOT)/$1/logs/$2.log; exit 1)
.PHONY: $1-$2
$1-$2: $(FLOW_BUILD_ROOT)/$1/$2.odb
endef

$(eval $(call layout_stage,msr_slice,floorplan,$(SLICE_BUILD)/synth/msr_slice.v))
$(eval $(call layout_stage,msr_slice,pdn,$(SLICE_BUILD)/floorplan.odb))
$(eval $(call layout_stage,msr_slice,scan,$(SLICE_BUILD)/pdn.odb))
$(eval $(call layout_stage,msr_slice,place,$(SLICE_BUILD)/scan.odb))
$(eval $(call layout_stage,msr_slice,cts,$(SLICE_BUILD)/place.odb,$(CTS_HELPERS) flow/scripts/clock_tree.tcl flow/scripts/port_buffers.tcl))
$(eval $(call layout_stage,msr_slice,route,$(SLICE_BUILD)/cts.odb,$(ROUTE_HELPERS) $(EXTRACT_FILES)))
$(eval $(call layout_stage,msr_slice,final,$(SLICE_BUILD)/route.odb,,finish))

# the route stage writes the extracted parasitics beside its database, and
# the final stage its DEF
$(FLOW_BUILD_ROOT)/%/route.spef: $(FLOW_BUILD_ROOT)/%/route.odb ;
$(FLOW_BUILD_ROOT)/%/final.def: $(FLOW_BUILD_ROOT)/%/final.odb ;

# The slice's abstract and timing views for the top, from its routed
# database, one session a corner, since a session with several corners
# loaded gives every view the slow clock-to-output.
$(SLICE_BUILD)/stamps/views.sum: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/route.spef flow/scripts/views.tcl $(FLOW_COMMON) \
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
$(SLICE_VIEWS)/msr_slice_%.lib: $(SLICE_VIEWS)/msr_slice.lef ;

$(eval $(call layout_stage,msr_top,floorplan,$(TOP_BUILD)/synth/msr_top.v,$(SLICE_VIEWS)/msr_slice.lef))
$(eval $(call layout_stage,msr_top,pdn,$(TOP_BUILD)/floorplan.odb,flow/scripts/grid_msr_top.tcl))
$(eval $(call layout_stage,msr_top,scan,$(TOP_BUILD)/pdn.odb))
$(eval $(call layout_stage,msr_top,place,$(TOP_BUILD)/scan.odb))
$(eval $(call layout_stage,msr_top,cts,$(TOP_BUILD)/place.odb,$(CTS_HELPERS) flow/scripts/clock_tree.tcl flow/scripts/port_buffers.tcl flow/scripts/trunk_msr_top.tcl))
$(eval $(call layout_stage,msr_top,route,$(TOP_BUILD)/cts.odb,$(ROUTE_HELPERS) $(EXTRACT_FILES) flow/scripts/grid_msr_top.tcl))
$(eval $(call layout_stage,msr_top,final,$(TOP_BUILD)/route.odb,,finish))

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
	@sed -n '/Final congestion report/,/GRT-0018/p' $(FLOW_BUILD_ROOT)/$*/logs/place.log > $@

# GDS of the routed levels, with the kit's cells; the top takes the slice's
# GDS for its blocks. The kit ships no layout for its memories.
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach flavour,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)
GDS_ALLOW_EMPTY := fake.*

# $(call gds_stage,LEVEL,EXTRA_LEFS,EXTRA_GDS)
define gds_stage
$(FLOW_BUILD_ROOT)/$1/stamps/gds.sum: $(FLOW_BUILD_ROOT)/$1/final.def flow/scripts/merge_gds.py $2 $3 flow-force
	$$(call content_sum,$$@,$$(filter-out flow-force,$$^))
$(FLOW_BUILD_ROOT)/$1/final.gds: $(FLOW_BUILD_ROOT)/$1/stamps/gds.sum
	@echo "$1: gds"
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --tech $(GDS_TECH) --def $(FLOW_BUILD_ROOT)/$1/final.def --top $1 \
	  --out $$@ --lef $(GDS_LEFS) $2 --gds $(CELL_GDS) $3 --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(FLOW_BUILD_ROOT)/$1/logs/gds.log 2>&1 || (tail -20 $(FLOW_BUILD_ROOT)/$1/logs/gds.log; rm -f $$@; exit 1)
endef
$(eval $(call gds_stage,msr_slice,,))
$(eval $(call gds_stage,msr_top,$(SLICE_VIEWS)/msr_slice.lef,$(SLICE_BUILD)/final.gds))

# pictures of the routed layouts
$(FLOW_BUILD_ROOT)/%/reports/final.png: $(FLOW_BUILD_ROOT)/%/final.odb flow/scripts/image.tcl
	@echo "$*: routed picture"
	@$(call stage_env,$*) FLOW_IMAGE_STAGE=final QT_QPA_PLATFORM=offscreen openroad -exit -no_splash flow/scripts/image.tcl \
	  > $(FLOW_BUILD_ROOT)/$*/logs/image_final.log 2>&1

.PHONY: msr_slice-gds msr_top-gds msr_slice-final msr_top-final flow-route
msr_slice-gds: $(SLICE_BUILD)/final.gds
msr_top-gds: $(TOP_BUILD)/final.gds
msr_slice-final: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/reports/final.png $(SLICE_VIEWS)/msr_slice.lef
msr_top-final: $(TOP_BUILD)/final.gds $(TOP_BUILD)/reports/final.png
flow-route: msr_slice-final msr_top-final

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

# delay and slew per 100 um of repeated wire, by layer pair, repeater and
# step, on an empty die at SS: the figures behind the spine and trunk plans
.PHONY: wire-figures
wire-figures: $(FLOW_BUILD_ROOT)/wires/wire_delay.txt
$(FLOW_BUILD_ROOT)/wires/wire_delay.txt: flow/scripts/wire_delay.tcl flow/settings/common.tcl
	@mkdir -p $(FLOW_BUILD_ROOT)/wires
	@echo "wire figures"
	@PLATFORM_DIR=$(PLATFORM_DIR) FLOW_BUILD=$(FLOW_BUILD_ROOT)/wires FLOW_THREADS=$(FLOW_THREADS) \
	  $(FLOW_PNR) flow/scripts/wire_delay.tcl > $(FLOW_BUILD_ROOT)/wires/wire_delay.log 2>&1 \
	  || (tail -30 $(FLOW_BUILD_ROOT)/wires/wire_delay.log; exit 1)
