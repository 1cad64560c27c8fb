# Reset pattern through the scan chains of each level's final netlist

.PHONY: check-reset-pattern check-reset-pattern-partition check-reset-pattern-top test-reset-pattern

# The RTL that the netlists were built from names every register and its
# reset. Give RESET_PATTERN_RTL=DIR for a netlist of another release.
RESET_PATTERN_RTL ?= $(RTL_DIR)
RESET_PATTERN_DIR := $(OWN_DIR)/reset_pattern
RESET_PULSES_PARTITION ?= core=rst_core_n clear=rst_core_clr_n
RESET_PULSES_TOP ?= core=rst_core_n dl=rst_dl_n both=rst_core_n,rst_dl_n

reset_pattern = $(PYTHON) scripts/checks/reset_pattern.py --top $(1) $(foreach netlist,$(2),--netlist $(netlist)) \
    --liberty $(STDCELL_LIB_SLOW) $(foreach macro,$(3),--macro-liberty $(call macro_lib_slow,$(macro)) \
    --model $(SRAM_VERILOG)/$(macro).v) --model $(SRAM_CORE_MODEL) --rtl $(or $(6),$(RESET_PATTERN_RTL)) \
    $(foreach pulse,$(4),--pulse $(pulse)) --build "$(CHECK_VERILATE)" --out $(5)
reset_pattern_partition = $(call reset_pattern,$(PARTITION),$(1),$(PARTITION_MACROS),$(RESET_PULSES_PARTITION),$(2),$(3))
reset_pattern_top = $(call reset_pattern,$(TOP),$(1) $(OWN_NETLIST_PARTITION),$(PARTITION_MACROS) $(TOP_MACROS),$(RESET_PULSES_TOP),$(2))

check-reset-pattern: check-reset-pattern-partition check-reset-pattern-top
check-reset-pattern-partition: $(OWN_NETLIST_PARTITION)
	$(call reset_pattern_partition,$<,$(RESET_PATTERN_DIR)/$(PARTITION))
check-reset-pattern-top: $(OWN_NETLIST_TOP) $(OWN_NETLIST_PARTITION)
	$(call reset_pattern_top,$<,$(RESET_PATTERN_DIR)/$(TOP))

# Each bad copy of a netlist must fail with its own message: a flop's reset
# tied inactive, the partition's reset root and the top's downlink root cut
# (every flop of the region keeps its value), a FIFO pointer bit moved onto
# the core reset, a flop renamed off the RTL and one on no chain. A missing
# netlist and a missing RTL folder must fail too.
RESET_PATTERN_CASES := tests/cases/reset_pattern
RESET_PARTITION_CASES := flop_reset_tied partition_root_cut flop_renamed flop_unchained
RESET_TOP_CASES := dl_root_cut fifo_pointer_on_core

test-reset-pattern: OWN_TEST := $(RESET_PATTERN_DIR)/tests
test-reset-pattern: $(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP)
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	for case in $(RESET_PARTITION_CASES); do sed -f $(RESET_PATTERN_CASES)/$$case.sed $(OWN_NETLIST_PARTITION) > $(OWN_TEST)/$$case.v; \
	    ! cmp -s $(OWN_NETLIST_PARTITION) $(OWN_TEST)/$$case.v || { echo "FAIL $$case.sed changed nothing"; exit 1; }; done
	for case in $(RESET_TOP_CASES); do sed -f $(RESET_PATTERN_CASES)/$$case.sed $(OWN_NETLIST_TOP) > $(OWN_TEST)/$$case.v; \
	    ! cmp -s $(OWN_NETLIST_TOP) $(OWN_TEST)/$$case.v || { echo "FAIL $$case.sed changed nothing"; exit 1; }; done
	$(call expect_fail,$(call reset_pattern_partition,$(OWN_TEST)/flop_reset_tied.v,$(OWN_TEST)/flop_reset_tied),flop_reset_tied,^FAIL pulse core \(rst_core_n low\): g_lane\[1\]\.u_lane\.found\S* reads 1$(comma) not its reset value 0$$)
	grep -E '^FAIL pulse core \(rst_core_n low\): 1 of [0-9]+ flops differ$$' $(OWN_TEST)/flop_reset_tied.log
	$(call expect_fail,$(call reset_pattern_partition,$(OWN_TEST)/partition_root_cut.v,$(OWN_TEST)/partition_root_cut),partition_root_cut,^reset pattern $(PARTITION)$(comma) pulse core \(rst_core_n low\): ([0-9]+) flops to reset$(comma) [0-9]+ to keep$(comma) \1 differ$$)
	$(call expect_fail,$(call reset_pattern_top,$(OWN_TEST)/dl_root_cut.v,$(OWN_TEST)/dl_root_cut),dl_root_cut,^reset pattern $(TOP)$(comma) pulse dl \(rst_dl_n low\): ([0-9]+) flops to reset$(comma) [0-9]+ to keep$(comma) \1 differ$$)
	$(call expect_fail,$(call reset_pattern_top,$(OWN_TEST)/fifo_pointer_on_core.v,$(OWN_TEST)/fifo_pointer_on_core),fifo_pointer_on_core,^FAIL pulse core \(rst_core_n low\): u_fifo\.read_gray\[0\]\S* reads 0$(comma) not its loaded value 1$$)
	$(call expect_fail,$(call reset_pattern_partition,$(OWN_TEST)/flop_renamed.v,$(OWN_TEST)/flop_renamed),flop_renamed,^FAIL 1 netlist flops without an RTL register: cfg_read_held$$)
	grep -E '^FAIL 1 RTL register bits without a netlist flop: cfg_read_q$$' $(OWN_TEST)/flop_renamed.log
	$(call expect_fail,$(call reset_pattern_partition,$(OWN_TEST)/flop_unchained.v,$(OWN_TEST)/flop_unchained),flop_unchained,^FAIL 1 flops on no chain$(comma) whose reset no pattern sees: unchained_flop$$)
	$(call expect_fail,$(call reset_pattern_partition,$(OWN_TEST)/none.v,$(OWN_TEST)/netlist_missing),netlist_missing,^FAIL reset pattern: missing .*none\.v$$)
	$(call expect_fail,$(call reset_pattern_partition,$(OWN_NETLIST_PARTITION),$(OWN_TEST)/rtl_missing,$(OWN_TEST)/none),rtl_missing,^FAIL reset pattern: missing RTL folder)
	@echo "reset pattern: every bad input failed"
