# Layout tool calls of the ECO stages, which run in a folder of their own beside the release's

# The release's gates that kept bits 17:12 of the status FIFO's words at zero have no use in the new netlist, and
# the netlist change reports them as fixed cells that go (ECO-0027).
ECO_ALLOW := --allow ECO-0027

# $(call eco_layout,FOLDER,STAGE,NETLIST,SDC[,MORE_SETTINGS[,LOG_SUFFIX]])
# The level stays pie_top: an ECO stage reads the release's setup and its tile views.
define eco_layout
FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=pie_top FLOW_STAGE=$(2) FLOW_BUILD=$(1) FLOW_NETLIST=$(3) \
FLOW_SDC=$(4) FLOW_THREADS=$(THREADS) FLOW_HOOKS=tools/eco_hooks.tcl $(5) \
  $(LAYOUT_TOOL) -exit -no_splash -no_init --no-guess $(LAYOUT_ALLOW_pie_top) $(ECO_ALLOW) -threads $(THREADS) \
  --run-record $(1)/$(2)$(6).record.json -log $(1)/$(2)$(6).log flow/run.tcl > /dev/null \
  || { tail -30 $(1)/$(2)$(6).log; exit 1; }
endef
