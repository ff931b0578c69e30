# flat timing of the top on the tiles' netlists, four sessions of one mode and corner each
flat-timing: $(BUILD)/sge_top/final.v $(BUILD)/sge_tile/final.v scripts/flat_timing.sh scripts/flat_timing.tcl | libs
	scripts/flat_timing.sh

# scan shift through every chain of the tile, and of the top with its tiles
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: $(BUILD)/sge_tile/final.v scripts/scan_shift.sh tests/scan_shift/scan_shift_tb.sv
	scripts/scan_shift.sh sge_tile

scan-shift-top: $(BUILD)/sge_top/final.v $(BUILD)/sge_tile/final.v scripts/scan_shift.sh \
    tests/scan_shift/scan_shift_top_tb.sv
	scripts/scan_shift.sh sge_top

.PHONY: flat-timing scan-shift scan-shift-tile scan-shift-top

# broken copies of the built databases, each of which its check must fail
check-cases: $(foreach level,sge_tile sge_top,$(foreach stage,floorplan place final,$(BUILD)/$(level)/$(stage).odb)) \
    scripts/check_cases.sh scripts/check_floorplan.tcl scripts/check_slvt.tcl
	scripts/check_cases.sh

.PHONY: check-cases
