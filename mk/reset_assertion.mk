# Reset assertion through the flops' clear-to-output arcs: SRAM pins, clock-gate enables and outputs

.PHONY: check-reset-assertion check-reset-assertion-partition check-reset-assertion-top check-reset-assertion-flat \
        test-reset-assertion

RESET_ASSERTION_MIN_SLACK ?= 0.0
RESET_ASSERTION_DIR := $(OWN_DIR)/reset_assertion
RESET_ASSERTION_LEVELS := partition top flat

# One session in func at the slow corner, on the inputs of the reset tree's
# recovery session: level, added environment, log
assertion_session = LEVEL=$(1) MODE=func CORNER=$(SLOW_CORNER) MIN_SLACK=$(RESET_ASSERTION_MIN_SLACK) \
    $(call reset_inputs_$(1),func,$(SLOW_CORNER)) $(2) $(CHECK_PNR) scripts/checks/reset_assertion.tcl > $(3) 2>&1
assertion_summary = $(PYTHON) scripts/checks/reset_assertion.py --min-slack $(RESET_ASSERTION_MIN_SLACK) \
    $(foreach level,$(1),--log $(level)=$(2)/$(level).log)

# The sessions run whatever the others gave, and the summary holds their
# logs to the limit: levels, folder.
assertion_levels = mkdir -p $(2); rm -f $(foreach level,$(1),$(2)/$(level).log) $(2)/summary; \
    $(foreach level,$(1),$(call assertion_session,$(level),,$(2)/$(level).log) || true;) \
    status=0; $(call assertion_summary,$(1),$(2)) > $(2)/summary 2>&1 || status=$$?; cat $(2)/summary; exit $$status

check-reset-assertion:
	$(call assertion_levels,$(RESET_ASSERTION_LEVELS),$(RESET_ASSERTION_DIR))

check-reset-assertion-partition check-reset-assertion-top check-reset-assertion-flat: check-reset-assertion-%:
	$(call assertion_levels,$*,$(RESET_ASSERTION_DIR)/$*)

# Each bad input must fail with its own message: a clock period shorter
# than the good run's worst SRAM arrival, one core period on the net from
# the partition's copy to its tree, the clear arcs left off, and session
# logs that lack a section, have a line that no pattern reads, or are
# missing.
RESET_ASSERTION_CASES := tests/cases/reset_assertion
RESET_ASSERTION_TEST := $(RESET_ASSERTION_DIR)/tests
assertion_test = ! ( $(1) ) > $(RESET_ASSERTION_TEST)/$(strip $(2)).out 2>&1; \
    grep -E '$(strip $(3))' $(RESET_ASSERTION_TEST)/$(strip $(2)).log
assertion_partition = $(call assertion_session,partition,$(2),$(RESET_ASSERTION_TEST)/$(1).log)
assertion_logs = $(PYTHON) scripts/checks/reset_assertion.py --min-slack $(RESET_ASSERTION_MIN_SLACK) --log partition=$(1) \
    > $(RESET_ASSERTION_TEST)/$(2).log
ASSERTION_NAME := partition func $(SLOW_CORNER)

test-reset-assertion:
	rm -rf $(RESET_ASSERTION_TEST)
	mkdir -p $(RESET_ASSERTION_TEST)
	$(call assertion_partition,good,)
	$(call assertion_logs,$(RESET_ASSERTION_TEST)/good.log,good_summary)
	arrival=$$(sed -n '/^worst sram-pin /{n;s/^ *-\?[0-9.]* ns, arrival \([0-9.]*\) ns, required \([0-9.]*\) ns, capture clk_core@\([0-9.]*\),.*/\1 \2 \3/p}' \
	    $(RESET_ASSERTION_TEST)/good.log); test -n "$$arrival"; \
	period=$$(echo $$arrival | awk '{ late = $$2 - $$3; printf "%.4f", $$1 - (late > 0 ? late : 0) - 0.5 }'); \
	echo "worst SRAM arrival, required, period: $$arrival; short period $$period" > $(RESET_ASSERTION_TEST)/short_period.txt; \
	sed "s/^set core_period .*/set core_period $$period/" $(PARTITION_SDC) > $(RESET_ASSERTION_TEST)/short_period.sdc
	! cmp -s $(PARTITION_SDC) $(RESET_ASSERTION_TEST)/short_period.sdc
	$(call assertion_test,$(call assertion_partition,short_period,SDC=$(RESET_ASSERTION_TEST)/short_period.sdc),short_period, \
	    ^FAIL reset assertion $(ASSERTION_NAME): sram-pin worst slack -[0-9.]+ ns$(comma) [0-9]+ under 0\.000 ns$$)
	grep -E "^limits $(ASSERTION_NAME): .* clk_core $$(awk '{ printf "%.3f", $$NF }' $(RESET_ASSERTION_TEST)/short_period.txt) ns$$" \
	    $(RESET_ASSERTION_TEST)/short_period.log
	cat $(PARTITION_SDC) $(RESET_ASSERTION_CASES)/reset_net_delay.sdc > $(RESET_ASSERTION_TEST)/reset_net_delay.sdc
	$(call assertion_test,$(call assertion_partition,reset_net_delay,SDC=$(RESET_ASSERTION_TEST)/reset_net_delay.sdc),reset_net_delay, \
	    ^FAIL reset assertion $(ASSERTION_NAME): sram-pin worst slack -[0-9.]+ ns$(comma) [0-9]+ under 0\.000 ns$$)
	grep -E '^reset net delay: ' $(RESET_ASSERTION_TEST)/reset_net_delay.log
	$(call assertion_test,$(call assertion_partition,arcs_off,SKIP_CLEAR_ARCS=1),arcs_off, \
	    ^FAIL reset assertion $(ASSERTION_NAME): no path through a clear-to-output arc)
	$(call assertion_test,$(call assertion_logs,$(RESET_ASSERTION_TEST)/arcs_off.log,arcs_off_summary),arcs_off_summary, \
	    ^FAIL reset assertion partition: .*arcs_off.log: preset/clear arcs not enabled)
	grep -v '^endpoint kinds ' $(RESET_ASSERTION_TEST)/good.log > $(RESET_ASSERTION_TEST)/kinds_lost.log
	$(call assertion_test,$(call assertion_logs,$(RESET_ASSERTION_TEST)/kinds_lost.log,kinds_lost_summary),kinds_lost_summary, \
	    ^FAIL reset assertion partition: .*kinds_lost.log: no endpoint kinds line$$)
	sed '/^  sram-pin  /a\  sram-pin 1 1 9.999' $(RESET_ASSERTION_TEST)/good.log > $(RESET_ASSERTION_TEST)/line_added.log
	$(call assertion_test,$(call assertion_logs,$(RESET_ASSERTION_TEST)/line_added.log,line_added_summary),line_added_summary, \
	    ^FAIL reset assertion partition: .*line_added.log: line [0-9]+ not understood: . +sram-pin 1 1 9\.999.$$)
	$(call assertion_test,$(call assertion_logs,$(RESET_ASSERTION_TEST)/none.log,log_missing_summary),log_missing_summary, \
	    ^FAIL reset assertion partition: .*none.log: No such file or directory$$)
	@echo "reset assertion: every bad input failed"
