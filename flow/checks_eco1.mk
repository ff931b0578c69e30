# Release 1.1 is the released tile and the first-fault ECO's top. Its checks are those of release 1.0.1,
# each writing to a folder of its own beside the released one.
HANDOFF_ECO1 = $(BUILD)/handoff_eco1
ECO1_NETLIST = $(ECO1)/final.v
ECO1_SPEF = $(ECO1)/eco1_route.spef
ECO1_ENV = TOP_NETLIST=$(ECO1_NETLIST) TOP_SPEF=$(ECO1_SPEF)

# hand-off: the tile as released, the top from the ECO's views and GDS, the same SDCs
handoff-eco1: $(SGE_TILE_VIEWS) $(SGE_TOP_ECO1_VIEWS) $(BUILD)/sge_tile/final.gds $(ECO1)/final.gds
	mkdir -p $(HANDOFF_ECO1)/sge_tile $(HANDOFF_ECO1)/sge_top
	cp $(BUILD)/sge_tile/final.gds $(HANDOFF_ECO1)/sge_tile/sge_tile.gds
	cp $(SGE_TILE_VIEWS) constraints/sge_tile.func.sdc constraints/sge_tile.shift.sdc $(HANDOFF_ECO1)/sge_tile/
	cp $(ECO1)/final.gds $(HANDOFF_ECO1)/sge_top/sge_top.gds
	cp $(SGE_TOP_ECO1_VIEWS) constraints/sge_top.func.sdc constraints/sge_top.shift.sdc $(HANDOFF_ECO1)/sge_top/

# flat timing with the ECO's netlist and parasitics
flat-timing-eco1: $(ECO1_NETLIST) $(BUILD)/sge_tile/final.v scripts/flat_timing.sh scripts/flat_timing.tcl | libs
	$(ECO1_ENV) OUT=$(BUILD)/flat_timing_eco1 scripts/flat_timing.sh

check-handoff-eco1: handoff-eco1 flat-timing-eco1
	HANDOFF=$(HANDOFF_ECO1) FLAT=$(BUILD)/flat_timing_eco1 OUT=$(BUILD)/handoff_check_eco1 TOP_NETLIST=$(ECO1_NETLIST) \
	  scripts/check_handoff.sh

check-top-view-eco1: handoff-eco1 scripts/check_top_view.sh scripts/check_top_view.tcl | libs
	HANDOFF=$(HANDOFF_ECO1) OUT=$(BUILD)/top_view_check_eco1 scripts/check_top_view.sh

check-view-cases-eco1: check-handoff-eco1 check-top-view-eco1 scripts/view_cases.sh
	HANDOFF=$(HANDOFF_ECO1) OUT=$(BUILD)/view_cases_eco1 REFERENCE=$(BUILD)/top_view_check_eco1 \
	  FLAT=$(BUILD)/flat_timing_eco1 TOP_NETLIST=$(ECO1_NETLIST) scripts/view_cases.sh

# The released tile's placed and final databases stand beside the ECO's final top, which serves as the
# placed database too: the ECO has no placement of its own, and its floorplan is the released one.
check-floorplan-eco1: $(BUILD)/sge_tile/final.odb $(BUILD)/sge_tile/place.odb $(BUILD)/sge_tile/floorplan.odb \
    $(ECO1)/final.odb $(BUILD)/sge_top/floorplan.odb scripts/check_floorplan.tcl
	mkdir -p $(BUILD)/floorplan_eco1
	LEVELS="sge_tile sge_top" ROUTED=1 TOP_DATABASE=$(ECO1)/final.odb TOP_FINAL=$(ECO1)/final.odb \
	  TOP_FLOORPLAN=$(BUILD)/sge_top/floorplan.odb $(OPENROAD) scripts/check_floorplan.tcl \
	  > $(BUILD)/floorplan_eco1/check.log 2>&1; status=$$?; cat $(BUILD)/floorplan_eco1/check.log; exit $$status

check-slvt-eco1: $(BUILD)/sge_tile/final.odb $(ECO1)/final.odb scripts/check_slvt.tcl
	mkdir -p $(BUILD)/slvt_eco1
	TOP_DATABASE=$(ECO1)/final.odb $(OPENROAD) scripts/check_slvt.tcl > $(BUILD)/slvt_eco1/check.log 2>&1; \
	  status=$$?; cat $(BUILD)/slvt_eco1/check.log; exit $$status

# power on the patched bench and RTL, against the ECO's own sign-off limits
power-ratios-eco1: $(BUILD)/sge_tile/final.v $(ECO1_NETLIST) $(ECO1)/src/patched $(POWER_SCRIPTS) designs/sge_top_eco1.json \
    signoff/sge_top_eco1.toml signoff/sge_top_eco1.limits.toml | libs
	POWER_OUT=$(BUILD)/power_eco1 POWER_THREADS=$(POWER_THREADS) POWER_DESIGN=designs/sge_top_eco1.json \
	  POWER_SIGNOFF=signoff/sge_top_eco1.toml TILE_NETLIST=$(BUILD)/sge_tile/final.v \
	  TILE_SPEF=$(BUILD)/sge_tile/$(call routed,sge_tile).spef $(ECO1_ENV) scripts/power_ratios.sh

# every chain of the ECO's top, from the ECO's own chain report
scan-shift-eco1: $(ECO1_NETLIST) $(BUILD)/sge_tile/final.v scripts/scan_shift.sh tests/scan_shift/scan_shift_top_tb.sv
	TOP_NETLIST=$(ECO1_NETLIST) TOP_CHAINS=$(ECO1)/reports/scan.chains.rpt OUT=$(BUILD)/scan_shift_eco1 \
	  scripts/scan_shift.sh sge_top

# the top's Liberty views of release 1.1 against release 1.0.1's, arc by arc at every corner
check-views-eco1: handoff handoff-eco1 scripts/compare_views.py
	mkdir -p $(BUILD)/views_eco1
	python3 scripts/compare_views.py --released $(HANDOFF)/sge_top --patched $(HANDOFF_ECO1)/sge_top \
	  --out $(BUILD)/views_eco1

checks-eco1: check-handoff-eco1 check-top-view-eco1 check-view-cases-eco1 check-floorplan-eco1 check-slvt-eco1 \
    power-ratios-eco1 scan-shift-eco1 check-views-eco1

.PHONY: handoff-eco1 flat-timing-eco1 check-handoff-eco1 check-top-view-eco1 check-view-cases-eco1 \
  check-floorplan-eco1 check-slvt-eco1 power-ratios-eco1 scan-shift-eco1 check-views-eco1 checks-eco1

# pictures of the ECO's new cells, filled red over the final layout: the whole die, and the west strip
# where the record and the decode gather (runs/ keeps both); the cells are those that the frozen
# database does not have
eco1-pictures: $(ECO1)/final.def $(ECO1)/final.odb $(BUILD)/sge_top/final.odb scripts/eco_picture.py scripts/eco_new_cells.py
	mkdir -p $(BUILD)/pictures
	openroad -python -no_init -no_splash scripts/eco_new_cells.py $(ECO1)/final.odb $(BUILD)/sge_top/final.odb \
	  $(BUILD)/pictures/eco1_new_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO1)/final.def $(BUILD)/pictures/eco1_new_cells.txt \
	  $(BUILD)/pictures/sge_top_eco1_region.png 1200 $(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(abspath $(TILE_VIEWS)/sge_tile.lef)
	awk '$$4 < 60 && $$3 > 200' $(BUILD)/pictures/eco1_new_cells.txt > $(BUILD)/pictures/eco1_west_cells.txt
	$(PYTHON_EXE) scripts/eco_picture.py $(ECO1)/final.def $(BUILD)/pictures/eco1_west_cells.txt \
	  $(BUILD)/pictures/sge_top_eco1_west.png 900 $(PICTURE_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef \
	  $(abspath $(TILE_VIEWS)/sge_tile.lef)

.PHONY: eco1-pictures
