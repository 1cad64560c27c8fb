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

# Workload power of each level at the slow, typical and fast corners
.PHONY: power-corners test-power-corners

POWER_CORNERS_OUT ?= $(BUILD)/power_corners
TYPICAL_CORNER := typ_1p20V_25C
POWER_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
POWER_CORNERS_LIBS_$(SLOW_CORNER) := $(FLAT_LIBS_$(SLOW_CORNER))
POWER_CORNERS_LIBS_$(TYPICAL_CORNER) := $(call corner_libs,$(TYPICAL_CORNER),$(TYPICAL_CORNER))
POWER_CORNERS_LIBS_$(FAST_CORNER) := $(FLAT_LIBS_$(FAST_CORNER))
POWER_CORNERS_VIEWS ?= $(BUILD)/pnr/$(PARTITION)
POWER_CORNERS_LEFS := $(TECH_LEF) $(STDCELL_LEF) $(call macro_lef,$(PARTITION_MACROS) $(TOP_MACROS)) \
    $(POWER_CORNERS_VIEWS)/$(PARTITION).lef

# The sessions run in OpenROAD's own timer, which sign-off's power check
# uses. The router weights the flops' default internal power groups
# differently and gave 19.54 mW for release 1.3.1's partition where
# sign-off gives 23.90 mW from the same inputs.
POWER_TIMER ?= openroad -no_init -no_splash -exit -threads 4

power_corners = $(PYTHON) scripts/power_corners.py --partition-run $(1) --partition-sdc $(PARTITION_SDC) \
    $(foreach corner,$(or $(2),$(POWER_CORNERS)),--corner $(corner) \
        $(foreach library,$(POWER_CORNERS_LIBS_$(corner)),--liberty $(corner)=$(library)) \
        --block-liberty $(corner)=$(POWER_CORNERS_VIEWS)/$(PARTITION)_$(corner).lib) \
    --typical $(TYPICAL_CORNER) $(foreach lef,$(POWER_CORNERS_LEFS),--lef $(lef)) --timer "$(POWER_TIMER)"

power-corners:
	$(call power_corners,$(POWER_RUN_PART)) --top-run $(POWER_RUN_TOP) --top-sdc $(TOP_SDC) --out $(POWER_CORNERS_OUT)

# A run folder that is missing, an activity line that does not parse, a pin
# left without activity and a typical figure held to sign-off's within
# 0.1 % each fail. The partition alone at the typical corner passes first.
POWER_CORNERS_CASES := tests/cases/checks/power_corners
POWER_CORNERS_TEST := $(BUILD)/checks/tests_power_corners
POWER_CORNERS_PIN := g_lane\[0\].u_lane.u_filter.history\[7\]\[11\]\$$_DFF_PP0_.CLK
power_corners_test = $(call power_corners,$(1),$(TYPICAL_CORNER)) --out $(POWER_CORNERS_TEST)/$(2) \
    > $(POWER_CORNERS_TEST)/$(2).log 2>&1

test-power-corners:
	rm -rf $(POWER_CORNERS_TEST)
	mkdir -p $(POWER_CORNERS_TEST)/lost/activity
	$(call power_corners_test,$(POWER_RUN_PART),good) || { tail -n 5 $(POWER_CORNERS_TEST)/good.log; exit 1; }
	! $(call power_corners_test,$(POWER_CORNERS_TEST)/none,missing)
	grep -q '^FAIL power corners: cannot read activity .*/none/activity/activity.tcl' $(POWER_CORNERS_TEST)/missing.log
	! $(call power_corners_test,$(POWER_CORNERS_CASES)/unparsed,unparsed)
	grep -q '^FAIL power corners: .*/unparsed/activity/activity.tcl line 3: cannot read' $(POWER_CORNERS_TEST)/unparsed.log
	for item in layout parasitics report.json; do ln -s $(abspath $(POWER_RUN_PART))/$$item $(POWER_CORNERS_TEST)/lost/$$item; done
	grep -v -F 'activity($(POWER_CORNERS_PIN))' $(POWER_RUN_PART)/activity/activity.tcl > $(POWER_CORNERS_TEST)/lost/activity/activity.tcl
	! cmp -s $(POWER_RUN_PART)/activity/activity.tcl $(POWER_CORNERS_TEST)/lost/activity/activity.tcl
	! $(call power_corners_test,$(POWER_CORNERS_TEST)/lost,lost)
	grep -q '^FAIL power corners: $(PARTITION) $(TYPICAL_CORNER): 1 pins have no activity' $(POWER_CORNERS_TEST)/lost.log
	! $(call power_corners_test,$(POWER_RUN_PART),tight) --tolerance 0.001
	grep -q '^FAIL power corners: $(PARTITION) at $(TYPICAL_CORNER) is .* (limit 0.1 %)' $(POWER_CORNERS_TEST)/tight.log
	@echo "power corners: the good case passed and every bad input failed"
