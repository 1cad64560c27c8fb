# Arrival window and slew of scan_en at every scan-enable pin, shift mode

.PHONY: check-scan-en-window check-scan-en-window-partition check-scan-en-window-top test-scan-en-window

# Limits of the scan_en network. The window is the arrival of scan_en at a
# scan-enable pin less the mean clock arrival at the same flop or gate.
SCAN_EN_MIN_WINDOW ?= 0.10
SCAN_EN_MAX_WINDOW_PARTITION ?= 24.0
SCAN_EN_MAX_WINDOW_TOP ?= 17.0
SCAN_EN_MAX_SLEW ?= 0.50

SCAN_EN_DIR := $(OWN_DIR)/scan_en_window
SCAN_EN_CORNERS := $(SLOW_CORNER) $(FAST_CORNER)
SCAN_EN_SDC_PARTITION ?= constraints/$(PARTITION).shift.sdc
SCAN_EN_SDC_TOP ?= constraints/$(TOP).shift.sdc
SCAN_EN_PARTITION_SPEF ?= $(FLAT_PARTITION_SPEF)
SCAN_EN_TOP_SPEF ?= $(FLAT_TOP_SPEF)

# One router session a corner, so that each corner's clock latencies set its
# own input budget. The log keeps the whole report and the table is printed.
scan_en_window = mkdir -p $(dir $(1)); status=0; LEVEL=$(2) CORNER=$(3) LIBERTY="$(FLAT_LIBS_$(3))" \
    MIN_WINDOW=$(SCAN_EN_MIN_WINDOW) MAX_WINDOW=$(4) MAX_SLEW=$(SCAN_EN_MAX_SLEW) $(5) \
    $(CHECK_PNR) scripts/checks/scan_en_window.tcl > $(1) 2>&1 || status=$$?; \
    grep -E '^(FAIL|Error|\[ERROR)|^(scan_en|window|setup|hold|slew|clock|clk_|  other)' $(1) || true; exit $$status

scan_en_partition = $(call scan_en_window,$(1),$(PARTITION),$(2),$(SCAN_EN_MAX_WINDOW_PARTITION), \
    DATABASE=$(3) SPEF=$(subst $$corner,$(2),$(SCAN_EN_PARTITION_SPEF)) SDC=$(4) $(5))
scan_en_top = $(call scan_en_window,$(1),$(TOP),$(2),$(SCAN_EN_MAX_WINDOW_TOP), \
    TOP_NETLIST=$(3) PARTITION_NETLIST=$(4) TOP_SPEF=$(subst $$corner,$(2),$(SCAN_EN_TOP_SPEF)) \
    PARTITION_SPEF=$(subst $$corner,$(2),$(SCAN_EN_PARTITION_SPEF)) SDC=$(5) $(6))

check-scan-en-window: check-scan-en-window-partition check-scan-en-window-top

check-scan-en-window-partition:
	status=0; $(foreach corner,$(SCAN_EN_CORNERS), \
	    ( $(call scan_en_partition,$(SCAN_EN_DIR)/$(PARTITION).$(corner).log,$(corner),$(OWN_PNR)/$(PARTITION)/$(OWN_STAGE).odb,$(SCAN_EN_SDC_PARTITION)) ) \
	    || status=1;) exit $$status

# The top is timed flat, with both levels' netlists written from their databases
check-scan-en-window-top: $(OWN_NETLIST_TOP) $(OWN_NETLIST_PARTITION)
	status=0; $(foreach corner,$(SCAN_EN_CORNERS), \
	    ( $(call scan_en_top,$(SCAN_EN_DIR)/$(TOP).$(corner).log,$(corner),$(OWN_NETLIST_TOP),$(OWN_NETLIST_PARTITION),$(SCAN_EN_SDC_TOP)) ) \
	    || status=1;) exit $$status

# The partition passes at the fast corner, and each bad input fails there
# with its own message: each limit set past the figure it bounds, a late
# and early scan_en against its budget, scan_en held constant, a
# scan-enable pin cut off the network in the database, one tied low in the
# netlist that the top reads, and a missing parasitics file.
SCAN_EN_TEST := $(SCAN_EN_DIR)/tests
SCAN_EN_TEST_CORNER := $(FAST_CORNER)
SCAN_EN_TEST_DATABASE := $(OWN_PNR)/$(PARTITION)/$(OWN_STAGE).odb
scan_en_test = ! ( $(1) ) > $(SCAN_EN_TEST)/$(2).out 2>&1; grep -E '$(3)' $(SCAN_EN_TEST)/$(2).log
scan_en_test_partition = $(call scan_en_partition,$(SCAN_EN_TEST)/$(1).log,$(SCAN_EN_TEST_CORNER),$(or $(2),$(SCAN_EN_TEST_DATABASE)),$(or $(3),$(SCAN_EN_SDC_PARTITION)),$(4))

test-scan-en-window: $(OWN_NETLIST_TOP) $(OWN_NETLIST_PARTITION)
	rm -rf $(SCAN_EN_TEST)
	mkdir -p $(SCAN_EN_TEST)
	$(call scan_en_test_partition,good) > $(SCAN_EN_TEST)/good.out 2>&1 || { cat $(SCAN_EN_TEST)/good.out; exit 1; }
	grep -q '^scan_en window $(PARTITION) $(SCAN_EN_TEST_CORNER): PASS' $(SCAN_EN_TEST)/good.log
	$(call scan_en_test,$(call scan_en_test_partition,min_window,,,MIN_WINDOW=5.0),min_window,^FAIL .*: window opens at .* below 5.000 ns)
	$(call scan_en_test,$(call scan_en_test_partition,max_window,,,MAX_WINDOW=5.0),max_window,^FAIL .*: window closes at .* above 5.000 ns)
	$(call scan_en_test,$(call scan_en_test_partition,max_slew,,,MAX_SLEW=0.05),max_slew,^FAIL .*: slew .* on the network at .* above 0.050 ns)
	$(call scan_en_test,$(call scan_en_test_partition,late_early,,$(OWN_CASES)/scan_en_late_early.sdc),late_early,^FAIL .*: setup slack -.* pins negative)
	grep -E '^FAIL .*: hold slack -.* pins negative' $(SCAN_EN_TEST)/late_early.log
	$(call scan_en_test,$(call scan_en_test_partition,held,,$(OWN_CASES)/scan_en_held.sdc),held,^FAIL .*: [0-9]+ scan-enable pins without an arrival from scan_en)
	DATABASE=$(SCAN_EN_TEST_DATABASE) OUTPUT=$(SCAN_EN_TEST)/scan_enable_cut.odb \
	    $(CHECK_PNR) $(OWN_CASES)/scan_enable_cut.tcl > $(SCAN_EN_TEST)/scan_enable_cut.edit.log 2>&1
	grep '^cut ' $(SCAN_EN_TEST)/scan_enable_cut.edit.log
	$(call scan_en_test,$(call scan_en_test_partition,cut,$(SCAN_EN_TEST)/scan_enable_cut.odb),cut,^FAIL .*: 1 scan-enable pins not on the scan_en network)
	grep -E '^FAIL .*: 1 scan-enable pins without an arrival from scan_en' $(SCAN_EN_TEST)/cut.log
	sed -f $(OWN_CASES)/scan_enable_lost.sed $(OWN_NETLIST_PARTITION) > $(SCAN_EN_TEST)/scan_enable_lost.v
	! cmp -s $(OWN_NETLIST_PARTITION) $(SCAN_EN_TEST)/scan_enable_lost.v
	$(call scan_en_test,$(call scan_en_top,$(SCAN_EN_TEST)/tied.log,$(SCAN_EN_TEST_CORNER),$(OWN_NETLIST_TOP),$(SCAN_EN_TEST)/scan_enable_lost.v,$(SCAN_EN_SDC_TOP)),tied,^FAIL .*: 4 scan-enable pins not on the scan_en network)
	$(call scan_en_test,$(call scan_en_test_partition,missing,,,SPEF=$(SCAN_EN_TEST)/none.spef),missing,FAIL .*: SPEF is missing)
	@echo "scan_en window: the good case passed and every bad input failed"
