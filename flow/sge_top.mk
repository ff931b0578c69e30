# views of the placed tile, one corner a session
TILE_VIEWS = $(BUILD)/sge_top/views
TILE_LIBS = $(foreach corner,slow typical fast,$(TILE_VIEWS)/sge_tile_$(corner).lib)

$(TILE_VIEWS)/sge_tile_%.lib: $(BUILD)/sge_tile/place.odb flow/sge_top/tile_views.tcl $(LIBRARY)
	@mkdir -p $(@D)
	BLOCK=sge_tile CORNER=$* $(OPENROAD) -log $(TILE_VIEWS)/$*.log flow/sge_top/tile_views.tcl

$(TILE_VIEWS)/sge_tile.lef $(TILE_VIEWS)/sge_tile.cell_area: $(TILE_VIEWS)/sge_tile_slow.lib ;

sge_top-views: $(TILE_LIBS) $(TILE_VIEWS)/sge_tile.lef

# the top reads the tile by its views
$(BUILD)/sge_top/synth.v: $(TILE_VIEWS)/sge_tile_slow.lib
$(BUILD)/sge_top/floorplan.odb: $(TILE_LIBS) $(TILE_VIEWS)/sge_tile.lef $(TILE_VIEWS)/sge_tile.cell_area
$(BUILD)/sge_top/floorplan.odb: flow/sge_top/pins.tcl flow/sge_top/pdn.tcl

# floorplan and scan targets on the placed levels
FLOORPLAN_LEVELS ?= sge_tile sge_top

check-floorplan: $(foreach level,$(FLOORPLAN_LEVELS),$(BUILD)/$(level)/place.odb)
	LEVELS="$(FLOORPLAN_LEVELS)" $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: sge_top-views check-floorplan
