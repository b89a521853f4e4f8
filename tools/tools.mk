FLOW_BUILD_ROOT ?= build
FLOW_THREADS ?= 4
SYNTH_TOOL ?= gatesyn
PNR_TOOL ?= laypnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# layout: OpenROAD commands in a Tcl script
FLOW_PNR = FLOW_TOOL_OPTIONS=tools/pnr/options.tcl FLOW_TOOL_PROCS=tools/pnr/procs.tcl $(PNR_TOOL) -exit -no_splash -threads $(FLOW_THREADS)
FLOW_TOOL_FILES := tools/pnr/options.tcl tools/pnr/procs.tcl

# synthesis at the slow corner, memories last
SYNTH_VTS := RVT LVT SLVT
SYNTH_LIBS := $(foreach vt,$(SYNTH_VTS), \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
  $(foreach memory,fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(memory).lib)
SYNTH_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(foreach memory,fakeram7_128x64 fakeram7_64x28 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(memory).lef)
# ICGx1 stays out of the list: the RTL instantiates it
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASR* DHL* DLL* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04
SYNTH_SCRIPT := tools/synth/synth.tcl

# $(call synthesize,TOP,OUT,RTL,SDC,BLACKBOXES)
define synthesize
	@mkdir -p $2/logs
	@echo "$1: synthesis"
	@SYNTH_TOP=$1 SYNTH_OUT=$2 SYNTH_RTL="$3" SYNTH_SDC=$4 SYNTH_BLACKBOXES="$5" \
	SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(FLOW_THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	$(SYNTH_TOOL) --run-record $2/logs/synth.run.json $(SYNTH_SCRIPT) > $2/logs/synth.log 2>&1 \
	  || (tail -20 $2/logs/synth.log; exit 1)
	@grep -E 'FLOW-040|FLOW-042' $2/logs/synth.log || true
endef


# equivalence of each level's last netlist with its RTL; the top keeps the
# slices as black boxes
EQUIV_STAGE ?= place
.PHONY: msr_slice-equivalence msr_top-equivalence
msr_slice-equivalence: $(FLOW_BUILD_ROOT)/msr_slice/$(EQUIV_STAGE).odb
	SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(FLOW_THREADS) tools/eqcheck/run.sh msr_slice \
	  $(FLOW_BUILD_ROOT)/msr_slice/$(EQUIV_STAGE).v $(FLOW_BUILD_ROOT)/msr_slice/synth/stages $(FLOW_BUILD_ROOT)/msr_slice/eqcheck $(MSR_RTL)
msr_top-equivalence: $(FLOW_BUILD_ROOT)/msr_top/$(EQUIV_STAGE).odb
	SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(FLOW_THREADS) EQUIV_BLACKBOXES=msr_slice EQUIV_CLOCKS="clk ring_clk" \
	  tools/eqcheck/run.sh msr_top \
	  $(FLOW_BUILD_ROOT)/msr_top/$(EQUIV_STAGE).v $(FLOW_BUILD_ROOT)/msr_top/synth/stages $(FLOW_BUILD_ROOT)/msr_top/eqcheck $(MSR_RTL)

# $(call prove_revision,TOP,NETLIST,START NETLIST,STAGES,WORK,BLACKBOXES,CLOCKS,BOX LIBS): a revision
# made by ECO against the RTL, and register by register against the netlist
# that it was edited from
define prove_revision
	SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(FLOW_THREADS) EQUIV_BLACKBOXES="$6" EQUIV_CLOCKS="$7" \
	  tools/eqcheck/run.sh $1 $2 $4 $5/rtl $(MSR_RTL)
	SYNTH_LIBS="$(SYNTH_LIBS)" EQUIV_THREADS=$(FLOW_THREADS) EQUIV_CLOCKS="$7" \
	  tools/eqcheck/netlists.sh $1 $3 $2 $5/start $8
endef

# four-state reset check of the top in the simulator
.PHONY: xcheck
xcheck:
	tools/poppy/xcheck.sh
