# Layout tool calls of a speed grade, whose levels build in folders of their own (LEVEL_GRADE) with the level's
# stage scripts, the grade's settings and any stage of the grade's own

# $(call grade_layout,LEVEL,STAGE,NETLIST,SDC[,MORE_SETTINGS[,LOG_SUFFIX]])
define grade_layout
FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_GRADE=$(GRADE) FLOW_STAGE=$(2) FLOW_BUILD=$(BUILD)/$(1)_$(GRADE) \
FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/hooks.tcl $(5) \
  $(LAYOUT_TOOL) -exit -no_splash -no_init --no-guess $(LAYOUT_ALLOW_$(1)) -threads $(THREADS) \
  --run-record $(BUILD)/$(1)_$(GRADE)/$(2)$(6).record.json -log $(BUILD)/$(1)_$(GRADE)/$(2)$(6).log flow/run.tcl \
  > /dev/null || { tail -30 $(BUILD)/$(1)_$(GRADE)/$(2)$(6).log; exit 1; }
endef
