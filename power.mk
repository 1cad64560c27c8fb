# Sign-off power of each level by unit and function

.PHONY: power-table test-power-table

# Runs read by default. The top's report counts each tpg_partition at the
# power of the partition's own sign-off folder, whichever folder the top's run
# went to, so POWER_TOP_PARTITION stays there.
POWER_RUN_PART ?= $(BUILD)/signoff/$(PARTITION)
POWER_RUN_TOP ?= $(BUILD)/signoff/$(TOP)
POWER_TOP_PARTITION ?= $(BUILD)/signoff/$(PARTITION)
POWER_OUT ?= $(BUILD)/power

# Each run's own export of the routed netlist is read, because build/pnr may
# already hold a later layout than the one the run measured.
POWER_NETLIST_PART ?= $(POWER_RUN_PART)/layout/final.v
POWER_NETLIST_TOP ?= $(POWER_RUN_TOP)/layout/final.v
POWER_PARTITION_LIB ?= $(BUILD)/pnr/$(PARTITION)/$(PARTITION)_typ_1p20V_25C.lib

power_macro_libs = $(foreach macro,$(1),--macro-liberty $(KIT)/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
power_table = $(PYTHON) scripts/power_table.py --level $(1) --run $(2) --netlist $(3) --liberty $(STDCELL_LIB_TYP) $(4)

power-table:
	mkdir -p $(POWER_OUT)
	rm -f $(foreach level,$(PARTITION) $(TOP),$(POWER_OUT)/$(level).rst $(POWER_OUT)/$(level).json)
	$(call power_table,$(PARTITION),$(POWER_RUN_PART),$(POWER_NETLIST_PART),$(call power_macro_libs,$(PARTITION_MACROS))) \
	    --rst $(POWER_OUT)/$(PARTITION).rst --json $(POWER_OUT)/$(PARTITION).json
	$(call power_table,$(TOP),$(POWER_RUN_TOP),$(POWER_NETLIST_TOP),$(call power_macro_libs,$(TOP_MACROS)) \
	    --macro-liberty $(POWER_PARTITION_LIB) --partition-run $(POWER_TOP_PARTITION)) \
	    --rst $(POWER_OUT)/$(TOP).rst --json $(POWER_OUT)/$(TOP).json
	cat $(POWER_OUT)/$(PARTITION).rst $(POWER_OUT)/$(TOP).rst

# A small partition whose table adds up passes; a report.json whose total is
# 5 % off its instances, a truncated line, an instance missing from the
# netlist and a missing run folder each fail.
POWER_CASES = tests/cases/checks/power_table
POWER_TEST = $(BUILD)/checks/tests_power_table
power_case = $(call power_table,$(PARTITION),$(POWER_CASES)/$(1),$(POWER_CASES)/netlist.v,) > $(POWER_TEST)/$(1).log 2>&1

test-power-table:
	rm -rf $(POWER_TEST)
	mkdir -p $(POWER_TEST)
	$(call power_case,good) || { cat $(POWER_TEST)/good.log; exit 1; }
	grep -q '^   total  *0\.133  100\.0 %  *13$$' $(POWER_TEST)/good.log
	! $(call power_case,total_off)
	grep -q '^FAIL power table $(PARTITION): the groups add up to 0.1330 mW and report.json gives power_mw 0.1397 mW' \
	    $(POWER_TEST)/total_off.log
	! $(call power_case,unparsed)
	grep -q '^FAIL power table $(PARTITION): .*/unparsed/power/instances.tsv line 6: cannot read' $(POWER_TEST)/unparsed.log
	! $(call power_case,not_in_netlist)
	grep -q '^FAIL power table $(PARTITION): instance hold2 (sg13g2_buf_2) of the power table is not in the netlist' \
	    $(POWER_TEST)/not_in_netlist.log
	! $(call power_case,missing)
	grep -q '^FAIL power table $(PARTITION): cannot read instance table' $(POWER_TEST)/missing.log
	@echo "power table: the good case passed and every bad input failed"
