# the top's own views, one corner a session
SGE_TOP_VIEWS = $(addprefix $(BUILD)/sge_top/views/sge_top,.lef .v .spef _slow.lib _typical.lib _fast.lib)

$(SGE_TOP_VIEWS) &: $(BUILD)/sge_top/final.odb flow/stages/views.tcl $(LIBRARY) constraints/sge_top.func.sdc
	for corner in slow typical fast; do \
	  BLOCK=sge_top CORNER=$$corner $(OPENROAD) -log $(@D)/sge_top_$$corner.log flow/stages/views.tcl || exit 1; \
	done

# hand-off: GDS, LEF, Liberty by corner, netlist, SPEF and SDC of both levels
HANDOFF = $(BUILD)/handoff

handoff: $(SGE_TILE_VIEWS) $(SGE_TOP_VIEWS) $(BUILD)/sge_tile/final.gds $(BUILD)/sge_top/final.gds
	for level in sge_tile sge_top; do \
	  mkdir -p $(HANDOFF)/$$level && \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $(BUILD)/$$level/views/$$level.lef $(BUILD)/$$level/views/$$level.v $(BUILD)/$$level/views/$$level.spef \
	    $(BUILD)/$$level/views/$${level}_slow.lib $(BUILD)/$$level/views/$${level}_typical.lib \
	    $(BUILD)/$$level/views/$${level}_fast.lib $(HANDOFF)/$$level/ && \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done

# the hand-off views against each other, and the top through the tile's timing views against the
# saved flat timing of the same build
check-handoff: handoff flat-timing
	scripts/check_handoff.sh

.PHONY: check-handoff

# the top's hand-off Liberty against its own netlist, port by port, at both checks of both corners
check-top-view: handoff scripts/check_top_view.sh scripts/check_top_view.tcl | libs
	scripts/check_top_view.sh

# broken copies of the hand-off views, which the two view checks must fail at the checks that each breaks
check-view-cases: check-handoff check-top-view scripts/view_cases.sh
	scripts/view_cases.sh

.PHONY: check-top-view check-view-cases

# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own
# checks. Every step runs even when an earlier one fails, and the target fails if any did. Four steps
# run side by side: while the top is built, the tile's sign-off and scan shift run beside it.
SIGNOFF_STEPS ?= 4
SIGNOFF_JOBS_TILE ?= 3
SIGNOFF_JOBS_TOP ?= 8
# a release build passes SIGNOFF_ARGS=--release, which compares with the record and cannot renew it
SIGNOFF_ARGS ?=

signoff:
	$(MAKE) -k -j$(SIGNOFF_STEPS) signoff-steps

signoff-tile: $(SGE_TILE_VIEWS) $(BUILD)/sge_tile/final.gds
	signoff run signoff/sge_tile.toml -j $(SIGNOFF_JOBS_TILE) $(SIGNOFF_ARGS)

signoff-top: signoff-tile $(BUILD)/sge_top/final.gds
	signoff run signoff/sge_top.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_ARGS)

# Release 1.1 hands off the released tile and the first-fault ECO's top, so the own checks run on those,
# and the released top is signed off as the ECO's start.
signoff-eco1: signoff-top $(ECO1)/final.gds
	signoff run signoff/sge_top_eco1.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_ARGS)

signoff-steps: signoff-tile signoff-top signoff-eco1 handoff-eco1 four-state four-state-eco1 scan-shift-tile \
    scan-shift-eco1 flat-timing-eco1 power-ratios-eco1 check-floorplan-eco1 check-slvt-eco1 check-handoff-eco1 \
    check-top-view-eco1 check-view-cases-eco1 check-views-eco1 check-cases fault-demo-eco1

four-state:
	scripts/four_state.sh

# the floorplan check with the routed databases' utilization beside it
check-floorplan-final: $(BUILD)/sge_tile/final.odb $(BUILD)/sge_top/final.odb \
    $(foreach level,sge_tile sge_top,$(BUILD)/$(level)/place.odb)
	LEVELS="sge_tile sge_top" ROUTED=1 $(OPENROAD) scripts/check_floorplan.tcl

# SLVT share of the final databases, at each level and over both
check-slvt: $(BUILD)/sge_tile/final.odb $(BUILD)/sge_top/final.odb scripts/check_slvt.tcl
	$(OPENROAD) scripts/check_slvt.tcl

.PHONY: handoff signoff signoff-tile signoff-top signoff-eco1 signoff-steps four-state check-floorplan-final check-slvt
