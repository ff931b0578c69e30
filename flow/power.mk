# Power ratios of the idle and four-tile runs to the workload, on the final netlists of both levels
# with the parasitics of their routed stages (Manaslu-SGE specification, Clock gating and power).
# The bench runs on the top's netlist with RTL tiles, each tile's ports are replayed on the tile's
# netlist, and the table goes to $(BUILD)/power/ratios.rpt.
POWER_SCRIPTS = scripts/power_ratios.sh scripts/power_ratios.tcl scripts/power_vcd.py scripts/power_netlist.py \
  scripts/power_stimulus.py scripts/power_report.py scripts/power_sim.vlt tests/power/sge_power_vcd.sv \
  tests/power/sge_power_ports.sv tests/power/sge_power_replay.sv tests/power/sge_power_cells.v

power-ratios: $(BUILD)/sge_tile/final.v $(BUILD)/sge_top/final.v $(POWER_SCRIPTS) | libs
	POWER_OUT=$(BUILD)/power TILE_NETLIST=$(BUILD)/sge_tile/final.v TOP_NETLIST=$(BUILD)/sge_top/final.v \
	  TILE_SPEF=$(BUILD)/sge_tile/$(call routed,sge_tile).spef TOP_SPEF=$(BUILD)/sge_top/$(call routed,sge_top).spef \
	  scripts/power_ratios.sh

.PHONY: power-ratios
