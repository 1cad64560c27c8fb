# A later DEF of a level against the released one: fillers out and fill added, nothing else

.PHONY: test-compare-def

compare_def = $(PYTHON) scripts/compare_def.py $(1) $(2)

# The small DEF against itself, and against copies with its fillers taken
# out and a FILLS section added, pass. A net line changed, a cell taken
# out, a component added, moved or listed twice or out of order, a count
# line that disagrees, a section lost and a missing DEF must each fail.
COMPARE_DEF_CASES := tests/cases/compare_def
COMPARE_DEF_REFERENCE := $(COMPARE_DEF_CASES)/reference.def
remove_components = awk -v MASTER='$(1)' -v LIMIT=$(2) -f $(COMPARE_DEF_CASES)/remove_components.awk \
    $(COMPARE_DEF_REFERENCE) $(COMPARE_DEF_REFERENCE)
compare_def_edit = sed -f $(COMPARE_DEF_CASES)/$(1).sed $(COMPARE_DEF_REFERENCE) > $(OWN_TEST)/$(1).def; \
    ! cmp -s $(COMPARE_DEF_REFERENCE) $(OWN_TEST)/$(1).def
compare_def_case = $(call expect_fail,$(call compare_def,$(COMPARE_DEF_REFERENCE),$(OWN_TEST)/$(1).def),$(1),$(2))

test-compare-def: OWN_TEST := $(OWN_DIR)/tests_compare_def
test-compare-def:
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	$(call compare_def,$(COMPARE_DEF_REFERENCE),$(COMPARE_DEF_REFERENCE)) > $(OWN_TEST)/same.log
	grep -E '^COMPONENTS: 7 in the reference, 7 in the later DEF, 0 removed' $(OWN_TEST)/same.log
	grep -E '^compare def: PASS$$' $(OWN_TEST)/same.log
	$(call remove_components,^sg13g2_fill_,1000) | sed -f $(COMPARE_DEF_CASES)/fills_added.sed > $(OWN_TEST)/trimmed.def
	$(call compare_def,$(COMPARE_DEF_REFERENCE),$(OWN_TEST)/trimmed.def) > $(OWN_TEST)/trimmed.log
	grep -E '^COMPONENTS: 7 in the reference, 3 in the later DEF, 4 removed \(4 of them fillers\), 0 added, 0 changed$$' \
	    $(OWN_TEST)/trimmed.log
	grep -E '^FILLS: in the later DEF from line [0-9]+, 2 fills, not compared$$' $(OWN_TEST)/trimmed.log
	grep -E '^compare def: PASS$$' $(OWN_TEST)/trimmed.log
	$(call compare_def_edit,net_changed)
	$(call compare_def_case,net_changed,^FAIL compare def: NETS: 1 of 8 lines differ)
	grep -E '^  later line 46: +NEW Metal1 \( 12000 4620 \) \( 8140 \* \) ;$$' $(OWN_TEST)/net_changed.log
	$(call remove_components,^sg13g2_inv_1$$,1) > $(OWN_TEST)/cell_removed.def
	$(call compare_def_case,cell_removed,^FAIL compare def: COMPONENTS: 1 removed$(comma) not matching sg13g2_fill_\*: u_inv sg13g2_inv_1$$)
	$(call compare_def_edit,component_added)
	$(call compare_def_case,component_added,^FAIL compare def: COMPONENTS: 1 added: u_spare sg13g2_inv_1$$)
	$(call compare_def_edit,component_moved)
	$(call compare_def_case,component_moved,^FAIL compare def: COMPONENTS: u_reg changed$$)
	$(call compare_def_edit,count_wrong)
	$(call compare_def_case,count_wrong,^FAIL compare def: COMPONENTS: the later DEF declares 7 components and lists 6$$)
	$(call compare_def_edit,filler_kept)
	$(call compare_def_case,filler_kept,^FAIL compare def: component FILLER_1_20 is listed twice in the later DEF$$)
	$(call compare_def_edit,reordered)
	$(call compare_def_case,reordered,^FAIL compare def: COMPONENTS: the later DEF lists u_nand where the reference lists u_inv$$)
	$(call compare_def_edit,pins_removed)
	$(call compare_def_case,pins_removed,^FAIL compare def: the reference has PINS at line [0-9]+ where the later DEF has SPECIALNETS)
	$(call expect_fail,$(call compare_def,$(COMPARE_DEF_REFERENCE),$(OWN_TEST)/none.def),missing,^FAIL compare def: .*none.def)
	@echo "compare def: the reference and its trimmed copy passed and every bad input failed"
