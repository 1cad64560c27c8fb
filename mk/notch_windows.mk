# Density windows of the top that fail only because the notch counts as empty

.PHONY: check-notch-windows test-notch-windows

NOTCH_DIR := $(OWN_DIR)/notch_windows
NOTCH_LYRDB ?= $(SIGNOFF_OUT)/$(TOP)/drc/density.lyrdb
NOTCH_DEF ?= $(PNR_TOP)/final.def

# An empty list takes every window minimum rule of Activ and Metal1 to Metal5
NOTCH_RULES ?=

notch_windows = $(PYTHON) scripts/checks/notch_windows.py --lyrdb $(1) --def $(2) $(3)

check-notch-windows:
	mkdir -p $(NOTCH_DIR)
	status=0; $(call notch_windows,$(NOTCH_LYRDB),$(NOTCH_DEF),$(NOTCH_RULES)) > $(NOTCH_DIR)/$(TOP).log 2>&1 || status=$$?; \
	cat $(NOTCH_DIR)/$(TOP).log; exit $$status

# A small L: windows over the notch that hold 25% inside the outline pass.
# A low window clear of the notch, a low window over it, an item without
# its layer area, a ratio or window area that disagrees with the die, a
# window over its maximum, an unknown rule, a rule left off the list, an
# empty and a missing marker file must each fail.
NOTCH_CASES := tests/cases/notch_windows
notch_case = $(call notch_windows,$(NOTCH_CASES)/$(1).lyrdb,$(NOTCH_CASES)/l_die.def,$(2))

test-notch-windows: OWN_TEST := $(OWN_DIR)/tests_notch_windows
test-notch-windows:
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	$(call notch_case,good) > $(OWN_TEST)/good.log
	grep -E '^notch windows: 3 of 3 window markers overlap the notch' $(OWN_TEST)/good.log
	grep -E '^notch windows: 2 markers of rules that are not window rules ignored \(M2.j 1$(comma) Slt.i_M1 1\)$$' $(OWN_TEST)/good.log
	grep -E '^notch windows: PASS$$' $(OWN_TEST)/good.log
	$(call expect_fail,$(call notch_case,inside_low),inside_low,^FAIL notch windows: M1Fil.h .*: no part of the window lies in the notch$$)
	$(call expect_fail,$(call notch_case,notch_low),notch_low,^FAIL notch windows: M2Fil.h .*: 20.000% inside the outline$(comma) under the 25.000% limit$$)
	$(call expect_fail,$(call notch_case,malformed),malformed,^FAIL notch windows: item 1 .M4Fil.h.: no layer_area_um2$$)
	$(call expect_fail,$(call notch_case,ratio_mismatch),ratio_mismatch,^FAIL notch windows: M3Fil.h .*: ratio_percent 30.000 is not layer_area_um2 over window_area_um2 .25.000.$$)
	$(call expect_fail,$(call notch_case,area_mismatch),area_mismatch,^FAIL notch windows: M3Fil.h .*: window_area_um2 640000.000 in the marker$(comma) 160000.000 inside the die area$$)
	$(call expect_fail,$(call notch_case,maximum),maximum,^FAIL notch windows: item 1 .M4Fil.k.: a window over its maximum is never excused$$)
	$(call expect_fail,$(call notch_case,unknown_category),unknown_category,^FAIL notch windows: item 1 .M6Fil.h.: category not known$$)
	$(call expect_fail,$(call notch_case,good,M3Fil.h M5Fil.h),not_listed,^FAIL notch windows: item 2 .AFil.g2.: AFil.g2 is not among the rules excused here$$)
	$(call expect_fail,$(call notch_case,good,M4Fil.k),maximum_listed,^FAIL notch windows: not a window minimum rule: M4Fil.k$$)
	: > $(OWN_TEST)/empty.lyrdb
	$(call expect_fail,$(call notch_windows,$(OWN_TEST)/empty.lyrdb,$(NOTCH_CASES)/l_die.def),empty,^FAIL notch windows: marker file .*empty.lyrdb is empty$$)
	$(call expect_fail,$(call notch_windows,$(OWN_TEST)/none.lyrdb,$(NOTCH_CASES)/l_die.def),missing,^FAIL notch windows: no marker file .*none.lyrdb$$)
	@echo "notch windows: the good markers passed and every bad input failed"
