# Reset network of each level: recovery, removal, slew and the tree as built

.PHONY: check-reset-tree check-reset-tree-partition check-reset-tree-top check-reset-tree-flat test-reset-tree \
        test-reset-tree-release

# targets of the reset distribution
RESET_MIN_RECOVERY ?= 3.5
RESET_MIN_REMOVAL ?= 0.0
RESET_MAX_SLEW ?= 0.6
RESET_MAX_DEPTH ?= 5
RESET_MAX_LEAF_FANOUT ?= 6
RESET_MAX_BRANCH_FANOUT ?= 8

RESET_TREE_DIR := $(OWN_DIR)/reset_tree
RESET_TREE_PARTITION_DB ?= $(OWN_PNR)/$(PARTITION)/final.odb
RESET_TREE_TOP_DB ?= $(OWN_PNR)/$(TOP)/final.odb
RESET_TREE_VIEWS ?= $(OWN_PNR)/$(PARTITION)
RESET_TREE_SDC ?= constraints

# Recovery, slew and the structure at the slow corner in func, removal at
# the fast corner in both modes, each in a session of its own
RESET_TREE_RUNS := func.$(SLOW_CORNER).recovery func.$(FAST_CORNER).removal shift.$(FAST_CORNER).removal

reset_limits = MIN_RECOVERY=$(RESET_MIN_RECOVERY) MIN_REMOVAL=$(RESET_MIN_REMOVAL) MAX_SLEW=$(RESET_MAX_SLEW) \
    MAX_DEPTH=$(RESET_MAX_DEPTH) MAX_LEAF_FANOUT=$(RESET_MAX_LEAF_FANOUT) MAX_BRANCH_FANOUT=$(RESET_MAX_BRANCH_FANOUT)

# inputs of a level in one mode and corner
reset_view = $(RESET_TREE_VIEWS)/$(PARTITION)_$(if $(filter shift,$(1)),shift_)$(2).lib
reset_inputs_partition = DATABASE=$(RESET_TREE_PARTITION_DB) SPEF=$(subst $$corner,$(2),$(FLAT_PARTITION_SPEF)) \
    SDC=$(RESET_TREE_SDC)/$(PARTITION).$(1).sdc LIBERTY="$(FLAT_LIBS_$(2))"
reset_inputs_top = DATABASE=$(RESET_TREE_TOP_DB) SPEF=$(subst $$corner,$(2),$(FLAT_TOP_SPEF)) \
    SDC=$(RESET_TREE_SDC)/$(TOP).$(1).sdc LIBERTY="$(FLAT_LIBS_$(2)) $(call reset_view,$(1),$(2))"
reset_inputs_flat = TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
    TOP_SPEF=$(subst $$corner,$(2),$(FLAT_TOP_SPEF)) PARTITION_SPEF=$(subst $$corner,$(2),$(FLAT_PARTITION_SPEF)) \
    SDC=$(RESET_TREE_SDC)/$(TOP).$(1).sdc LIBERTY="$(FLAT_LIBS_$(2))"

# one session: level, mode, corner, analysis, inputs, log
reset_session = LEVEL=$(1) MODE=$(2) CORNER=$(3) ANALYSIS=$(4) $(reset_limits) $(5) \
    $(CHECK_PNR) scripts/checks/reset_tree.tcl > $(6) 2>&1

# The sessions of a level run whatever the others gave, and the summary
# holds their logs to the targets: level, folder.
reset_run = $(call reset_session,$(1),$(word 1,$(2)),$(word 2,$(2)),$(word 3,$(2)),$(call reset_inputs_$(1),$(word 1,$(2)),$(word 2,$(2))),$(3)/$(1).$(word 1,$(2)).$(word 2,$(2)).log) || true;
reset_summary = $(PYTHON) scripts/checks/reset_tree.py --level $(1) --recovery $(2)/$(1).func.$(SLOW_CORNER).log \
    --removal $(2)/$(1).func.$(FAST_CORNER).log --removal $(2)/$(1).shift.$(FAST_CORNER).log \
    --min-recovery $(RESET_MIN_RECOVERY) --min-removal $(RESET_MIN_REMOVAL) --max-slew $(RESET_MAX_SLEW)
reset_level = mkdir -p $(2); rm -f $(foreach run,$(RESET_TREE_RUNS),$(2)/$(1).$(word 1,$(subst ., ,$(run))).$(word 2,$(subst ., ,$(run))).log); \
    $(foreach run,$(RESET_TREE_RUNS),$(call reset_run,$(1),$(subst ., ,$(run)),$(2))) \
    $(call reset_summary,$(1),$(2)) > $(2)/$(1).summary 2>&1 || status=$$?; cat $(2)/$(1).summary; exit $${status:-0}

check-reset-tree:
	status=0; $(foreach level,partition top flat,( $(call reset_level,$(level),$(RESET_TREE_DIR)) ) || status=1;) exit $$status

check-reset-tree-partition:
	$(call reset_level,partition,$(RESET_TREE_DIR))

check-reset-tree-top:
	$(call reset_level,top,$(RESET_TREE_DIR))

check-reset-tree-flat:
	$(call reset_level,flat,$(RESET_TREE_DIR))

# Each bad input must fail with its own message: a buffer named as the
# repair names its own on a reset pin and a leaf over its fanout, both in
# a copy of the partition's database, a missing SPEF, a session log that
# lacks a section, a slew limit in the constraints that the reset nets
# miss, and a removal target above the figure.
RESET_TREE_CASES := tests/cases/reset_tree
RESET_TREE_TEST := $(RESET_TREE_DIR)/tests
RELEASE_1_4_1 := 9ac5b60
RELEASE_1_4_1_BUILD ?=
reset_test = ! ( $(1) ) > $(RESET_TREE_TEST)/$(strip $(2)).out 2>&1; grep -E "$(strip $(3))" $(RESET_TREE_TEST)/$(strip $(2)).log
reset_test_partition = $(call reset_session,partition,func,$(SLOW_CORNER),recovery, \
    $(call reset_inputs_partition,func,$(SLOW_CORNER)) $(2),$(RESET_TREE_TEST)/$(1).log)
reset_release_top = DATABASE=$(RELEASE_1_4_1_BUILD)/pnr/$(TOP)/final.odb \
    SPEF=$(RELEASE_1_4_1_BUILD)/signoff/$(TOP)/parasitics/$(2).spef SDC=$(RESET_TREE_TEST)/release_1_4_1.$(1).sdc \
    LIBERTY="$(FLAT_LIBS_$(2)) $(RELEASE_1_4_1_BUILD)/pnr/$(PARTITION)/$(PARTITION)_$(if $(filter shift,$(1)),shift_)$(2).lib"
reset_release_session = $(call reset_session,top,$(1),$(2),$(3),$(call reset_release_top,$(1),$(2)),$(RESET_TREE_TEST)/release_1_4_1.$(1).$(2).log)
RESET_RELEASE_LOGS := $(RESET_TREE_TEST)/release_1_4_1.func.$(FAST_CORNER).log $(RESET_TREE_TEST)/release_1_4_1.shift.$(FAST_CORNER).log
reset_summary_logs = $(PYTHON) scripts/checks/reset_tree.py --level top --recovery $(1) \
    $(foreach log,$(RESET_RELEASE_LOGS),--removal $(log)) \
    --min-recovery $(RESET_MIN_RECOVERY) --min-removal $(RESET_MIN_REMOVAL) --max-slew $(RESET_MAX_SLEW)

test-reset-tree:
	rm -rf $(RESET_TREE_TEST)
	mkdir -p $(RESET_TREE_TEST)
	LIBERTY="$(FLAT_LIBS_$(SLOW_CORNER))" DATABASE=$(RESET_TREE_PARTITION_DB) OUTPUT=$(RESET_TREE_TEST)/repair_buffer.odb \
	    $(CHECK_PNR) $(RESET_TREE_CASES)/repair_buffer.tcl > $(RESET_TREE_TEST)/repair_buffer.edit.log 2>&1
	buffer=$$(sed -n 's/^inserted \(\S*\) before .*/\1/p' $(RESET_TREE_TEST)/repair_buffer.edit.log); test -n "$$buffer"; \
	$(call reset_test,$(call reset_test_partition,repair_buffer,DATABASE=$(RESET_TREE_TEST)/repair_buffer.odb),repair_buffer,^repair cell on a reset net: $$buffer )
	grep -E '^FAIL reset tree partition func $(SLOW_CORNER): [0-9]+ repair cells on reset nets' $(RESET_TREE_TEST)/repair_buffer.log
	LIMIT=$(RESET_MAX_LEAF_FANOUT) DATABASE=$(RESET_TREE_PARTITION_DB) OUTPUT=$(RESET_TREE_TEST)/leaf_fanout.odb \
	    $(CHECK_PNR) $(RESET_TREE_CASES)/fanout_over.tcl > $(RESET_TREE_TEST)/leaf_fanout.edit.log 2>&1
	driver=$$(sed -n 's/^overloaded \(\S*\) with \([0-9]*\) loads.*/\1 drives \2/p' $(RESET_TREE_TEST)/leaf_fanout.edit.log); \
	test -n "$$driver"; \
	$(call reset_test,$(call reset_test_partition,leaf_fanout,DATABASE=$(RESET_TREE_TEST)/leaf_fanout.odb),leaf_fanout,^fanout over the limit: $$driver$(comma) limit $(RESET_MAX_LEAF_FANOUT)$$)
	$(call reset_test,$(call reset_test_partition,spef_missing,SPEF=$(RESET_TREE_TEST)/none.spef),spef_missing, \
	    FAIL reset tree partition func $(SLOW_CORNER): SPEF is missing)
	$(call reset_test_partition,recovery,) || true
	grep -v '^limits ' $(RESET_TREE_TEST)/recovery.log > $(RESET_TREE_TEST)/limits_lost.log
	$(call reset_test,$(PYTHON) scripts/checks/reset_tree.py --level partition --recovery $(RESET_TREE_TEST)/limits_lost.log \
	    --removal $(RESET_TREE_TEST)/recovery.log --min-recovery $(RESET_MIN_RECOVERY) --min-removal $(RESET_MIN_REMOVAL) \
	    --max-slew $(RESET_MAX_SLEW) > $(RESET_TREE_TEST)/section_lost.log,section_lost,^FAIL reset tree partition: .*limits_lost.log: no limits line$$)
	{ cat $(RESET_TREE_SDC)/$(PARTITION).func.sdc; echo 'set_max_transition 0.05 [current_design]'; } > $(RESET_TREE_TEST)/tight_slew.sdc
	$(call reset_test,$(call reset_test_partition,tight_slew,SDC=$(RESET_TREE_TEST)/tight_slew.sdc),tight_slew, \
	    ^FAIL reset tree partition func $(SLOW_CORNER): [0-9]+ pins on reset nets over their limits)
	$(call reset_test,$(call reset_session,partition,func,$(FAST_CORNER),removal,$(call reset_inputs_partition,func,$(FAST_CORNER)) \
	    MIN_REMOVAL=5.0,$(RESET_TREE_TEST)/removal_high.log),removal_high, \
	    ^FAIL reset tree partition func $(FAST_CORNER): removal slack [0-9.]+ ns$(comma) [0-9]+ reset pins under 5\.000 ns)
	@echo "reset tree: every bad input failed"

# Release 1.4.1's top, whose reset reached the flops through about forty
# repair buffers, must fail too. It needs that release's build folder.
test-reset-tree-release:
	test -d "$(RELEASE_1_4_1_BUILD)/pnr" || { echo "FAIL reset tree test: give RELEASE_1_4_1_BUILD=a build folder of release 1.4.1 (commit $(RELEASE_1_4_1))"; exit 1; }
	git cat-file -e $(RELEASE_1_4_1)^{commit} 2> /dev/null || { echo "FAIL no commit $(RELEASE_1_4_1) in this clone"; exit 1; }
	rm -rf $(RESET_TREE_TEST)
	mkdir -p $(RESET_TREE_TEST)
	for mode in func shift; do git show $(RELEASE_1_4_1):constraints/$(TOP).$$mode.sdc > $(RESET_TREE_TEST)/release_1_4_1.$$mode.sdc; done
	$(call reset_test,$(call reset_release_session,func,$(SLOW_CORNER),recovery),release_1_4_1.func.$(SLOW_CORNER), \
	    ^FAIL reset tree top func $(SLOW_CORNER): recovery slack 0\.961 ns$(comma) [0-9]+ reset pins under 3\.500 ns$$)
	grep -E '^FAIL reset tree top func $(SLOW_CORNER): 501 repair cells on reset nets$(comma) first ' \
	    $(RESET_TREE_TEST)/release_1_4_1.func.$(SLOW_CORNER).log
	$(call reset_release_session,func,$(FAST_CORNER),removal)
	$(call reset_release_session,shift,$(FAST_CORNER),removal)
	! $(call reset_summary_logs,$(RESET_TREE_TEST)/release_1_4_1.func.$(SLOW_CORNER).log) > $(RESET_TREE_TEST)/release_summary.log
	grep -E '^  top func $(SLOW_CORNER) +recovery worst \(ns\) +0\.961 +3\.500  FAIL$$' $(RESET_TREE_TEST)/release_summary.log
	@echo "reset tree: release 1.4.1's top failed"
