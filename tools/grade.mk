# Layout tool calls of a speed grade, whose levels build in folders of their own (LEVEL_GRADE) with the level's
# stage scripts, the grade's settings and any stage of the grade's own

# $(call grade_layout,LEVEL,STAGE,NETLIST,SDC[,MORE_SETTINGS[,LOG_SUFFIX[,FOLDER]]])
# FOLDER replaces the level's build folder (BUILD/LEVEL_GRADE), for trials beside it.
define grade_layout
FLOW_HOME=$(FLOW_HOME) FLOW_LEVEL=$(1) FLOW_GRADE=$(GRADE) FLOW_STAGE=$(2) \
FLOW_BUILD=$(or $(7),$(BUILD)/$(1)_$(GRADE)) FLOW_NETLIST=$(3) FLOW_SDC=$(4) FLOW_THREADS=$(THREADS) \
FLOW_HOOKS=tools/hooks.tcl $(5) \
  $(LAYOUT_TOOL) -exit -no_splash -no_init --no-guess $(LAYOUT_ALLOW_$(1)) -threads $(THREADS) \
  --run-record $(or $(7),$(BUILD)/$(1)_$(GRADE))/$(2)$(6).record.json \
  -log $(or $(7),$(BUILD)/$(1)_$(GRADE))/$(2)$(6).log flow/run.tcl \
  > /dev/null || { tail -30 $(or $(7),$(BUILD)/$(1)_$(GRADE))/$(2)$(6).log; exit 1; }
endef

# Equivalence of a top's synthesized netlist against a set of sources: the RTL, or an earlier release's sources
# (the Makefile's equiv-top, equiv-top-1250 and equiv-fold).
# $(call top_equivalence,FOLDER,SOURCES,NETLIST[,HINTS])
# The tiles are black boxes and the banks are macros of BANK_LIB, so both are compared at their pins. With two
# clocks the control rule is off, which leaves glitches and the clock crossings unchecked.
define top_equivalence
rm -rf $(1)
mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top pie_top $(addprefix --lib ,$(EQUIV_LIBS) $(BANK_LIB)) --blackbox pie_tile \
  --remove-port scan_out --threads $(THREADS) --findings $(1)/findings.txt -o $(1)/in/ref.v $(2) \
  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
perl -0pe 's/\bscan_out,\s*//; s/,\s*scan_out\)/)/; s/output (\[\d+:0\] )?scan_out;/wire $$1scan_out;/' \
  < $(3) > $(1)/in/net.v
$(if $(4),cp -r $(4) $(1)/in/stages)
sed -e "s/@TOP@/pie_top/" -e "s|@LIBRARIES@|$(subst $(eval) ,$(comma) ,$(strip $(EQUIV_LIBS) $(BANK_LIB)))|" \
  -e "/^clock:/d" -e "/^hints:/d" -e "s/^threads:.*/threads: $(THREADS)/" tools/equiv.yaml > $(1)/job.yaml
printf "clock: ['clk', 'fab_clk']\ncontrol_rule: off\n$(if $(4),hints: ['in/stages']\n)" >> $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
grep Verdict $(1)/eqcheck.log
endef

