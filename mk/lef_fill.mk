# Obstructions over the fill in each level's abstract. The abstract writer
# obstructs only the layers that routing occupies, so the partition's LEF
# leaves its TopMetal2 and GatPoly fill free, and its obstructions cover the
# pins. The filled abstracts obstruct every fill layer that the technology
# LEF defines, cut each pin out by its layer's minimum spacing, and keep the
# partition's strap lanes open for the top's TopMetal2 straps.

.PHONY: lef-fill lef-fill-partition lef-fill-top check-lef-fill test-lef-fill

# Each level's abstract as written (the top's fitted to its L), which the
# top's layout reads, and the filled abstract made from it, which the
# hand-off takes. The filled ones stay out of the layout folders, whose LEF
# files the GDS stream reads.
PARTITION_ABSTRACT ?= $(PNR_PART)/$(PARTITION).lef
PARTITION_FILLED_LEF ?= $(PNR_PART)/filled/$(PARTITION).lef
TOP_ABSTRACT ?= $(PNR_TOP)/$(TOP).lef
TOP_FILLED_LEF ?= $(PNR_TOP)/filled/$(TOP).lef
LEF_FILL_TECH := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef

lef-fill: lef-fill-partition lef-fill-top
lef-fill-partition: $(PARTITION_FILLED_LEF)
lef-fill-top: $(TOP_FILLED_LEF)

# abstract, filled GDS, options, output
lef_fill = mkdir -p $(dir $(4)); $(PYTHON) scripts/lef_fill_obstructions.py --lef $(1) --gds $(2) --tech-lef $(LEF_FILL_TECH) $(3) --out $(4) \
    > $(4:.lef=_obstructions.log) 2>&1 || { cat $(4:.lef=_obstructions.log); exit 1; }; cat $(4:.lef=_obstructions.log)

$(PNR_PART)/lef_fill.sha256: $(PARTITION_ABSTRACT) $(PNR_PART)/final_filled.gds FORCE
	$(call stamp,$@,$(PARTITION_ABSTRACT) $(PNR_PART)/final_filled.gds $(LEF_FILL_TECH) \
	    scripts/lef_fill_obstructions.py flow/lib/fill.py) --text "lanes $(STRAP_LANES)"

$(PARTITION_FILLED_LEF): $(PNR_PART)/lef_fill.sha256
	$(call lef_fill,$(PARTITION_ABSTRACT),$(PNR_PART)/final_filled.gds,--lanes $(STRAP_LANES),$@)

$(PNR_TOP)/lef_fill.sha256: $(TOP_ABSTRACT) $(PNR_TOP)/final_filled.gds FORCE
	$(call stamp,$@,$(TOP_ABSTRACT) $(PNR_TOP)/final_filled.gds $(LEF_FILL_TECH) \
	    scripts/lef_fill_obstructions.py flow/lib/fill.py)

$(TOP_FILLED_LEF): $(PNR_TOP)/lef_fill.sha256
	$(call lef_fill,$(TOP_ABSTRACT),$(PNR_TOP)/final_filled.gds,,$@)

# Each filled abstract against its level's filled GDS
LEF_FILL_DIR := $(OWN_DIR)/lef_fill
LEF_FILL_TOLERANCE ?= 0.005
lef_fill_check = $(PYTHON) scripts/checks/lef_fill.py --lef $(1) --gds $(2) --tech-lef $(LEF_FILL_TECH) \
    --tolerance $(LEF_FILL_TOLERANCE) $(3)

check-lef-fill: $(PARTITION_FILLED_LEF) $(TOP_FILLED_LEF)
	mkdir -p $(LEF_FILL_DIR)
	status=0; \
	$(call lef_fill_check,$(PARTITION_FILLED_LEF),$(PNR_PART)/final_filled.gds,--lanes $(STRAP_LANES)) \
	    > $(LEF_FILL_DIR)/$(PARTITION).log 2>&1 || status=1; \
	$(call lef_fill_check,$(TOP_FILLED_LEF),$(PNR_TOP)/final_filled.gds) > $(LEF_FILL_DIR)/$(TOP).log 2>&1 || status=1; \
	cat $(LEF_FILL_DIR)/$(PARTITION).log $(LEF_FILL_DIR)/$(TOP).log; exit $$status

# A 120 x 80 um block made by the case script. Its filled abstract passes,
# and so does one obstruction moved by the tolerance. The writer's abstract,
# an obstruction in a lane, a layer's obstructions taken out, an obstruction
# moved by twice the tolerance, one over a pin, lanes 5 um off and a missing
# GDS must each fail, and the script must refuse fill inside a lane.
LEF_FILL_CASES := tests/cases/lef_fill
LEF_FILL_LANES := TopMetal2:10.0:37.8:12.0
lef_fill_case = $(call lef_fill_check,$(1),$(or $(3),$(OWN_TEST)/case.gds),--lanes $(or $(2),$(LEF_FILL_LANES)))
lef_fill_edit = sed -f $(LEF_FILL_CASES)/$(1).sed $(OWN_TEST)/filled.lef > $(OWN_TEST)/$(1).lef; \
    ! cmp -s $(OWN_TEST)/filled.lef $(OWN_TEST)/$(1).lef

test-lef-fill: OWN_TEST := $(LEF_FILL_DIR)/tests
test-lef-fill:
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	$(PYTHON) $(LEF_FILL_CASES)/make_case.py --gds $(OWN_TEST)/case.gds --lef $(OWN_TEST)/case.lef
	$(call lef_fill,$(OWN_TEST)/case.lef,$(OWN_TEST)/case.gds,--lanes $(LEF_FILL_LANES),$(OWN_TEST)/filled.lef)
	grep -q '^lef fill: Activ holds 1 fill shapes but is no layer of the technology LEF' $(OWN_TEST)/filled_obstructions.log
	$(call lef_fill_case,$(OWN_TEST)/filled.lef) > $(OWN_TEST)/filled_check.log
	grep -E '^lef fill: lef_fill_case: PASS$$' $(OWN_TEST)/filled_check.log
	$(call lef_fill_edit,fill_within_tolerance)
	$(call lef_fill_case,$(OWN_TEST)/fill_within_tolerance.lef) > $(OWN_TEST)/fill_within_tolerance_check.log
	grep -E '^lef fill: lef_fill_case: PASS$$' $(OWN_TEST)/fill_within_tolerance_check.log
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/case.lef),written,^FAIL lef fill: TopMetal2 holds 3 fill shapes and the LEF has no obstruction on it$$)
	grep -E '^FAIL lef fill: obstruction on Metal3 covers 2 of 2 pin shapes, the first of data_in$$' $(OWN_TEST)/written.log
	grep -E '^FAIL lef fill: obstruction on TopMetal1 covers 1 of 1 pin shapes, the first of VDD$$' $(OWN_TEST)/written.log
	$(call lef_fill_edit,lane_covered)
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/lane_covered.lef),lane_covered,^FAIL lef fill: obstruction on TopMetal2 covers 86.400 um2 of lane 1 \(41.800 to 53.800 um\))
	$(call lef_fill_edit,layer_missing)
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/layer_missing.lef),layer_missing,^FAIL lef fill: Metal2 holds 1 fill shapes and the LEF has no obstruction on it$$)
	$(call lef_fill_edit,fill_uncovered)
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/fill_uncovered.lef),fill_uncovered,^FAIL lef fill: TopMetal2: 2 of 3 fill shapes reach more than 0.005 um past the obstructions)
	$(call lef_fill_edit,pin_covered)
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/pin_covered.lef),pin_covered,^FAIL lef fill: obstruction on Metal3 covers 1 of 2 pin shapes, the first of data_in$$)
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/filled.lef,TopMetal2:15.0:37.8:12.0),lanes_off,^FAIL lef fill: obstruction on TopMetal2 covers .* of lane 0 )
	$(call expect_fail,$(call lef_fill_case,$(OWN_TEST)/filled.lef,,$(OWN_TEST)/none.gds),missing,^FAIL lef fill: no file .*none.gds)
	$(PYTHON) $(LEF_FILL_CASES)/make_case.py --gds $(OWN_TEST)/lane_fill.gds --lef $(OWN_TEST)/lane_fill.lef --lane-fill
	$(call expect_fail,$(PYTHON) scripts/lef_fill_obstructions.py --lef $(OWN_TEST)/lane_fill.lef --gds $(OWN_TEST)/lane_fill.gds \
	    --tech-lef $(LEF_FILL_TECH) --lanes $(LEF_FILL_LANES) --out $(OWN_TEST)/lane_fill_filled.lef,lane_fill,^lef fill: TopMetal2: 1 pieces of fill .* lie in a lane)
	@echo "lef fill: the filled abstract and the obstruction within the tolerance passed and every bad input failed"
