# Athi-PIE build: synthesis and layout of pie_tile and pie_top, and their checks

FLOW_HOME ?= /opt/orfs/flow
BUILD := build/flow
THREADS ?= 4
SLVT_PCT := 28
PLATFORM := $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

TILE_RTL := rtl/pie_pkg.sv rtl/pie_clock_gate.sv rtl/pie_element.sv rtl/pie_tile.sv
TOP_RTL := rtl/pie_pkg.sv $(filter-out rtl/pie_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BANK_LIB := $(PLATFORM)/lib/NLDM/fakeram_256x64.lib
FLOW_COMMON := flow/run.tcl flow/common.tcl flow/scan.tcl tools/hooks.tcl

TILE := $(BUILD)/pie_tile
TOP := $(BUILD)/pie_top

.PHONY: all synth-tile floorplan-tile place-tile cts-tile route-tile gds-tile \
        synth-top floorplan-top place-top cts-top route-top gds-top \
        check-floorplan pictures clean FORCE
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
place-tile: $(TILE)/place.odb $(TILE)/pie_tile.lef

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

# Abstract and timing views of the latest tile stage, for the top
TILE_VIEW_STAGE := place

$(TILE)/views.sum: $(TILE)/$(TILE_VIEW_STAGE).odb flow/pie_tile/views.tcl $(FLOW_COMMON) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TILE)/pie_tile.lef $(TILE)/pie_tile_slow.lib $(TILE)/pie_tile_fast.lib $(TILE)/pie_tile_typical.lib &: $(TILE)/views.sum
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

$(TOP)/floorplan.sum: $(TOP)/synth/pie_top.v $(TILE)/pie_tile.lef constraints/pie_top_func.sdc $(FLOW_COMMON) \
                      $(addprefix flow/pie_top/,setup.tcl floorplan.tcl pdn.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call layout,pie_top,floorplan,$(TOP)/synth/pie_top.v,constraints/pie_top_func.sdc)

$(TOP)/place.sum: $(TOP)/floorplan.odb constraints/pie_top_func.sdc $(FLOW_COMMON) \
                  $(addprefix flow/pie_top/,setup.tcl place.tcl) tools/tools.mk FORCE
	$(call sums,$(filter-out FORCE,$^))

$(TOP)/place.odb: $(TOP)/place.sum
	$(call layout,pie_top,place,,constraints/pie_top_func.sdc)

# Clock tree, routing and GDS follow the same pattern, one stage file per level in flow/LEVEL/.
cts-tile route-tile gds-tile cts-top route-top gds-top:
	@echo "$@: not part of the flow yet (flow/pie_tile and flow/pie_top have no such stage)"; exit 1

# floorplan and scan targets held against the placed layouts
check-floorplan: $(TILE)/place.def $(TOP)/place.def
	CHECK_LEVEL=pie_tile FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl
	CHECK_LEVEL=pie_top FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) openroad -exit -no_splash -no_init scripts/check_floorplan.tcl

$(TILE)/place.def: $(TILE)/place.odb
$(TOP)/place.def: $(TOP)/place.odb

# pictures of the placed levels
pictures: $(TILE)/place.def $(TOP)/place.def
	for level in pie_tile pie_top; do \
	  QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) BUILD=$(BUILD) PICTURE_LEVEL=$$level \
	    openroad -exit -no_splash -no_init flow/picture.tcl > $(BUILD)/$$level/picture.log 2>&1 || exit 1; \
	done

clean:
	rm -rf $(BUILD)

FORCE:
