# test=faults on the RTL and on the netlists of both levels, and a planted stuck product bit. No netlist is a
# prerequisite, so that make never starts a layout build for these targets, and the script fails on a missing one.
FAULT_LEVELS = rtl tile_synth tile_final top_synth top_final stuck

fault-demo: $(addprefix fault-demo-,$(FAULT_LEVELS))

$(addprefix fault-demo-,$(FAULT_LEVELS)): fault-demo-%:
	BUILD=$(BUILD) scripts/fault_demo.sh $*

# The patched top's RTL, its synthesis and the ECO's final netlist, with every read of FIRST_FAULT
# checked against the model. Each run is a list of plusargs joined by commas, and at least one of them
# must read FIRST_FAULT with VALID set.
ECO1_FAULT_LEVELS = eco1_rtl eco1_synth eco1_final
ECO1_FAULT_RUNS ?= test=faults,seed=1 test=faults,seed=2 test=first_fault test=first_fault_random,seed=3

fault-demo-eco1: $(addprefix fault-demo-,$(ECO1_FAULT_LEVELS))

$(addprefix fault-demo-,$(ECO1_FAULT_LEVELS)): fault-demo-%: $(ECO1)/src/patched
	BUILD=$(BUILD) FAULT_RUNS="$(ECO1_FAULT_RUNS)" scripts/fault_demo.sh $*

.PHONY: fault-demo fault-demo-eco1 $(addprefix fault-demo-,$(FAULT_LEVELS) $(ECO1_FAULT_LEVELS))

# the netlist levels wait for their netlists
fault-demo-eco1_synth: $(ECO1)/synth.v $(BUILD)/sge_tile/synth.v
fault-demo-eco1_final: $(ECO1)/final.v $(BUILD)/sge_tile/final.v
