# Power ratios of the idle and four-tile runs to the workload, on the final netlists of both levels
# with the parasitics of their routed stages (Manaslu-SGE specification, Clock gating and power).
# The bench is simulated on the RTL; the table goes to $(BUILD)/power/ratios.rpt.
POWER_SCRIPTS = scripts/power_ratios.sh scripts/power_ratios.tcl scripts/power_vcd.py tests/power/sge_power_vcd.sv

power-ratios: $(BUILD)/sge_tile/final.v $(BUILD)/sge_top/final.v $(POWER_SCRIPTS) | libs
	POWER_OUT=$(BUILD)/power TILE_NETLIST=$(BUILD)/sge_tile/final.v TOP_NETLIST=$(BUILD)/sge_top/final.v \
	  TILE_SPEF=$(BUILD)/sge_tile/$(call routed,sge_tile).spef TOP_SPEF=$(BUILD)/sge_top/$(call routed,sge_top).spef \
	  scripts/power_ratios.sh

.PHONY: power-ratios
