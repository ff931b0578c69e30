THREADS ?= 6
BUILD ?= build
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export BUILD THREADS

YOSYS = TERM=dumb TMPDIR=/tmp yosys -q
OPENROAD = openroad -no_init -no_splash -threads $(THREADS) -exit

.SECONDEXPANSION:
.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: libs ci ci-tile-place ci-tile-early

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
LIBRARY = flow/lib/platform.tcl flow/lib/stage.tcl
CONSTRAINTS = constraints/$$*.func.sdc constraints/$$*.shift.sdc

$(BUILD)/%/floorplan.odb: $(BUILD)/%/synth.v flow/stages/floorplan.tcl flow/%/floorplan.tcl flow/lib/scan.tcl flow/lib/pins.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/floorplan.log flow/stages/floorplan.tcl

$(BUILD)/%/place.odb: $(BUILD)/%/floorplan.odb flow/stages/place.tcl $(LIBRARY) $(CONSTRAINTS)
	BLOCK=$* $(OPENROAD) -log $(BUILD)/$*/place.log flow/stages/place.tcl

%-floorplan: $(BUILD)/%/floorplan.odb ;
%-place: $(BUILD)/%/place.odb ;

# checks on the placed database, and the tile's placement in continuous integration
CHECK = $(OPENROAD) flow/stages/check.tcl

%-check: $(BUILD)/%/place.odb flow/stages/check.tcl
	BLOCK=$* STAGE=place MODE=func $(CHECK)
	BLOCK=$* STAGE=place MODE=shift $(CHECK)

ci-tile-place: sge_tile-check

ci-tile-early: $(BUILD)/sge_tile/place.odb
	signoff run signoff/sge_tile.toml --early $< --out $(BUILD)/signoff_early_tile

ci: ci-tile-place ci-tile-early

-include flow/sge_top.mk
