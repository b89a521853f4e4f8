# B0 is made by ECO from A0's routed levels, the slice first; the top is
# repaired on the B0 slice's views. Stages are content-stamped as in the flow.

ECO_BUILD := $(FLOW_BUILD_ROOT)/b0
ECO_SLICE := $(ECO_BUILD)/msr_slice
ECO_TOP := $(ECO_BUILD)/msr_top
ECO_SLICE_VIEWS := $(ECO_SLICE)/views
ECO_FILES := eco/eco.mk eco/eco.tcl eco/settings.tcl eco/constraints/b0_limits.sdc $(FLOW_COMMON) $(ROUTE_HELPERS) $(EXTRACT_FILES)
eco_env = FLOW_LEVEL=$1 FLOW_BUILD=$(ECO_BUILD)/$1 FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  BLOCK_VIEWS=$(ECO_SLICE_VIEWS) FLOW_EXTRACTOR=$(FLOW_EXTRACTOR)

# $(call eco_stage,LEVEL,EXTRA_INPUTS)
define eco_stage
$(ECO_BUILD)/$1/stamps/eco.sum: $(FLOW_BUILD_ROOT)/$1/final.odb $(FLOW_BUILD_ROOT)/$1/route.spef $(ECO_FILES) \
    flow/settings/$1.tcl flow/constraints/$1_flow.sdc flow/constraints/$1_func.sdc eco/constraints/$1_b0_flow.sdc $2 flow-force
	$$(call content_sum,$$@,$$(filter-out flow-force,$$^))
$(ECO_BUILD)/$1/final.odb: $(ECO_BUILD)/$1/stamps/eco.sum
	@mkdir -p $(ECO_BUILD)/$1/logs
	@echo "$1: B0 ECO"
	@$$(call eco_env,$1) ECO_START_DB=$(FLOW_BUILD_ROOT)/$1/final.odb ECO_START_SPEF=$(FLOW_BUILD_ROOT)/$1/route.spef \
	  $$(FLOW_PNR) eco/eco.tcl > $(ECO_BUILD)/$1/logs/eco.log 2>&1 \
	  || (tail -30 $(ECO_BUILD)/$1/logs/eco.log; rm -f $$@; exit 1)
endef
$(ECO_BUILD)/%/final.v: $(ECO_BUILD)/%/final.odb ;
$(ECO_BUILD)/%/final.spef: $(ECO_BUILD)/%/final.odb ;

# $(call eco_gds,LEVEL,EXTRA_LEFS,EXTRA_GDS)
define eco_gds
$(ECO_BUILD)/$1/stamps/gds.sum: $(ECO_BUILD)/$1/final.def flow/scripts/merge_gds.py $2 $3 flow-force
	$$(call content_sum,$$@,$$(filter-out flow-force,$$^))
$(ECO_BUILD)/$1/final.gds: $(ECO_BUILD)/$1/stamps/gds.sum
	@echo "$1: B0 gds"
	@$(PYTHON_EXE) flow/scripts/merge_gds.py --tech $(GDS_TECH) --def $(ECO_BUILD)/$1/final.def --top $1 \
	  --out $$@ --lef $(GDS_LEFS) $2 --gds $(CELL_GDS) $3 --allow-empty '$(GDS_ALLOW_EMPTY)' \
	  > $(ECO_BUILD)/$1/logs/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/$1/logs/gds.log; rm -f $$@; exit 1)
endef

$(eval $(call eco_stage,msr_slice,))
$(eval $(call eco_gds,msr_slice,,))

# the B0 slice's abstract and timing views, one session a corner
$(ECO_SLICE)/stamps/views.sum: $(ECO_SLICE)/final.odb $(ECO_SLICE)/final.spef eco/views.tcl $(FLOW_COMMON) \
    flow/settings/msr_slice.tcl flow/constraints/msr_slice_func.sdc eco/constraints/msr_slice_b0_func.sdc \
    eco/constraints/b0_limits.sdc flow-force
	$(call content_sum,$@,$(filter-out flow-force,$^))
$(ECO_SLICE_VIEWS)/msr_slice.lef: $(ECO_SLICE)/stamps/views.sum
	@echo "msr_slice: B0 views"
	@$(foreach corner,$(SLICE_VIEW_CORNERS),$(call eco_env,msr_slice) FLOW_CORNER=$(corner) MSR_VIEW_SDC=1 \
	  VIEW_DB=$(ECO_SLICE)/final.odb VIEW_SPEF=$(ECO_SLICE)/final.spef VIEW_SDC=eco/constraints/msr_slice_b0_func.sdc \
	  VIEW_OUT=$(ECO_SLICE_VIEWS) $(FLOW_PNR) eco/views.tcl > $(ECO_SLICE)/logs/views_$(corner).log 2>&1 \
	  || (tail -30 $(ECO_SLICE)/logs/views_$(corner).log; exit 1);)

$(ECO_SLICE_VIEWS)/msr_slice_%.lib: $(ECO_SLICE_VIEWS)/msr_slice.lef ;
ECO_SLICE_VIEW_FILES := $(ECO_SLICE_VIEWS)/msr_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$(ECO_SLICE_VIEWS)/msr_slice_$(corner).lib)

$(eval $(call eco_stage,msr_top,$(ECO_SLICE_VIEW_FILES)))
$(eval $(call eco_gds,msr_top,$(ECO_SLICE_VIEWS)/msr_slice.lef,$(ECO_SLICE)/final.gds))

# cells added, resized, moved and removed against A0, at most 3% added and moved
.PHONY: eco eco-msr_slice eco-msr_top eco-count eco-count-msr_slice eco-count-msr_top
eco-count-msr_slice eco-count-msr_top: eco-count-%:
	python3 scripts/targets/eco_count.py --level $* $(FLOW_BUILD_ROOT)/$*/final.def $(ECO_BUILD)/$*/final.def
eco-msr_slice: $(ECO_SLICE)/final.gds $(ECO_SLICE_VIEWS)/msr_slice.lef
	@$(MAKE) --no-print-directory eco-count-msr_slice
eco-msr_top: $(ECO_TOP)/final.gds
	@$(MAKE) --no-print-directory eco-count-msr_top
eco: eco-msr_slice eco-msr_top
eco-count:
	python3 scripts/targets/eco_count.py --level msr_slice $(SLICE_BUILD)/final.def $(ECO_SLICE)/final.def \
	  --level msr_top $(TOP_BUILD)/final.def $(ECO_TOP)/final.def

# B0 netlists against the RTL and against A0's
.PHONY: msr_slice-b0-equivalence msr_top-b0-equivalence
msr_slice-b0-equivalence: $(ECO_SLICE)/final.odb
	$(call prove_revision,msr_slice,$(ECO_SLICE)/final.v,$(SLICE_BUILD)/final.v,$(SLICE_BUILD)/synth/stages,$(ECO_SLICE)/equivalence,,clk,)
msr_top-b0-equivalence: $(ECO_TOP)/final.odb
	$(call prove_revision,msr_top,$(ECO_TOP)/final.v,$(TOP_BUILD)/final.v,$(TOP_BUILD)/synth/stages,$(ECO_TOP)/equivalence,msr_slice,clk ring_clk,$(ECO_SLICE_VIEWS)/msr_slice_SS.lib)

# Hand-off views of each revision and level under build/views. The slice's
# abstract and timing views are those that its top was signed off with; the
# top's are written here, over its slices' views of the same revision.
VIEWS_ROOT := $(FLOW_BUILD_ROOT)/views
VIEW_MODES := func shift
view_env = FLOW_LEVEL=$1 FLOW_BUILD=$(VIEWS_ROOT)/$2/$1/logs FLOW_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
  BLOCK_VIEWS=$3

# $(call handoff,REVISION,LEVEL,BUILD,SPEF,SDC STEM,SLICE VIEWS)
define handoff
$(VIEWS_ROOT)/$1/$2/stamps/views.sum: $3/final.odb $3/final.def $3/final.gds $3/final.v $4 \
    $6/msr_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$6/msr_slice_$(corner).lib) \
    eco/views.tcl $(FLOW_COMMON) flow/settings/$2.tcl $(foreach mode,$(VIEW_MODES),$5_$(mode).sdc) \
    $(foreach mode,$(VIEW_MODES),flow/constraints/$2_$(mode).sdc) flow-force
	$$(call content_sum,$$@,$$(filter-out flow-force,$$^))
$(VIEWS_ROOT)/$1/$2/$2.v: $(VIEWS_ROOT)/$1/$2/stamps/views.sum
	@echo "$2: $1 hand-off views"
	@rm -rf $(VIEWS_ROOT)/$1/$2/logs $(VIEWS_ROOT)/$1/$2/$2*
	@mkdir -p $(VIEWS_ROOT)/$1/$2/logs
	@cp $3/final.gds $(VIEWS_ROOT)/$1/$2/$2.gds
	@$(foreach corner,$(SLICE_VIEW_CORNERS),cp $4 $(VIEWS_ROOT)/$1/$2/$2_$(corner).spef;)
	@$(foreach mode,$(VIEW_MODES),$(call view_env,$2,$1,$6) VIEW_MODE=$(mode) VIEW_DB=$3/final.odb VIEW_SPEF=$4 \
	  VIEW_SDC=$5_$(mode).sdc VIEW_OUT=$(VIEWS_ROOT)/$1/$2 $(FLOW_PNR) eco/views.tcl \
	  > $(VIEWS_ROOT)/$1/$2/logs/sdc_$(mode).log 2>&1 || (tail -30 $(VIEWS_ROOT)/$1/$2/logs/sdc_$(mode).log; exit 1);)
	@$(if $(filter msr_slice,$2),cp $6/msr_slice.lef $(foreach corner,$(SLICE_VIEW_CORNERS),$6/msr_slice_$(corner).lib) \
	  $(VIEWS_ROOT)/$1/$2/,$(foreach corner,$(SLICE_VIEW_CORNERS),$(call view_env,$2,$1,$6) FLOW_CORNER=$(corner) \
	  MSR_VIEW_SDC=1 VIEW_DB=$3/final.odb VIEW_SPEF=$4 VIEW_SDC=$5_func.sdc VIEW_OUT=$(VIEWS_ROOT)/$1/$2 \
	  $(FLOW_PNR) eco/views.tcl > $(VIEWS_ROOT)/$1/$2/logs/views_$(corner).log 2>&1 \
	  || (tail -30 $(VIEWS_ROOT)/$1/$2/logs/views_$(corner).log; exit 1);))
	@cp $3/final.v $$@
endef
$(eval $(call handoff,a0,msr_slice,$(SLICE_BUILD),$(SLICE_BUILD)/route.spef,flow/constraints/msr_slice,$(SLICE_VIEWS)))
$(eval $(call handoff,a0,msr_top,$(TOP_BUILD),$(TOP_BUILD)/route.spef,flow/constraints/msr_top,$(SLICE_VIEWS)))
$(eval $(call handoff,b0,msr_slice,$(ECO_SLICE),$(ECO_SLICE)/final.spef,eco/constraints/msr_slice_b0,$(ECO_SLICE_VIEWS)))
$(eval $(call handoff,b0,msr_top,$(ECO_TOP),$(ECO_TOP)/final.spef,eco/constraints/msr_top_b0,$(ECO_SLICE_VIEWS)))

.PHONY: views views-a0
views: $(foreach revision,a0 b0,$(foreach level,msr_slice msr_top,$(VIEWS_ROOT)/$(revision)/$(level)/$(level).v))
views-a0: $(foreach level,msr_slice msr_top,$(VIEWS_ROOT)/a0/$(level)/$(level).v)
