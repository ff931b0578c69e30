# Power of both levels at the workload, idle and four-tile loads, from the final netlists with the
# parasitics of their routed stages, and the ratios of the idle and four-tile runs to the workload
# (Manaslu-SGE specification, Clock gating and power). The bench runs on the top's netlist with RTL
# tiles, and each tile's ports are replayed on the tile's netlist. The reports go to
# $(POWER_OUT)/power_<load>.rpt and the ratios to $(POWER_OUT)/ratios.rpt.
POWER_SCRIPTS = scripts/power_ratios.sh scripts/power_ratios.tcl scripts/power_vcd.py scripts/power_netlist.py \
  scripts/power_stimulus.py scripts/power_report.py scripts/power_sim.vlt tests/power/sge_power_vcd.sv \
  tests/power/sge_power_ports.sv tests/power/sge_power_replay.sv tests/power/sge_power_cells.v \
  signoff/sge_top.toml signoff/sge_top.limits.toml
POWER_OUT ?= $(BUILD)/power
POWER_THREADS ?= $(or $(THREADS),4)

power-ratios: $(BUILD)/sge_tile/final.v $(BUILD)/sge_top/final.v $(POWER_SCRIPTS) | libs
	POWER_OUT=$(POWER_OUT) POWER_THREADS=$(POWER_THREADS) TILE_NETLIST=$(BUILD)/sge_tile/final.v \
	  TOP_NETLIST=$(BUILD)/sge_top/final.v TILE_SPEF=$(BUILD)/sge_tile/$(call routed,sge_tile).spef \
	  TOP_SPEF=$(BUILD)/sge_top/$(call routed,sge_top).spef scripts/power_ratios.sh

power-reports: power-ratios

.PHONY: power-ratios power-reports
