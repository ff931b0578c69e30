BUILD ?= build
FORMAL_OUT = $(abspath $(BUILD))/formal/bank_check_enable

# check-group enable of a tile bank against its mutant. sby takes the paths in its files
# section from the directory that it runs in.
proof:
	@mkdir -p $(dir $(FORMAL_OUT))
	cd formal && sby -j 1 --sequential -f --prefix $(FORMAL_OUT) bank_check_enable.sby equivalence row_1
	grep -q '^PASS ' $(FORMAL_OUT)_equivalence/status
	grep -q '^FAIL ' $(FORMAL_OUT)_row_1/status

.PHONY: proof
