BUILD ?= build
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
# Thread counts are pinned, so that a build repeats exactly: the tile builds on 8 threads and the top
# on 12. The detailed router commits its work units in a fixed order whatever the thread count, and
# the tile's route on 15 threads matched its route on 8 at every iteration (violations, and wire
# length by layer), so the routes that run with nothing beside them take ROUTE_THREADS, one for each
# core of the 15-core build machine: the tile's route and ECO, and the top's ECO passes. The top's
# route runs beside the tile's sign-off and keeps the top's count. THREADS on make's command line
# sets all three.
TILE_THREADS ?= $(or $(THREADS),8)
TOP_THREADS ?= $(or $(THREADS),12)
ROUTE_THREADS ?= $(or $(THREADS),15)
export BUILD TILE_THREADS TOP_THREADS

# every recipe line's wall time goes to $(BUILD)/step_times.log with its target (scripts/step_shell.sh)
SHELL := $(CURDIR)/scripts/step_shell.sh
export STEP_TARGET = $@

YOSYS = TERM=dumb TMPDIR=/tmp yosys -q
OPENROAD = openroad -no_init -no_splash -threads $(TOP_THREADS) -exit

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: libs ci ci-tile-place ci-tile-early sge_tile-views

# liberty, unpacked once
LIBERTY_GZ = $(wildcard $(foreach vt,L R SL,$(foreach corner,SS FF TT,$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_$(vt)VT_$(corner)_nldm_2*.lib.gz)))
LIBERTY = $(patsubst $(PLATFORM_DIR)/lib/NLDM/%.gz,build/lib/%,$(LIBERTY_GZ))

libs: $(LIBERTY)

build/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# synthesis
design_files = $(or $(DESIGN_FILES),$(shell echo 'source flow/$(1)/setup.tcl; puts $$design_files' | tclsh))

$(BUILD)/%/synth.v: flow/synth.tcl flow/lib/platform.tcl flow/%/setup.tcl $$(call design_files,$$*) | libs
	@mkdir -p $(@D)
	BLOCK=$* $(YOSYS) -l $(BUILD)/$*/synth.log -c flow/synth.tcl

%-synth: $(BUILD)/%/synth.v ;

# floorplan and placement
LIBRARY = flow/lib/platform.tcl flow/lib/stage.tcl flow/lib/pins.tcl
CONSTRAINTS = constraints/$$*.func.sdc constraints/$$*.shift.sdc

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/stages/floorplan.tcl flow/%/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/floorplan.log flow/stages/floorplan.tcl

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb flow/stages/place.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/place.log flow/stages/place.tcl

%-floorplan: $(BUILD)/%/floorplan.odb ;
%-place: $(BUILD)/%/place.odb ;

# scan chains, clock tree and routing
$(BUILD)/%/scan.odb: $(BUILD)/%/place.odb flow/stages/scan.tcl flow/lib/scan.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/scan.log flow/stages/scan.tcl

$(BUILD)/%/cts.odb: $(BUILD)/%/scan.odb flow/stages/cts.tcl flow/%/clock.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/cts.log flow/stages/cts.tcl

$(BUILD)/%/grt.odb: $(BUILD)/%/cts.odb flow/stages/grt.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/grt.log flow/stages/grt.tcl

$(BUILD)/%/route.odb: $(BUILD)/%/grt.odb flow/stages/route.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(if $(filter sge_tile,$*),ROUTE_THREADS=$(ROUTE_THREADS)) $(OPENROAD) -log $(BUILD)/$*/route.log flow/stages/route.tcl

# the routed database, or its ECO where the block has one
routed = $(if $(wildcard flow/$(1)/eco.tcl),eco,route)

$(BUILD)/%/eco.odb: $(BUILD)/%/route.odb flow/stages/eco.tcl flow/%/eco.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* ROUTE_THREADS=$(ROUTE_THREADS) $(OPENROAD) -log $(BUILD)/$*/eco.log flow/stages/eco.tcl

# fill, netlist and gds
$(BUILD)/%/final.odb $(BUILD)/%/final.def $(BUILD)/%/final.v $(BUILD)/%/final.gds: $(BUILD)/%/$$(call routed,$$*).odb flow/stages/finish.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* FROM=$(call routed,$*) $(OPENROAD) -log $(BUILD)/$*/finish.log flow/stages/finish.tcl

# the tile's views for the top, one corner a session
SGE_TILE_VIEWS = $(addprefix $(BUILD)/sge_tile/views/sge_tile,.lef .v .spef _slow.lib _typical.lib _fast.lib)

$(SGE_TILE_VIEWS) &: $(BUILD)/sge_tile/final.odb flow/stages/views.tcl $(LIBRARY) constraints/sge_tile.func.sdc
	@mkdir -p $(@D)
	for corner in slow typical fast; do \
	  BLOCK=sge_tile CORNER=$$corner $(OPENROAD) -log $(@D)/$$corner.log flow/stages/views.tcl || exit 1; \
	done

sge_tile-views: $(SGE_TILE_VIEWS)

%-scan: $(BUILD)/%/scan.odb ;
%-cts: $(BUILD)/%/cts.odb ;
%-grt: $(BUILD)/%/grt.odb ;
%-route: $(BUILD)/%/route.odb ;
%-eco: $(BUILD)/%/eco.odb ;
%-final: $(BUILD)/%/final.gds ;

# clock tree and slack at each corner, one corner a session
STAGE ?= final
%-corners: $(BUILD)/%/$$(STAGE).odb flow/stages/corner.tcl
	for corner in slow typical fast; do \
	  BLOCK=$* STAGE=$(STAGE) CORNER=$$corner $(OPENROAD) flow/stages/corner.tcl || exit 1; \
	done

# checks on the placed database, and the tile's placement in continuous integration
CHECK = $(OPENROAD) flow/stages/check.tcl

%-check: $(BUILD)/%/place.odb flow/stages/check.tcl
	BLOCK=$* STAGE=place MODE=func $(CHECK)
	BLOCK=$* STAGE=place MODE=shift $(CHECK)

ci-tile-place: sge_tile-check

ci-tile-early: $(BUILD)/sge_tile/place.odb
	signoff run signoff/sge_tile.toml --early $< --out $(BUILD)/signoff_early_tile

-include flow/sge_top.mk flow/sge_top_eco1.mk
include flow/ci.mk
include flow/signoff.mk
-include flow/checks.mk flow/power.mk flow/faults.mk flow/formal.mk
-include flow/checks_eco1.mk
