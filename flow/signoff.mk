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

# Both levels from a clean checkout to GDS, the sign-off command on each, and the project's own
# checks. Every step runs even when an earlier one fails, and the target fails if any did.
signoff:
	$(MAKE) -k signoff-steps

signoff-tile: $(SGE_TILE_VIEWS) $(BUILD)/sge_tile/final.gds
	signoff run signoff/sge_tile.toml -j $(THREADS)

signoff-top: signoff-tile $(BUILD)/sge_top/final.gds
	signoff run signoff/sge_top.toml -j $(THREADS)

signoff-steps: signoff-tile signoff-top handoff four-state scan-shift flat-timing power-ratios check-floorplan

four-state:
	scripts/four_state.sh

.PHONY: handoff signoff signoff-tile signoff-top signoff-steps four-state
