# The first-fault record is an ECO on the frozen top of release 1.0.1. Its RTL, model and bench changes
# are one patch, applied to a copy of rtl/, tb/ and model/ so that those stay as released.
ECO1 = $(BUILD)/sge_top_eco1
ECO1_PATCH = eco/first_fault.patch

$(ECO1)/src/patched: $(ECO1_PATCH) $(wildcard rtl/*.sv tb/*.sv model/*.py)
	rm -rf $(ECO1)/src
	mkdir -p $(ECO1)/src
	cp -r rtl tb model $(ECO1)/src/
	patch -p1 -s --no-backup-if-mismatch -d $(ECO1)/src < $(ECO1_PATCH)
	touch $@

sge_top_eco1-src: $(ECO1)/src/patched

# the patched top, synthesized with the top's own settings
$(ECO1)/synth.v: $(ECO1)/src/patched flow/synth.tcl flow/lib/platform.tcl flow/sge_top/setup.tcl \
    flow/sge_top_eco1/setup.tcl $(TILE_VIEWS)/sge_tile_slow.lib | libs
	BLOCK=sge_top_eco1 $(YOSYS) -l $(ECO1)/synth.log -c flow/synth.tcl

sge_top_eco1-synth: $(ECO1)/synth.v

# the bench, mutants and coverage of the patched top need its sources
ci-bench-sge_top_eco1 ci-mutants-sge_top_eco1 ci-coverage-sge_top_eco1: $(ECO1)/src/patched

# four-state reset run on the patched RTL
four-state-eco1: $(ECO1)/src/patched
	scripts/four_state.sh designs/sge_top_eco1.json

.PHONY: sge_top_eco1-src sge_top_eco1-synth four-state-eco1
