# Synthesis and layout tools, and how the Makefile calls them

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner libraries for synthesis: LVT and SLVT to choose from, RVT for the clock gate and the SDC's driver.
SYNTH_LIBS := $(foreach vt,L SL,\
  $(PLATFORM_LIB)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
  $(PLATFORM_LIB)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
  $(PLATFORM_LIB)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# $(call synthesize,LEVEL,FOLDER,SOURCES,BLACKBOXES,MACRO_LIBS,SDC)
# The macros' Liberty comes last because the first file sets the time unit.
define synthesize
mkdir -p $(2)
SYNTH_THREADS=$(THREADS) SYNTH_SLVT_PCT=$(SLVT_PCT) SYNTH_RTL="$(3)" SYNTH_BLACKBOXES="$(4)" \
SYNTH_LIBS="$(SYNTH_LIBS) $(5)" SYNTH_SDC=$(6) \
  $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# Messages that a level lets pass under --no-guess. The top ties tile_index of each tile by design, which the
# timer reports as tied pins into a model (STA-3793). The router holds no metal density rule of the technology
# LEF (DRT-9890): the kit's deck has none, and the wires stay far from the 90% maximum. The kit has no antenna
# rules, so the antenna check has nothing to hold (ANT-9700). The top's timing view leaves out the bounds on its
# clock crossings, which name clocks with -to (LPN-0006); the view is for the ports, which keep their own delays.
LAYOUT_ALLOW_pie_tile := --allow DRT-9890 --allow ANT-9700
LAYOUT_ALLOW_pie_top := --allow STA-3793 --allow DRT-9890 --allow ANT-9700 --allow LPN-0006

# $(call layout,LEVEL,STAGE,NETLIST,SDC[,MORE_SETTINGS[,LOG_SUFFIX[,FOLDER]]])
# --no-guess stops a stage at a constraint that matches nothing or a value that the tool had to guess. FOLDER
# replaces the level's build folder, for trials beside it.
define layout
FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(or $(7),$(BUILD)/$(1)) FLOW_NETLIST=$(3) \
FLOW_SDC=$(4) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl $(5) \
  $(LAYOUT_TOOL) -exit -no_splash -no_init --no-guess $(LAYOUT_ALLOW_$(1)) -threads $(THREADS) \
  --run-record $(or $(7),$(BUILD)/$(1))/$(2)$(6).record.json -log $(or $(7),$(BUILD)/$(1))/$(2)$(6).log \
  flow/run.tcl > /dev/null || { tail -30 $(or $(7),$(BUILD)/$(1))/$(2)$(6).log; exit 1; }
endef

# $(call equivalence,LEVEL,SOURCES,NETLIST[,TOP])
# TOP is the design's module where the level's folder has another name, as a speed grade's has.
# eqcheck refuses paths through a link and inputs in its working folder, so it runs in the real folder with the
# inputs one below. The scan outputs leave the reference by --remove-port and the netlist's copy as a wire.
EQUIV_LIBS := $(SYNTH_LIBS)
define equivalence
rm -rf $(BUILD)/$(1)/equiv
mkdir -p $(BUILD)/$(1)/equiv/in
$(SYNTH_TOOL) ref --top $(or $(4),$(1)) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
  --findings $(BUILD)/$(1)/equiv/findings.txt -o $(BUILD)/$(1)/equiv/in/ref.v $(2) > $(BUILD)/$(1)/equiv/ref.log 2>&1 \
  || { tail -20 $(BUILD)/$(1)/equiv/ref.log; exit 1; }
perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\)/)/; s/output (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' $(3) \
  > $(BUILD)/$(1)/equiv/in/net.v
cp -r $(BUILD)/$(1)/synth/stages $(BUILD)/$(1)/equiv/in/stages
sed -e "s/@TOP@/$(or $(4),$(1))/" -e "s|@LIBRARIES@|$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS)))|" tools/equiv.yaml \
  > $(BUILD)/$(1)/equiv/job.yaml
cd $$(realpath $(BUILD)/$(1)/equiv) && eqcheck --config job.yaml > eqcheck.log 2>&1 \
  || { tail -20 eqcheck.log; exit 1; }
grep Verdict $(BUILD)/$(1)/equiv/eqcheck.log
endef
comma := ,
