# the tile's views: timing and abstract from the routed tile, cell area from its placement
TILE_VIEWS = $(BUILD)/sge_top/views
TILE_LIBS = $(foreach corner,slow typical fast,$(TILE_VIEWS)/sge_tile_$(corner).lib)
# continuous integration points this at the placed tile's views
TILE_VIEW_SOURCE ?= $(BUILD)/sge_tile/views

$(TILE_VIEWS)/sge_tile_%.lib: $(TILE_VIEW_SOURCE)/sge_tile_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS)/sge_tile.lef: $(TILE_VIEW_SOURCE)/sge_tile.lef
	@mkdir -p $(@D)
	cp $< $@

$(TILE_VIEWS)/sge_tile.cell_area: $(BUILD)/sge_tile/place.odb flow/sge_top/tile_area.tcl $(LIBRARY)
	@mkdir -p $(@D)
	BLOCK=sge_tile $(OPENROAD) -log $(TILE_VIEWS)/cell_area.log flow/sge_top/tile_area.tcl

sge_top-views: $(TILE_LIBS) $(TILE_VIEWS)/sge_tile.lef $(TILE_VIEWS)/sge_tile.cell_area

# the top reads the tile by its views
$(BUILD)/sge_top/synth.v: $(TILE_VIEWS)/sge_tile_slow.lib
$(BUILD)/sge_top/floorplan.odb: $(TILE_LIBS) $(TILE_VIEWS)/sge_tile.lef $(TILE_VIEWS)/sge_tile.cell_area
$(BUILD)/sge_top/floorplan.odb: flow/sge_top/pins.tcl flow/sge_top/pdn.tcl

# The top's chains run through the tiles' chains and keep the two clocks apart, so the top stitches
# them with a stage of its own.
$(BUILD)/sge_top/scan.odb: $(BUILD)/sge_top/place.odb flow/sge_top/scan.tcl flow/lib/scan.tcl $(LIBRARY) constraints/sge_top.func.sdc constraints/sge_top.shift.sdc
	BLOCK=sge_top $(OPENROAD) -log $(BUILD)/sge_top/scan.log flow/sge_top/scan.tcl

# The tiles leave the top M6 alone across their rows, so the top's global route derates its layers
# by a stage of its own.
$(BUILD)/sge_top/grt.odb: $(BUILD)/sge_top/cts.odb flow/sge_top/grt.tcl flow/sge_top/grt_route.tcl $(LIBRARY) constraints/sge_top.func.sdc constraints/sge_top.shift.sdc
	BLOCK=sge_top $(OPENROAD) -log $(BUILD)/sge_top/grt.log flow/sge_top/grt.tcl
	BLOCK=sge_top $(OPENROAD) -log $(BUILD)/sge_top/grt_route.log flow/sge_top/grt_route.tcl

# CUGR's incremental pass cannot follow an edit, so each pass of the top's ECO edits the database in
# one session and routes it in another. The first pass delays early registers, the second moves late
# registers onto earlier clock nets, and the last repairs on the second's extraction and routes again,
# inside the box of their pins, the nets whose routed wire gives a pin too much slew or runs far out
# of its way (scripts/detours.py).
$(BUILD)/sge_top/eco.odb: $(BUILD)/sge_top/route.odb flow/sge_top/eco.tcl flow/sge_top/neighbours.tcl flow/sge_top/eco_route.tcl scripts/detours.py $(LIBRARY) constraints/sge_top.func.sdc constraints/sge_top.shift.sdc
	rm -f $(BUILD)/sge_top/reports/*.no_access $(BUILD)/sge_top/reports/*.boxes
	for pass in clock skew slew; do \
	  BLOCK=sge_top PASS=$$pass $(OPENROAD) -log $(BUILD)/sge_top/eco_$$pass.log flow/sge_top/eco.tcl || exit 1; \
	  for attempt in 1 2 3 4; do \
	    BLOCK=sge_top PASS=$$pass ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(BUILD)/sge_top/eco_$${pass}_route.log \
	      flow/sge_top/eco_route.tcl; \
	    status=$$?; \
	    [ $$status -eq 3 ] || break; \
	    cp $(BUILD)/sge_top/eco_$${pass}_route.log $(BUILD)/sge_top/eco_$${pass}_route.$$attempt.log; \
	  done; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# the kit has no layout of fakeram_256x64, which stays an empty cell in the gds
$(BUILD)/sge_top/final.odb $(BUILD)/sge_top/final.def $(BUILD)/sge_top/final.v $(BUILD)/sge_top/final.gds: export GDS_ALLOW_EMPTY = fakeram_256x64

# floorplan and scan targets on the placed levels
FLOORPLAN_LEVELS ?= sge_tile sge_top

check-floorplan: $(foreach level,$(FLOORPLAN_LEVELS),$(BUILD)/$(level)/place.odb)
	LEVELS="$(FLOORPLAN_LEVELS)" $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: sge_top-views check-floorplan

# M6 use over each tile row after global routing
sge_top-tracks: $(BUILD)/sge_top/grt.odb flow/sge_top/tracks.tcl
	BLOCK=sge_top $(OPENROAD) flow/sge_top/tracks.tcl

.PHONY: sge_top-tracks

# supply feed points at the assumed bump pads, written into the sign-off configuration
sge_top-sources: $(BUILD)/sge_top/floorplan.odb scripts/bump_sources.tcl
	$(OPENROAD) scripts/bump_sources.tcl

.PHONY: sge_top-sources
