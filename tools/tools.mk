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
# timer reports as tied pins into a model (STA-3793).
LAYOUT_ALLOW_pie_top := --allow STA-3793

# $(call layout,LEVEL,STAGE,NETLIST,SDC[,MORE_SETTINGS[,LOG_SUFFIX]])
# --no-guess stops a stage at a constraint that matches nothing or a value that the tool had to guess.
define layout
FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD)/$(1) FLOW_NETLIST=$(3) \
FLOW_SDC=$(4) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl $(5) \
  $(LAYOUT_TOOL) -exit -no_splash -no_init --no-guess $(LAYOUT_ALLOW_$(1)) -threads $(THREADS) \
  --run-record $(BUILD)/$(1)/$(2)$(6).record.json -log $(BUILD)/$(1)/$(2)$(6).log flow/run.tcl > /dev/null \
  || { tail -30 $(BUILD)/$(1)/$(2)$(6).log; exit 1; }
endef
