# test=faults on the RTL and on the netlists of both levels, and a planted stuck product bit. No netlist is a
# prerequisite, so that make never starts a layout build for these targets, and the script fails on a missing one.
FAULT_LEVELS = rtl tile_synth tile_final top_synth top_final stuck

fault-demo: $(addprefix fault-demo-,$(FAULT_LEVELS))

$(addprefix fault-demo-,$(FAULT_LEVELS)): fault-demo-%:
	BUILD=$(BUILD) scripts/fault_demo.sh $*

.PHONY: fault-demo $(addprefix fault-demo-,$(FAULT_LEVELS))
