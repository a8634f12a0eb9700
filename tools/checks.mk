# The project's own checks beside sign-off: scan shift, known control outputs, SLVT share, flat timing, IR drop sum,
# the edge into the tiles, the buffer targets, the accumulate loop, the fetch latency and the flow's hold against
# sign-off's, on the levels of both grades. CHECKS moves their outputs and CHECK_SIGNOFF the sign-off runs that they read.

CHECKS ?= build/checks
CHECK_BUILD ?= $(or $(BUILD),build/flow)
CHECK_SIGNOFF ?= $(patsubst %/,%,$(dir $(CHECK_BUILD)))/signoff
CHECK_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)

# the netlist of a level's latest layout stage
latest_netlist = $(firstword $(wildcard $(CHECK_BUILD)/$(1)/final.v) $(CHECK_BUILD)/$(1)/place.v)

CHECK_scan-tile = tools/scan_shift.sh $(call latest_netlist,pie_tile) $(CHECKS)/scan_tile
CHECK_scan-top = tools/scan_shift.sh $(call latest_netlist,pie_top) $(CHECKS)/scan_top
CHECK_control-rtl = env CONTROL_OUT=$(CHECKS)/control_rtl tools/control_known.sh rtl
CHECK_control-netlist = env CONTROL_OUT=$(CHECKS)/control_netlist tools/control_known.sh netlist \
  $(CHECK_BUILD)/pie_top/synth/pie_top.v
CHECK_slvt-tile = python3 scripts/slvt_share.py $(call latest_netlist,pie_tile)
CHECK_slvt-top = python3 scripts/slvt_share.py $(call latest_netlist,pie_top)
CHECK_flat-timing = env FLAT_BUILD=$(CHECK_BUILD) FLAT_TILE_SIGNOFF=$(CHECK_SIGNOFF)/pie_tile \
  FLAT_TOP_SIGNOFF=$(CHECK_SIGNOFF)/pie_top FLAT_OUT=$(CHECKS)/flat scripts/flat_timing.sh
CHECK_ir-drop = python3 scripts/ir_drop_sum.py --reports $(CHECK_SIGNOFF)
CHECK_edge = env EDGE_BUILD=$(CHECK_BUILD) EDGE_SIGNOFF=$(CHECK_SIGNOFF)/pie_top EDGE_OUT=$(CHECKS)/edge \
  scripts/edge_check.sh
CHECK_census = env CENSUS_LAYOUTS=$(CHECK_BUILD) CENSUS_OUT=$(CHECKS)/census scripts/census_check.sh

# the same on the 1.25 GHz grade, whose tile keeps the 1.125 GHz tile's shift-mode constraints. Both grades build from
# the same RTL, so the RTL's checks run once.
GRADE_TILE_BUILD = $(CHECK_BUILD)/pie_tile_1250
GRADE_TOP_BUILD = $(CHECK_BUILD)/pie_top_1250
CHECK_scan-tile-1250 = tools/scan_shift.sh $(call latest_netlist,pie_tile_1250) $(CHECKS)/scan_tile_1250
CHECK_scan-top-1250 = tools/scan_shift.sh $(call latest_netlist,pie_top_1250) $(CHECKS)/scan_top_1250
CHECK_control-netlist-1250 = env CONTROL_OUT=$(CHECKS)/control_netlist_1250 tools/control_known.sh netlist \
  $(GRADE_TOP_BUILD)/synth/pie_top.v 1250
CHECK_slvt-tile-1250 = python3 scripts/slvt_share.py $(call latest_netlist,pie_tile_1250)
CHECK_slvt-top-1250 = python3 scripts/slvt_share.py $(call latest_netlist,pie_top_1250)
CHECK_flat-timing-1250 = env FLAT_BUILD=$(CHECK_BUILD) FLAT_TOP=pie_top_1250 FLAT_TILE=pie_tile_1250 \
  FLAT_SDC_FUNC=constraints/pie_top_1250_func.sdc FLAT_SDC_SHIFT=constraints/pie_top_1250_shift.sdc \
  FLAT_TILE_SIGNOFF=$(CHECK_SIGNOFF)/pie_tile_1250 FLAT_TOP_SIGNOFF=$(CHECK_SIGNOFF)/pie_top_1250 \
  FLAT_OUT=$(CHECKS)/flat_1250 scripts/flat_timing.sh
CHECK_ir-drop-1250 = python3 scripts/ir_drop_sum.py --reports $(CHECK_SIGNOFF) --top pie_top_1250 --tile pie_tile_1250
CHECK_edge-1250 = env EDGE_BUILD=$(CHECK_BUILD) EDGE_TOP=pie_top_1250 EDGE_TILE=pie_tile_1250 \
  EDGE_SIGNOFF=$(CHECK_SIGNOFF)/pie_top_1250 EDGE_SDC_FUNC=constraints/pie_top_1250_func.sdc \
  EDGE_SDC_SHIFT=constraints/pie_top_1250_shift.sdc EDGE_TILE_SDC_FUNC=constraints/pie_tile_1250_func.sdc \
  EDGE_TILE_SDC_SHIFT=constraints/pie_tile_shift.sdc EDGE_OUT=$(CHECKS)/edge_1250 scripts/edge_check.sh
CHECK_census-1250 = env CENSUS_LAYOUTS=$(CHECK_BUILD) CENSUS_GRADE=1250 CENSUS_OUT=$(CHECKS)/census_1250 \
  scripts/census_check.sh

# the elements' accumulate loop in each tile, and the fetch latency of the RTL
CHECK_accumulate-tile = scripts/accumulate_loop.sh $(CHECK_BUILD)/pie_tile constraints/pie_tile_func.sdc \
  $(CHECKS)/accumulate_tile
CHECK_accumulate-tile-1250 = scripts/accumulate_loop.sh $(GRADE_TILE_BUILD) constraints/pie_tile_1250_func.sdc \
  $(CHECKS)/accumulate_tile_1250
CHECK_fetch-latency = env FETCH_OUT=$(CHECKS)/fetch tools/fetch_latency.sh rtl

# The flow's hold at FF on each top's final layout against its sign-off run: the banks' data inputs within 1 ps,
# and the ECO stage's hold margin (eco_hold_margin, the grade's setting over the level's) no less than the gap asks
eco_hold_margin = $$(sed -n 's/^set eco_hold_margin //p' $(1) | tail -1)
CHECK_hold-agreement = $(call layout,pie_top,holdlist,,constraints/pie_top_func.sdc,,,$(CHECK_BUILD)/pie_top) && \
  python3 scripts/hold_agreement.py $(CHECK_BUILD)/pie_top/holdlist.txt $(CHECK_SIGNOFF)/pie_top/timing/func/FF/sta.tsv \
  --tolerance 1 --kept-margin $(call eco_hold_margin,flow/pie_top/setup.tcl)
CHECK_hold-agreement-1250 = $(call grade_layout,pie_top,holdlist,,constraints/pie_top_1250_func.sdc,,,$(GRADE_TOP_BUILD)) && \
  python3 scripts/hold_agreement.py $(GRADE_TOP_BUILD)/holdlist.txt \
  $(CHECK_SIGNOFF)/pie_top_1250/timing/func/FF/sta.tsv --tolerance 1 \
  --kept-margin $(call eco_hold_margin,flow/pie_top/setup.tcl flow/pie_top_1250/setup.tcl)

GRADE_CHECK_NAMES := scan-tile-1250 scan-top-1250 control-netlist-1250 slvt-tile-1250 slvt-top-1250 flat-timing-1250 \
                     ir-drop-1250 edge-1250 census-1250 accumulate-tile-1250 hold-agreement-1250
CHECK_NAMES := scan-tile scan-top control-rtl control-netlist slvt-tile slvt-top flat-timing ir-drop edge census \
               accumulate-tile fetch-latency hold-agreement $(GRADE_CHECK_NAMES)

.PHONY: signoff-scripts flat-timing-dry $(addprefix check-,$(CHECK_NAMES))

$(addprefix check-,$(CHECK_NAMES)):
	@FLOW_HOME=$(CHECK_FLOW_HOME) $(CHECK_$(@:check-%=%))

# The flat timing of the placed netlists without parasitics, which never passes
flat-timing-dry:
	@FLOW_HOME=$(CHECK_FLOW_HOME) FLAT_BUILD=$(CHECK_BUILD) FLAT_OUT=$(CHECKS)/flat scripts/flat_timing.sh --dry

# Runs every check, whatever fails, and ends on one summary line.
signoff-scripts:
	@export FLOW_HOME=$(CHECK_FLOW_HOME); passed=0; failed=0; \
	$(foreach name,$(CHECK_NAMES),echo "== $(name)"; \
	  if $(CHECK_$(name)); then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi;) \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0
