# Athi-PIE build: synthesis and layout of pie_tile and pie_top, and their checks

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
THREADS ?= 4
SLVT_PCT := 28
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk
include tools/checks.mk
include tools/grade.mk

TILE_RTL := rtl/pie_pkg.sv rtl/pie_clock_gate.sv rtl/pie_element.sv rtl/pie_tile.sv
TOP_RTL := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_LIB := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
FLOW_COMMON := flow/run.tcl flow/common.tcl flow/scan.tcl flow/spares.tcl tools/hooks.tcl
TOP_SETUP := $(addprefix flow/pie_top/,setup.tcl extraction.tcl openrcx.tcl)

# GDS by KLayout: the routed DEF with the layouts of the cells and blocks merged in
KLAYOUT_TECH := $(PLATFORM)/KLayout/asap7.lyt
CELL_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L SL R,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS := $(foreach vt,L SL R,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call stream,LEVEL,MORE_LEFS,BLOCK_GDS,ALLOW_EMPTY,PINS_TO_METAL[,FOLDER])
define stream
klayout -zz -r flow/gds.py -rd tech_file=$(KLAYOUT_TECH) -rd def_file=$(or $(6),$(BUILD)/$(1))/final.def \
  -rd lefs="$(CELL_LEFS) $(abspath $(2))" -rd gds="$(CELL_GDS)" -rd blocks="$(3)" -rd allow_empty="$(4)" \
  -rd pins_to_metal=$(or $(5),0) -rd top=$(1) -rd out=$(or $(6),$(BUILD)/$(1))/final.gds \
  > $(or $(6),$(BUILD)/$(1))/gds.log 2>&1 || { tail -20 $(or $(6),$(BUILD)/$(1))/gds.log; exit 1; }
endef

TILE := $(BUILD)/pie_tile
TOP := $(BUILD)/pie_top

.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile eco-tile gds-tile equiv-tile \
        synth-top floorplan-top place-top cts-top route-top eco-top gds-top \
        check-floorplan pictures doc-picture handoff signoff signoff-scripts early clean FORCE
.SECONDARY:
.DELETE_ON_ERROR:

all: place-top check-floorplan

# A stage is redone when the content of its inputs changes. Each stage has a sum file that is rewritten only
# when the sums of its inputs and settings differ from the last run, and the stage's results depend on it.
define sums
@mkdir -p $(@D)
@{ sha256sum $(1); echo '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# tile
synth-tile: $(TILE)/synth/pie_tile.v
floorplan-tile: $(TILE)/floorplan.odb
place-tile: $(TILE)/place.odb

$(TILE)/synth.sum: $(TILE_RTL) constraints/pie_tile_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^),$(SLVT_PCT))

$(TILE)/synth/pie_tile.v: $(TILE)/synth.sum
	$(call synthesize,pie_tile,$(@D),$(TILE_RTL),,,constraints/pie_tile_func.sdc)

$(TILE)/floorplan.sum: $(TILE)/synth/pie_tile.v constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                       $(addprefix flow/pie_tile/,setup.tcl floorplan.tcl pdn.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(call layout,pie_tile,floorplan,$(TILE)/synth/pie_tile.v,constraints/pie_tile_func.sdc)

$(TILE)/place.sum: $(TILE)/floorplan.odb constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                   $(addprefix flow/pie_tile/,setup.tcl place.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/place.odb: $(TILE)/place.sum
	$(call layout,pie_tile,place,,constraints/pie_tile_func.sdc)

cts-tile: $(TILE)/cts.odb
route-tile: $(TILE)/route.odb
eco-tile: $(TILE)/eco.odb
gds-tile: $(TILE)/final.gds

$(TILE)/cts.sum: $(TILE)/place.odb constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                 $(addprefix flow/pie_tile/,setup.tcl cts.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/cts.odb: $(TILE)/cts.sum
	$(call layout,pie_tile,cts,,constraints/pie_tile_func.sdc)

$(TILE)/grt.sum: $(TILE)/cts.odb constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                 $(addprefix flow/pie_tile/,setup.tcl grt.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/grt.odb: $(TILE)/grt.sum
	$(call layout,pie_tile,grt,,constraints/pie_tile_func.sdc)

$(TILE)/route.sum: $(TILE)/grt.odb constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                   $(addprefix flow/pie_tile/,setup.tcl route.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/route.odb $(TILE)/route.spef &: $(TILE)/route.sum
	$(call layout,pie_tile,route,,constraints/pie_tile_func.sdc)

$(TILE)/eco.sum: $(TILE)/route.odb $(TILE)/route.spef constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                 $(addprefix flow/pie_tile/,setup.tcl eco.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/eco.odb: $(TILE)/eco.sum
	$(call layout,pie_tile,eco,,constraints/pie_tile_func.sdc)

$(TILE)/final.sum: $(TILE)/eco.odb constraints/pie_tile_func.sdc $(FLOW_COMMON) \
                   $(addprefix flow/pie_tile/,setup.tcl final.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/final.sum
	$(call layout,pie_tile,final,,constraints/pie_tile_func.sdc)

$(TILE)/gds.sum: $(TILE)/final.def flow/gds.py FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/final.gds: $(TILE)/gds.sum
	$(call stream,pie_tile,,,,1)

# The placed netlist, after the scan swap and stitching, proved equal to the RTL
equiv-tile: $(TILE)/place.odb
	$(call equivalence,pie_tile,$(TILE_RTL),$(TILE)/place.v)

# Abstract and timing views of the latest tile stage, for the top
TILE_VIEW_STAGE := final

$(TILE)/views.sum: $(TILE)/$(TILE_VIEW_STAGE).odb $(TILE)/$(TILE_VIEW_STAGE).spef flow/pie_tile/views.tcl \
                   $(FLOW_COMMON) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

TILE_VIEWS := $(TILE)/pie_tile.lef $(TILE)/pie_tile_slow.lib $(TILE)/pie_tile_fast.lib $(TILE)/pie_tile_typical.lib
TILE_LATENCY := $(foreach corner,slow fast typical,$(TILE)/pie_tile_$(corner).latency)

$(TILE_VIEWS) $(TILE_LATENCY) &: $(TILE)/views.sum
	$(call layout,pie_tile,views,,constraints/pie_tile_func.sdc,FLOW_CORNER=slow FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE),_slow)
	$(call layout,pie_tile,views,,constraints/pie_tile_func.sdc,FLOW_CORNER=fast FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE),_fast)
	$(call layout,pie_tile,views,,constraints/pie_tile_func.sdc,FLOW_CORNER=typical FLOW_VIEW_STAGE=$(TILE_VIEW_STAGE),_typical)

# top, with the tile as a black box in synthesis and as its abstract in the layout
synth-top: $(TOP)/synth/pie_top.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/place.odb

$(TOP)/synth.sum: $(TOP_RTL) constraints/pie_top_func.sdc tools/synth.tcl tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^),$(SLVT_PCT))

$(TOP)/synth/pie_top.v: $(TOP)/synth.sum
	$(call synthesize,pie_top,$(@D),$(TOP_RTL),pie_tile,$(BANK_LIB),constraints/pie_top_func.sdc)

$(TOP)/floorplan.sum: $(TOP)/synth/pie_top.v $(TILE_VIEWS) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                      $(TOP_SETUP) $(addprefix flow/pie_top/,floorplan.tcl pdn.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call layout,pie_top,floorplan,$(TOP)/synth/pie_top.v,constraints/pie_top_func.sdc)

$(TOP)/place.sum: $(TOP)/floorplan.odb $(TILE_VIEWS) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                  $(TOP_SETUP) $(addprefix flow/pie_top/,place.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/place.odb: $(TOP)/place.sum
	$(call layout,pie_top,place,,constraints/pie_top_func.sdc)

cts-top: $(TOP)/cts.odb

$(TOP)/cts.sum: $(TOP)/place.odb $(TILE_VIEWS) $(TILE_LATENCY) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                $(TOP_SETUP) $(addprefix flow/pie_top/,cts.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/cts.odb: $(TOP)/cts.sum
	$(call layout,pie_top,cts,,constraints/pie_top_func.sdc)

$(TOP)/grt.sum: $(TOP)/cts.odb $(TILE_VIEWS) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                $(TOP_SETUP) $(addprefix flow/pie_top/,grt.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/grt.odb: $(TOP)/grt.sum
	$(call layout,pie_top,grt,,constraints/pie_top_func.sdc)

route-top: $(TOP)/route.odb
eco-top: $(TOP)/eco.odb

$(TOP)/route.sum: $(TOP)/grt.odb $(TILE_VIEWS) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                  $(TOP_SETUP) $(addprefix flow/pie_top/,route.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/route.odb $(TOP)/route.spef &: $(TOP)/route.sum
	$(call layout,pie_top,route,,constraints/pie_top_func.sdc)

$(TOP)/eco.sum: $(TOP)/route.odb $(TOP)/route.spef $(TILE_VIEWS) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                 $(TOP_SETUP) $(addprefix flow/pie_top/,eco.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/eco.odb: $(TOP)/eco.sum
	$(call layout,pie_top,eco,,constraints/pie_top_func.sdc)

$(TOP)/final.sum: $(TOP)/eco.odb $(TILE_VIEWS) constraints/pie_top_func.sdc $(FLOW_COMMON) \
                  $(TOP_SETUP) $(addprefix flow/pie_top/,final.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.sum
	$(call layout,pie_top,final,,constraints/pie_top_func.sdc)

# The banks have no layout of their own: they stay empty cells in the GDS.
gds-top: $(TOP)/final.gds

$(TOP)/gds.sum: $(TOP)/final.def $(TILE)/final.gds $(TILE)/pie_tile.lef flow/gds.py FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/final.gds: $(TOP)/gds.sum
	$(call stream,pie_top,$(PLATFORM)/lef/fakeram_256x64.lef $(TILE)/pie_tile.lef,$(TILE)/final.gds,fakeram_256x64)

# Abstract and timing views of the routed top, for the hand-off
TOP_VIEWS := $(TOP)/pie_top.lef $(TOP)/pie_top_slow.lib $(TOP)/pie_top_fast.lib $(TOP)/pie_top_typical.lib

$(TOP)/views.sum: $(TOP)/final.odb $(TOP)/final.spef $(TILE_VIEWS) flow/pie_top/views.tcl $(FLOW_COMMON) \
                  $(TOP_SETUP) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP_VIEWS) &: $(TOP)/views.sum
	$(call layout,pie_top,views,,constraints/pie_top_func.sdc,FLOW_CORNER=slow FLOW_VIEW_STAGE=final,_slow)
	$(call layout,pie_top,views,,constraints/pie_top_func.sdc,FLOW_CORNER=fast FLOW_VIEW_STAGE=final,_fast)
	$(call layout,pie_top,views,,constraints/pie_top_func.sdc,FLOW_CORNER=typical FLOW_VIEW_STAGE=final,_typical)

# The 1.25 GHz grade: the same RTL, synthesized and laid out with clk at 800 ps in the same floorplan. Its levels
# build in pie_tile_1250 and pie_top_1250 beside the 1.125 GHz levels, each stage from the level's script unless
# the grade has one of its own (flow/LEVEL_1250/).
GRADE := 1250
G_TILE := $(BUILD)/pie_tile_$(GRADE)
G_TOP := $(BUILD)/pie_top_$(GRADE)
G_TILE_SDC := constraints/pie_tile_$(GRADE)_func.sdc
G_TOP_SDC := constraints/pie_top_$(GRADE)_func.sdc
G_TILE_FLOW := $(G_TILE_SDC) $(FLOW_COMMON) flow/pie_tile/setup.tcl flow/pie_tile_$(GRADE)/setup.tcl \
               tools/tools.mk tools/grade.mk
G_TOP_FLOW := $(G_TOP_SDC) $(FLOW_COMMON) $(TOP_SETUP) flow/pie_top_$(GRADE)/setup.tcl tools/tools.mk tools/grade.mk
G_TILE_VIEWS := $(G_TILE)/pie_tile.lef $(G_TILE)/pie_tile_slow.lib $(G_TILE)/pie_tile_fast.lib \
                $(G_TILE)/pie_tile_typical.lib
G_TILE_LATENCY := $(foreach corner,slow fast typical,$(G_TILE)/pie_tile_$(corner).latency)

.PHONY: synth-tile-$(GRADE) place-tile-$(GRADE) route-tile-$(GRADE) gds-tile-$(GRADE) equiv-tile-$(GRADE) \
        synth-top-$(GRADE) place-top-$(GRADE) cts-top-$(GRADE) grt-top-$(GRADE) route-top-$(GRADE) \
        gds-top-$(GRADE) grade

grade: $(G_TILE)/final.gds $(G_TOP)/final.gds
synth-tile-$(GRADE): $(G_TILE)/synth/pie_tile.v
place-tile-$(GRADE): $(G_TILE)/place.odb
route-tile-$(GRADE): $(G_TILE)/route.odb
gds-tile-$(GRADE): $(G_TILE)/final.gds
synth-top-$(GRADE): $(G_TOP)/synth/pie_top.v
place-top-$(GRADE): $(G_TOP)/place.odb
cts-top-$(GRADE): $(G_TOP)/cts.odb
grt-top-$(GRADE): $(G_TOP)/grt.odb
route-top-$(GRADE): $(G_TOP)/route.odb
gds-top-$(GRADE): $(G_TOP)/final.gds

# $(call grade_stage,LEVEL,STAGE,INPUTS,OUTPUTS[,NETLIST])
# A stage's sum covers its inputs, the grade's settings and both scripts that may run it.
define grade_stage
$(BUILD)/$(1)_$(GRADE)/$(2).sum: $(3) $$(G_$(if $(filter pie_tile,$(1)),TILE,TOP)_FLOW) \
    $$(wildcard flow/$(1)/$(2).tcl flow/$(1)_$(GRADE)/$(2).tcl) FORCE
	$$(call sums,$$(filter-out FORCE,$$^))

$(4) &: $(BUILD)/$(1)_$(GRADE)/$(2).sum
	$$(call grade_layout,$(1),$(2),$(5),$$(G_$(if $(filter pie_tile,$(1)),TILE,TOP)_SDC))
endef

# grade tile
$(G_TILE)/synth.sum: $(TILE_RTL) $(G_TILE_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^),$(SLVT_PCT))

$(G_TILE)/synth/pie_tile.v: $(G_TILE)/synth.sum
	$(call synthesize,pie_tile,$(@D),$(TILE_RTL),,,$(G_TILE_SDC))

$(eval $(call grade_stage,pie_tile,floorplan,$(G_TILE)/synth/pie_tile.v flow/pie_tile/pdn.tcl,\
  $(G_TILE)/floorplan.odb,$(G_TILE)/synth/pie_tile.v))
$(eval $(call grade_stage,pie_tile,place,$(G_TILE)/floorplan.odb,$(G_TILE)/place.odb $(G_TILE)/place.def))
$(eval $(call grade_stage,pie_tile,cts,$(G_TILE)/place.odb,$(G_TILE)/cts.odb))
$(eval $(call grade_stage,pie_tile,grt,$(G_TILE)/cts.odb,$(G_TILE)/grt.odb))
$(eval $(call grade_stage,pie_tile,route,$(G_TILE)/grt.odb,$(G_TILE)/route.odb $(G_TILE)/route.spef))
$(eval $(call grade_stage,pie_tile,eco,$(G_TILE)/route.odb $(G_TILE)/route.spef,$(G_TILE)/eco.odb))
$(eval $(call grade_stage,pie_tile,final,$(G_TILE)/eco.odb,\
  $(G_TILE)/final.odb $(G_TILE)/final.def $(G_TILE)/final.v $(G_TILE)/final.spef))

$(G_TILE)/gds.sum: $(G_TILE)/final.def flow/gds.py FORCE
	$(call sums,$(filter-out FORCE,$^))

$(G_TILE)/final.gds: $(G_TILE)/gds.sum
	$(call stream,pie_tile,,,,1,$(G_TILE))

equiv-tile-$(GRADE): $(G_TILE)/place.odb
	$(call equivalence,pie_tile_$(GRADE),$(TILE_RTL),$(G_TILE)/place.v,pie_tile)

$(G_TILE)/views.sum: $(G_TILE)/final.odb $(G_TILE)/final.spef flow/pie_tile/views.tcl $(G_TILE_FLOW) FORCE
	$(call sums,$(filter-out FORCE,$^))

$(G_TILE_VIEWS) $(G_TILE_LATENCY) &: $(G_TILE)/views.sum
	$(call grade_layout,pie_tile,views,,$(G_TILE_SDC),FLOW_CORNER=slow FLOW_VIEW_STAGE=final,_slow)
	$(call grade_layout,pie_tile,views,,$(G_TILE_SDC),FLOW_CORNER=fast FLOW_VIEW_STAGE=final,_fast)
	$(call grade_layout,pie_tile,views,,$(G_TILE_SDC),FLOW_CORNER=typical FLOW_VIEW_STAGE=final,_typical)

# grade top
$(G_TOP)/synth.sum: $(TOP_RTL) $(G_TOP_SDC) tools/synth.tcl tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^),$(SLVT_PCT))

$(G_TOP)/synth/pie_top.v: $(G_TOP)/synth.sum
	$(call synthesize,pie_top,$(@D),$(TOP_RTL),pie_tile,$(BANK_LIB),$(G_TOP_SDC))

$(eval $(call grade_stage,pie_top,floorplan,$(G_TOP)/synth/pie_top.v $(G_TILE_VIEWS) flow/pie_top/pdn.tcl,\
  $(G_TOP)/floorplan.odb,$(G_TOP)/synth/pie_top.v))
$(eval $(call grade_stage,pie_top,place,$(G_TOP)/floorplan.odb $(G_TILE_VIEWS),$(G_TOP)/place.odb $(G_TOP)/place.def))
$(eval $(call grade_stage,pie_top,cts,$(G_TOP)/place.odb $(G_TILE_VIEWS) $(G_TILE_LATENCY),$(G_TOP)/cts.odb))
$(eval $(call grade_stage,pie_top,grt,$(G_TOP)/cts.odb $(G_TILE_VIEWS),$(G_TOP)/grt.odb))
$(eval $(call grade_stage,pie_top,route,$(G_TOP)/grt.odb $(G_TILE_VIEWS),$(G_TOP)/route.odb $(G_TOP)/route.spef))
$(eval $(call grade_stage,pie_top,eco,$(G_TOP)/route.odb $(G_TOP)/route.spef $(G_TILE_VIEWS),$(G_TOP)/eco.odb))
$(eval $(call grade_stage,pie_top,final,$(G_TOP)/eco.odb $(G_TILE_VIEWS),\
  $(G_TOP)/final.odb $(G_TOP)/final.def $(G_TOP)/final.v $(G_TOP)/final.spef))

$(G_TOP)/gds.sum: $(G_TOP)/final.def $(G_TILE)/final.gds $(G_TILE)/pie_tile.lef flow/gds.py FORCE
	$(call sums,$(filter-out FORCE,$^))

$(G_TOP)/final.gds: $(G_TOP)/gds.sum
	$(call stream,pie_top,$(PLATFORM)/lef/fakeram_256x64.lef $(G_TILE)/pie_tile.lef,$(G_TILE)/final.gds,fakeram_256x64,,$(G_TOP))

# Routing demand at the shuffle's centre (plan, section Routing margin at the shuffle's centre): the route stage's
# first global route again from the tree's database, and what the route and ECO stages' last global routes left
# in theirs, each read by scripts/strip_demand.py into FOLDER/strip.json and a text report. The ECO stage's own
# route covers only the nets that it routes again, so the whole layout after the ECO is also routed afresh from the
# database that the stage saves (eco_fresh). LAYOUT_CALL is layout for the 1.125 GHz top and grade_layout for the
# grade's.
# $(call strip_measure,BUILD_FOLDER,SDC,LAYOUT_CALL[,ECO])
strip_from = FLOW_STRIP_FROM=$(2) FLOW_STRIP_ROUTE=$(4) FLOW_STRIP_OUT=$(1)/strip/$(3)
define strip_measure
rm -rf $(1)/strip
$(call $(3),pie_top,strip,,$(2),$(call strip_from,$(1),cts,first,fresh),_first,$(1))
python3 scripts/strip_demand.py $(1)/strip/first --log $(1)/strip_first.log > $(1)/strip/first.txt
$(call $(3),pie_top,strip,,$(2),$(call strip_from,$(1),grt,grt,stored),_grt,$(1))
python3 scripts/strip_demand.py $(1)/strip/grt --log $(1)/grt.log > $(1)/strip/grt.txt
$(if $(4),if grep -q "nothing to repair" $(1)/eco.changes.rpt; then \
  echo "ECO stage: nothing to repair and no incremental route; the database is the routed one" > $(1)/strip/eco.txt; \
  cp $(1)/strip/grt.txt $(1)/strip/eco_fresh.txt; \
else \
  $(call $(3),pie_top,strip,,$(2),$(call strip_from,$(1),eco,eco,stored),_eco,$(1)) && \
  python3 scripts/strip_demand.py $(1)/strip/eco --log $(1)/eco.log > $(1)/strip/eco.txt && \
  $(call $(3),pie_top,strip,,$(2),$(call strip_from,$(1),eco,eco_fresh,fresh),_eco_fresh,$(1)) && \
  python3 scripts/strip_demand.py $(1)/strip/eco_fresh --log $(1)/strip_eco_fresh.log > $(1)/strip/eco_fresh.txt; \
fi)
python3 scripts/strip_picture.py $(1)/strip/first $(1)/strip/first.png
head -1 $(1)/strip/first.txt $(1)/strip/grt.txt $(if $(4),$(1)/strip/eco.txt $(1)/strip/eco_fresh.txt)
endef

.PHONY: strip strip-$(GRADE) seeds seeds-grt seeds-$(GRADE)
strip: $(TOP)/cts.odb $(TOP)/grt.odb $(TOP)/eco.odb
	$(call strip_measure,$(TOP),constraints/pie_top_func.sdc,layout,eco)

strip-$(GRADE): $(G_TOP)/cts.odb $(G_TOP)/grt.odb $(G_TOP)/eco.odb
	$(call strip_measure,$(G_TOP),$(G_TOP_SDC),grade_layout,eco)

# Each top at placement seeds 2 and 3, each in a folder of its own beside the kept seed's (1), measured as above.
# The stages run in order from the kept seed's floorplan, through global route (seeds-grt, the 1.125 GHz top only)
# or through the ECO stage.
SEEDS := 2 3
SEED_STAGES := place cts grt route eco

$(foreach seed,$(SEEDS),$(BUILD)/pie_top_seed$(seed)/grt.odb): $(BUILD)/pie_top_seed%/grt.odb: \
    $(TOP)/floorplan.odb constraints/pie_top_func.sdc $(FLOW_COMMON) $(TOP_SETUP) $(TILE_VIEWS) $(TILE_LATENCY) \
    $(wildcard flow/pie_top/*.tcl)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(TOP)/floorplan.odb $(@D)/
	for stage in place cts grt; do \
	  $(call layout,pie_top,$$stage,,constraints/pie_top_func.sdc,FLOW_PLACEMENT_SEED=$*,,$(@D)) || exit 1; \
	done

$(foreach seed,$(SEEDS),$(BUILD)/pie_top_seed$(seed)/eco.odb): $(BUILD)/pie_top_seed%/eco.odb: \
    $(BUILD)/pie_top_seed%/grt.odb
	for stage in route eco; do \
	  $(call layout,pie_top,$$stage,,constraints/pie_top_func.sdc,FLOW_PLACEMENT_SEED=$*,,$(@D)) || exit 1; \
	done

seeds-grt: $(TOP)/cts.odb $(TOP)/grt.odb $(foreach seed,$(SEEDS),$(BUILD)/pie_top_seed$(seed)/grt.odb)
	$(call strip_measure,$(TOP),constraints/pie_top_func.sdc,layout)
	$(call strip_measure,$(BUILD)/pie_top_seed2,constraints/pie_top_func.sdc,layout)
	$(call strip_measure,$(BUILD)/pie_top_seed3,constraints/pie_top_func.sdc,layout)

seeds: $(foreach seed,$(SEEDS),$(BUILD)/pie_top_seed$(seed)/eco.odb)
	$(call strip_measure,$(BUILD)/pie_top_seed2,constraints/pie_top_func.sdc,layout,eco)
	$(call strip_measure,$(BUILD)/pie_top_seed3,constraints/pie_top_func.sdc,layout,eco)

$(foreach seed,$(SEEDS),$(BUILD)/pie_top_$(GRADE)_seed$(seed)/eco.odb): $(BUILD)/pie_top_$(GRADE)_seed%/eco.odb: \
    $(G_TOP)/floorplan.odb $(G_TOP_FLOW) $(G_TILE_VIEWS) $(G_TILE_LATENCY) \
    $(wildcard flow/pie_top/*.tcl flow/pie_top_$(GRADE)/*.tcl)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(G_TOP)/floorplan.odb $(@D)/
	for stage in $(SEED_STAGES); do \
	  $(call grade_layout,pie_top,$$stage,,$(G_TOP_SDC),FLOW_PLACEMENT_SEED=$*,,$(@D)) || exit 1; \
	done

seeds-$(GRADE): $(foreach seed,$(SEEDS),$(BUILD)/pie_top_$(GRADE)_seed$(seed)/eco.odb)
	$(call strip_measure,$(BUILD)/pie_top_$(GRADE)_seed2,$(G_TOP_SDC),grade_layout,eco)
	$(call strip_measure,$(BUILD)/pie_top_$(GRADE)_seed3,$(G_TOP_SDC),grade_layout,eco)

# Equivalence of each top's synthesized netlist to the RTL
.PHONY: equiv-top equiv-top-$(GRADE) equiv-fold
equiv-top: $(TOP)/synth/pie_top.v $(TOP_RTL)
	$(call top_equivalence,$(TOP)/equiv,$(TOP_RTL),$(TOP)/synth/pie_top.v,$(TOP)/synth/stages)

equiv-top-$(GRADE): $(G_TOP)/synth/pie_top.v $(TOP_RTL)
	$(call top_equivalence,$(G_TOP)/equiv/grade_rtl,$(TOP_RTL),$(G_TOP)/synth/pie_top.v,$(G_TOP)/synth/stages)

# Both tops' synthesized netlists against release 1.5's 1.25 GHz top sources: release 1.3's RTL with ECO 1's and
# ECO 2's patches and the read-select tree, all taken from release 1.5's commit. This shows that the RTL of release
# 2.0 holds both ECOs and the tree exactly, with no other change. It needs the repository's history.
FOLD_RELEASE := 41f658d
FOLD_SRC := build/fold/src
FOLD_RTL := $(addprefix $(FOLD_SRC)/,$(TOP_RTL))

$(FOLD_SRC)/applied:
	rm -rf $(FOLD_SRC)
	mkdir -p $(FOLD_SRC)
	git archive $(FOLD_RELEASE) rtl eco | tar -x -C $(FOLD_SRC)
	for patch in eco/eco1-rtl.patch eco/eco2-rtl.patch rtl/pie_top_$(GRADE).patch; do \
	  patch -p1 -s -d $(FOLD_SRC) < $(FOLD_SRC)/$$patch || exit 1; \
	done
	touch $@

$(FOLD_RTL): $(FOLD_SRC)/applied ;

equiv-fold: $(TOP)/synth/pie_top.v $(G_TOP)/synth/pie_top.v $(FOLD_RTL)
	for file in $(TOP_RTL); do cmp $$file $(FOLD_SRC)/$$file || exit 1; done
	@echo "release 1.5's 1.25 GHz top sources and rtl/ are equal, file by file"
	$(call top_equivalence,$(TOP)/equiv/fold,$(FOLD_RTL),$(TOP)/synth/pie_top.v)
	$(call top_equivalence,$(G_TOP)/equiv/fold,$(FOLD_RTL),$(G_TOP)/synth/pie_top.v)

# Worst slack of each top's paths by class (reads into the tiles and result writes by bank row, the drain from each
# half of the stack, the coefficient and stream ports), setup at SS and hold at FF, on the final netlist and
# parasitics with the level's constraints; the grade's top also with the coefficient port at 578 ps. Each corner
# runs in a session of its own.
CLASSES := build/checks/classes
# $(call path_classes,TOP_FOLDER,TILE_FOLDER,SDC,NAME)
define path_classes
mkdir -p $(CLASSES)
for corner in slow fast; do \
  FLOW_HOME=$(FLOW_HOME) CLASS_CORNER=$$corner CLASS_BUILD=$(1) CLASS_TILE=$(2) CLASS_SDC=$(3) \
    sta -threads 1 -no_splash -exit -no_init scripts/path_classes.tcl > $(CLASSES)/$(4)_$$corner.log 2>&1 \
    || { tail -3 $(CLASSES)/$(4)_$$corner.log; exit 1; }; \
  grep '^class' $(CLASSES)/$(4)_$$corner.log; \
done
endef

.PHONY: path-classes path-classes-$(GRADE)
path-classes: $(TOP)/final.v $(TOP)/final.spef $(TILE_VIEWS)
	$(call path_classes,$(TOP),$(TILE),constraints/pie_top_func.sdc,pie_top)

path-classes-$(GRADE): $(G_TOP)/final.v $(G_TOP)/final.spef $(G_TILE_VIEWS)
	$(call path_classes,$(G_TOP),$(G_TILE),$(G_TOP_SDC),pie_top_$(GRADE))
	sed 's/-max 520 \$$coefficient/-max 578 $$coefficient/' $(G_TOP_SDC) > $(CLASSES)/pie_top_$(GRADE)_at578.sdc
	grep -q -- '-max 578 \$$coefficient_inputs' $(CLASSES)/pie_top_$(GRADE)_at578.sdc
	$(call path_classes,$(G_TOP),$(G_TILE),$(CLASSES)/pie_top_$(GRADE)_at578.sdc,pie_top_$(GRADE)_at578)

# The flow's hold at FF against sign-off's on each top's final layout (the level's sign-off run must have been made
# on that layout): the worst gap over endpoints within 15 ps, the gap at the banks' data inputs, and the routed
# repairs' margin that follows
.PHONY: hold-agreement hold-agreement-$(GRADE)
hold-agreement: $(TOP)/final.odb $(TOP)/final.spef
	$(call layout,pie_top,holdlist,,constraints/pie_top_func.sdc)
	python3 scripts/hold_agreement.py $(TOP)/holdlist.txt build/signoff/pie_top/timing/func/FF/sta.tsv --tolerance 1

hold-agreement-$(GRADE): $(G_TOP)/final.odb $(G_TOP)/final.spef
	$(call grade_layout,pie_top,holdlist,,$(G_TOP_SDC))
	python3 scripts/hold_agreement.py $(G_TOP)/holdlist.txt build/signoff/pie_top_$(GRADE)/timing/func/FF/sta.tsv \
	  --tolerance 1

G_TOP_VIEWS := $(G_TOP)/pie_top.lef $(G_TOP)/pie_top_slow.lib $(G_TOP)/pie_top_fast.lib $(G_TOP)/pie_top_typical.lib

$(G_TOP)/views.sum: $(G_TOP)/final.odb $(G_TOP)/final.spef $(G_TILE_VIEWS) flow/pie_top/views.tcl $(G_TOP_FLOW) FORCE
	$(call sums,$(filter-out FORCE,$^))

$(G_TOP_VIEWS) &: $(G_TOP)/views.sum
	$(call grade_layout,pie_top,views,,$(G_TOP_SDC),FLOW_CORNER=slow FLOW_VIEW_STAGE=final,_slow)
	$(call grade_layout,pie_top,views,,$(G_TOP_SDC),FLOW_CORNER=fast FLOW_VIEW_STAGE=final,_fast)
	$(call grade_layout,pie_top,views,,$(G_TOP_SDC),FLOW_CORNER=typical FLOW_VIEW_STAGE=final,_typical)

# hand-off: layout, views, netlist, parasitics, stand-alone constraints and pin order of both levels, with the
# constraints read back and a manifest, a set for each grade, both built from the same RTL. The 1.25 GHz set's tile
# keeps the 1.125 GHz tile's shift constraints. Earlier releases are built from their own commits.
HANDOFF := build/handoff
G_HANDOFF := build/handoff-$(GRADE)
HANDOFF_SET = FLOW_HOME=$(FLOW_HOME) THREADS=$(THREADS) HANDOFF_RELEASE=2.1

handoff: $(TILE)/final.gds $(TILE_VIEWS) $(TOP)/final.gds $(TOP_VIEWS) \
         $(G_TILE)/final.gds $(G_TILE_VIEWS) $(G_TOP)/final.gds $(G_TOP_VIEWS)
	$(HANDOFF_SET) HANDOFF_GRADE="1.125 GHz, clk 888.89 ps" \
	  HANDOFF_TOP=$(TOP) HANDOFF_TOP_REPORT=build/signoff/pie_top/report.json \
	  HANDOFF_TOP_ORIGIN="the 1.125 GHz top with the read-select tree, bank stack opened at its middle" \
	  HANDOFF_TILE_REPORT=build/signoff/pie_tile/report.json \
	  HANDOFF_TILE_ORIGIN="the 1.125 GHz tile with spare cells" \
	  scripts/handoff.sh $(BUILD) $(HANDOFF)
	$(HANDOFF_SET) HANDOFF_GRADE="1.25 GHz, clk 800 ps" \
	  HANDOFF_TOP=$(G_TOP) HANDOFF_TOP_REPORT=build/signoff/pie_top_$(GRADE)/report.json \
	  HANDOFF_TOP_ORIGIN="the 1.25 GHz top with the read-select tree, bank stack opened at its middle" \
	  HANDOFF_TILE=$(G_TILE) HANDOFF_TILE_REPORT=build/signoff/pie_tile_$(GRADE)/report.json \
	  HANDOFF_TILE_ORIGIN="the 1.25 GHz grade's tile" \
	  HANDOFF_SDC_pie_tile_func=$(G_TILE_SDC) HANDOFF_SDC_pie_top_func=$(G_TOP_SDC) \
	  HANDOFF_SDC_pie_top_shift=constraints/pie_top_$(GRADE)_shift.sdc \
	  scripts/handoff.sh $(BUILD) $(G_HANDOFF)

# Sign-off of every level of both grades, in two lines side by side: each grade's tile first, since its top takes
# the tile's verdict, and then its top. Tiles take SIGNOFF_TILE_THREADS and tops SIGNOFF_TOP_THREADS each, with
# output kept in build/signoff/LEVEL.log and shown when all have ended. SIGNOFF_ARGS=--record renews the figures in
# runs/signoff.csv. A failure of any fails the target after all have run. The project's own checks read the
# sign-off reports and parasitics, so they run after the command.
SIGNOFF_TILE_THREADS ?= 7
SIGNOFF_TOP_THREADS ?= 7
SIGNOFF_LEVELS := pie_tile pie_top pie_tile_$(GRADE) pie_top_$(GRADE)

# $(call signoff_line,TILE,TOP) in the background, its process kept in the variable TOP
define signoff_line
( failed=0; signoff run signoff/$(1).toml -j $(SIGNOFF_TILE_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(1) \
    > build/signoff/$(1).log 2>&1 || failed=1; \
  signoff run signoff/$(2).toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_ARGS) --out build/signoff/$(2) \
    > build/signoff/$(2).log 2>&1 || failed=1; \
  exit $$failed ) & $(2)=$$!;
endef

signoff: $(TILE)/final.gds $(TILE_VIEWS) $(TOP)/final.gds $(G_TILE)/final.gds $(G_TILE_VIEWS) $(G_TOP)/final.gds
	mkdir -p build/signoff
	status=0; \
	$(call signoff_line,pie_tile,pie_top) \
	$(call signoff_line,pie_tile_$(GRADE),pie_top_$(GRADE)) \
	wait $$pie_top || status=1; \
	wait $$pie_top_$(GRADE) || status=1; \
	for level in $(SIGNOFF_LEVELS); do echo "== $$level"; cat build/signoff/$$level.log 2>/dev/null; done; \
	$(MAKE) signoff-scripts || status=1; \
	exit $$status

# The project's own sign-off scripts hang here.
signoff-scripts:

# Constraints and taps of both placed levels, as CI holds them at every landing; the best verdict is partial.
early: $(TILE)/place.def $(TOP)/place.def
	signoff run signoff/pie_tile.toml --early $(TILE)/place.def --out build/signoff/pie_tile.early
	signoff run signoff/pie_top.toml --early $(TOP)/place.def --out build/signoff/pie_top.early

# The same on the grade's placed levels
.PHONY: early-$(GRADE)
early-$(GRADE): $(G_TILE)/place.def $(G_TOP)/place.def
	signoff run signoff/pie_tile_$(GRADE).toml --early $(G_TILE)/place.def --out build/signoff/pie_tile_$(GRADE).early
	signoff run signoff/pie_top_$(GRADE).toml --early $(G_TOP)/place.def --out build/signoff/pie_top_$(GRADE).early

# floorplan and scan targets held against the placed layouts
check-floorplan: $(TILE)/place.def $(TOP)/place.def
	CHECK_LEVEL=pie_tile FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=pie_top FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

$(TILE)/place.def: $(TILE)/place.odb
$(TOP)/place.def: $(TOP)/place.odb

.PHONY: check-floorplan-$(GRADE)
check-floorplan-$(GRADE): $(G_TILE)/place.def $(G_TOP)/place.def
	CHECK_LEVEL=pie_tile CHECK_LAYOUT=$(G_TILE) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=pie_top CHECK_LAYOUT=$(G_TOP) CHECK_TILE_LAYOUT=$(G_TILE) FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) \
	  openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

# pictures of the placed levels
pictures: $(TILE)/place.def $(TOP)/place.def
	for level in pie_tile pie_top; do \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) PICTURE_LEVEL=$$level \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(BUILD)/$$level/picture.log 2>&1 || exit 1; \
	done

# The README's picture of the routed top (doc/pie_top.png is written by this target)
doc-picture: $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) PICTURE_LEVEL=pie_top PICTURE_STAGE=final \
	  PICTURE_RESOLUTION=0.4 PICTURE_FILE=doc/pie_top.png \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(BUILD)/pie_top/doc_picture.log 2>&1

# The run record's picture of the tile's clock network (runs/tile-clock-2.1.png is written by this target;
# runs/tile-clock-2.0.png came from release 2.0's final DEF by the same script)
.PHONY: clock-picture
clock-picture: $(TILE)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_DEF=$(TILE)/final.def PICTURE_FILE=runs/tile-clock-2.1.png \
	  openroad -exit -no_splash -no_init scripts/clock_picture.tcl > $(TILE)/clock_picture.log 2>&1 \
	  || { tail -5 $(TILE)/clock_picture.log; exit 1; }

# The run record's pictures of the spare groups (runs/spares-tile.png and runs/spares-top.png)
.PHONY: spare-pictures
spare-pictures: $(TILE)/final.def $(TOP)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_LAYOUTS=$(BUILD) PICTURE_LEVEL=pie_tile \
	  PICTURE_FILE=runs/spares-tile.png PICTURE_RESOLUTION=0.03 \
	  openroad -exit -no_splash -no_init scripts/spare_picture.tcl > $(TILE)/spare_picture.log 2>&1 \
	  || { tail -5 $(TILE)/spare_picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) PICTURE_LAYOUTS=$(BUILD) PICTURE_LEVEL=pie_top \
	  PICTURE_FILE=runs/spares-top.png PICTURE_RESOLUTION=0.15 \
	  openroad -exit -no_splash -no_init scripts/spare_picture.tcl > $(TOP)/spare_picture.log 2>&1 \
	  || { tail -5 $(TOP)/spare_picture.log; exit 1; }

# The grade's routed top for its run record (runs/pie_top_1250.png is written by this target)
.PHONY: grade-picture
grade-picture: $(G_TOP)/final.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) PICTURE_LEVEL=pie_top_$(GRADE) \
	  PICTURE_TILE=pie_tile_$(GRADE) PICTURE_STAGE=final PICTURE_RESOLUTION=0.4 PICTURE_FILE=runs/pie_top_$(GRADE).png \
	  openroad -exit -no_splash -no_init flow/picture.tcl > $(G_TOP)/picture.log 2>&1 \
	  || { tail -5 $(G_TOP)/picture.log; exit 1; }

clean:
	rm -rf $(BUILD)

FORCE:

# Every landing's checks (the README's test command)
.PHONY: ci
ci:
	scripts/ci.sh
