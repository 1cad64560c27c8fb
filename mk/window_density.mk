# Global and window density of each level's filled GDS, layer by layer

.PHONY: window-density test-window-density

WINDOW_DENSITY_DIR := $(BUILD)/window_density

window_density = $(PYTHON) scripts/window_density.py --gds $(1) --top $(2) $(3)

# Both levels are measured before either result is judged
window-density: $(PNR_PART)/final_filled.gds $(PNR_TOP)/final_filled.gds
	mkdir -p $(WINDOW_DENSITY_DIR)
	status=0; \
	$(call window_density,$(PNR_PART)/final_filled.gds,$(PARTITION),--csv $(WINDOW_DENSITY_DIR)/$(PARTITION).csv) \
	    > $(WINDOW_DENSITY_DIR)/$(PARTITION).log 2>&1 || status=1; \
	$(call window_density,$(PNR_TOP)/final_filled.gds,$(TOP),--csv $(WINDOW_DENSITY_DIR)/$(TOP).csv) \
	    > $(WINDOW_DENSITY_DIR)/$(TOP).log 2>&1 || status=1; \
	cat $(WINDOW_DENSITY_DIR)/$(PARTITION).log $(WINDOW_DENSITY_DIR)/$(TOP).log; exit $$status

# A 210 x 150 um L with 80 um windows at 40 um steps, which puts a row and
# a column on the top and right edges. Metal1 holds 50% everywhere, so only
# the windows over the cut-away corner fall when counted whole. Metal2 adds
# fill over its wire and takes a slit away, and Metal3 draws one box twice,
# once with a net name, which must count once. A die of the top cell's own
# outline is measured and says so. A layout without a die outline, a layer
# without shapes, an unknown top cell and a missing file must each fail.
WINDOW_DENSITY_CASES := tests/cases/window_density
window_case = $(call window_density,$(OWN_TEST)/$(1).gds,density_case,--window 80 --step 40 $(2))

test-window-density: OWN_TEST := $(OWN_DIR)/tests_window_density
test-window-density:
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	$(PYTHON) $(WINDOW_DENSITY_CASES)/make_case.py --out $(OWN_TEST)/l_die.gds
	$(call window_case,l_die,--csv $(OWN_TEST)/l_die.csv --threads 2) > $(OWN_TEST)/l_die.log 2>&1 \
	    || { cat $(OWN_TEST)/l_die.log; exit 1; }
	cat $(OWN_TEST)/l_die.log
	grep -E '^window density: chip area from prBoundary 189/0, 1 shape: 27000.000 um2' $(OWN_TEST)/l_die.log
	grep -E '^window density: 15 windows of 80 um at 40 um steps' $(OWN_TEST)/l_die.log
	grep -E '^Metal1 +50.000 +50.000 .* 18.750 +\(120, 70\)-\(200, 150\)$$' $(OWN_TEST)/l_die.log
	grep -E '^Metal2 +8.519 +0.000 .* 35.938 +\(0, 0\)-\(80, 80\) ' $(OWN_TEST)/l_die.log
	grep -E '^Metal3 +37.037 ' $(OWN_TEST)/l_die.log
	grep -E '^window density: Metal4 has 100.000 um2 outside the outline' $(OWN_TEST)/l_die.log
	grep -E '^Metal2,8.5185,2300.000,0.000,27000.000,15,' $(OWN_TEST)/l_die.csv
	$(PYTHON) $(WINDOW_DENSITY_CASES)/make_case.py --outline own --out $(OWN_TEST)/own_outline.gds
	$(call window_case,own_outline) > $(OWN_TEST)/own_outline.log 2>&1 || { cat $(OWN_TEST)/own_outline.log; exit 1; }
	grep -E "^window density: chip area from no prBoundary 189/0, so the top cell's own outline 189/4, 1 shape: 27000.000 um2" \
	    $(OWN_TEST)/own_outline.log
	$(call window_density,$(OWN_TEST)/l_die.gds,density_case) > $(OWN_TEST)/no_window.log 2>&1 \
	    || { cat $(OWN_TEST)/no_window.log; exit 1; }
	grep -E '^window density: no 800 um window fits in the bounding box' $(OWN_TEST)/no_window.log
	$(PYTHON) $(WINDOW_DENSITY_CASES)/make_case.py --outline none --out $(OWN_TEST)/no_outline.gds
	$(call expect_fail,$(call window_case,no_outline),no_outline,^FAIL window density: density_case has no prBoundary 189/0 and no outline 189/4 of its own$$)
	$(PYTHON) $(WINDOW_DENSITY_CASES)/make_case.py --drop TopMetal2 --out $(OWN_TEST)/empty_layer.gds
	$(call expect_fail,$(call window_case,empty_layer),empty_layer,^FAIL window density: TopMetal2 has no shapes on 134/0$(comma) 134/22$$)
	grep -E '^TopMetal1 +10.000 ' $(OWN_TEST)/empty_layer.log
	$(call expect_fail,$(call window_density,$(OWN_TEST)/l_die.gds,no_such_cell),unknown_top,^FAIL window density: .*l_die.gds holds no cell no_such_cell$$)
	$(call expect_fail,$(call window_case,none),missing,^FAIL window density: no GDS .*none.gds$$)
	@echo "window density: the die's figures are as drawn and every bad input failed"
