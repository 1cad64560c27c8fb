# Fill of both levels by flow/lib/fill.py, on each level's routed GDS.
# The partition fills every layer and leaves lanes on TopMetal2 for the
# top's straps. The top takes its fillers out where no cell needs them, and
# fills its hub, keeping clear of the partitions on every layer.

FILL_INSET ?= 3.0

.PHONY: fill fill-partition fill-top
fill: fill-partition fill-top
fill-partition: $(PNR_PART)/final_filled.gds
fill-top: $(PNR_TOP)/final_filled.gds

fill_gds = $(PYTHON) flow/lib/fill.py --gds $(1) --top $(2) --out $(3) --inset $(FILL_INSET) $(4) \
    > $(3:.gds=.log) 2>&1 || { cat $(3:.gds=.log); exit 1; }; grep '^fill:' $(3:.gds=.log)

# Each fill is made again when its inputs' content changes
$(PNR_PART)/fill.sha256: $(PNR_PART)/final.gds FORCE
	$(call stamp,$@,$< flow/lib/fill.py) --text "lanes $(STRAP_LANES) inset $(FILL_INSET)"

$(PNR_PART)/final_filled.gds: $(PNR_PART)/fill.sha256
	$(call fill_gds,$(PNR_PART)/final.gds,$(PARTITION),$@,$(foreach macro,$(PARTITION_MACROS),--keep-out $(macro)) --lanes $(STRAP_LANES))

# The top's DEF and GDS without the fillers of its empty hub
TOP_SIGNOFF_DEF := $(PNR_TOP)/final_trimmed.def

# The routed layouts are rebuilt to the hashes recorded from release 1.7's
# build (BUILD must be build/ then, since the record names its paths).
.PHONY: check-routed-defs
check-routed-defs: $(PNR_PART)/final.odb $(PNR_TOP)/final.odb
	sha256sum -c runs/release_1_7_defs.sha256

$(TOP_SIGNOFF_DEF): $(PNR_TOP)/final.odb flow/lib/trim_fillers.py
	$(PYTHON) flow/lib/trim_fillers.py --def $(PNR_TOP)/final.def --out $@ \
	    --netlist $(PNR_TOP)/final.v --netlist-out $(PNR_TOP)/final_trimmed.v --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $(foreach lef,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,--lef $(lef)) \
	    > $(@:.def=.log) 2>&1 || { cat $(@:.def=.log); exit 1; }
	cat $(@:.def=.log)
	$(PYTHON) scripts/compare_def.py $(PNR_TOP)/final.def $@ > $(@:.def=_compare.log) || { cat $(@:.def=_compare.log); exit 1; }
	cat $(@:.def=_compare.log)

$(PNR_TOP)/final_trimmed.gds: $(TOP_SIGNOFF_DEF) $(PNR_PART)/final.gds flow/lib/stream_gds.py
	$(call stream_gds,$(TOP),$<,$@,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,$(call macro_gds,$(TOP_MACROS) $(PARTITION_MACROS)) $(PNR_PART)/final.gds)

$(PNR_TOP)/fill.sha256: $(PNR_TOP)/final_trimmed.gds $(PNR_PART)/final_filled.gds FORCE
	$(call stamp,$@,$(PNR_TOP)/final_trimmed.gds $(PNR_PART)/final_filled.gds flow/lib/fill.py) --text "inset $(FILL_INSET)"

$(PNR_TOP)/final_filled.gds: $(PNR_TOP)/fill.sha256
	$(call fill_gds,$(PNR_TOP)/final_trimmed.gds,$(TOP),$@,$(foreach macro,$(TOP_MACROS),--keep-out $(macro)) \
	    --block $(PARTITION)=$(PNR_PART)/final_filled.gds)

# The kit's extra DRC rules, which sign-off leaves out at this size, run
# once on each level's filled GDS from a copy of its configuration. The top
# takes hours, hence the patience.
EXTRA_RULES_DIR := $(BUILD)/extra_rules
EXTRA_RULES_PATIENCE ?= 8
.PHONY: signoff-extra-rules signoff-extra-rules-partition signoff-extra-rules-top
signoff-extra-rules: signoff-extra-rules-partition signoff-extra-rules-top
signoff-extra-rules-partition: fill-partition
	$(call extra_rules,$(PARTITION))
signoff-extra-rules-top: fill-top
	$(call extra_rules,$(TOP))

extra_rules = mkdir -p $(EXTRA_RULES_DIR); \
    sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$(1).common.toml > $(EXTRA_RULES_DIR)/$(1).common.toml; \
    grep -q '^extra_rules = true$$' $(EXTRA_RULES_DIR)/$(1).common.toml || { echo "no extra_rules line in signoff/$(1).common.toml"; exit 1; }; \
    { echo "patience = $(EXTRA_RULES_PATIENCE)"; sed 's|"signoff/$(1).common.toml"|"$(EXTRA_RULES_DIR)/$(1).common.toml"|' signoff/$(1).toml; } \
        > $(EXTRA_RULES_DIR)/$(1).toml; \
    grep -q '"$(EXTRA_RULES_DIR)/$(1).common.toml"' $(EXTRA_RULES_DIR)/$(1).toml || { echo "no include of signoff/$(1).common.toml in signoff/$(1).toml"; exit 1; }; \
    signoff run $(EXTRA_RULES_DIR)/$(1).toml --only drc --out $(EXTRA_RULES_DIR)/$(1)

# The fill script on a small case: it fills, its own check passes on the
# result, and fails on a copy with one Metal2 fill square over a wire, on
# one with a Metal1 square off the grid, and on a layout that already
# holds fill
FILL_TEST := $(BUILD)/checks/tests_fill
.PHONY: test-fill
test-fill:
	rm -rf $(FILL_TEST)
	mkdir -p $(FILL_TEST)
	$(PYTHON) tests/cases/fill/make_case.py --out $(FILL_TEST)/case.gds
	$(PYTHON) flow/lib/fill.py --gds $(FILL_TEST)/case.gds --top fill_case --out $(FILL_TEST)/filled.gds \
	    --keep-out RM_case --lanes TopMetal2:10.0:37.8:12.0 > $(FILL_TEST)/fill.log 2>&1 || { cat $(FILL_TEST)/fill.log; exit 1; }
	grep '^fill:' $(FILL_TEST)/fill.log
	$(PYTHON) flow/lib/fill.py --gds $(FILL_TEST)/case.gds --top fill_case --out $(FILL_TEST)/unused.gds \
	    --keep-out RM_case --lanes TopMetal2:10.0:37.8:12.0 --verify $(FILL_TEST)/filled.gds
	$(PYTHON) tests/cases/fill/make_case.py --stray $(FILL_TEST)/filled.gds --out $(FILL_TEST)/stray.gds
	! $(PYTHON) flow/lib/fill.py --gds $(FILL_TEST)/case.gds --top fill_case --out $(FILL_TEST)/unused.gds \
	    --keep-out RM_case --lanes TopMetal2:10.0:37.8:12.0 --verify $(FILL_TEST)/stray.gds > $(FILL_TEST)/stray.log
	cat $(FILL_TEST)/stray.log
	grep -q '^fill: Metal2 has 1 shapes outside its fill region' $(FILL_TEST)/stray.log
	$(PYTHON) tests/cases/fill/make_case.py --off-grid $(FILL_TEST)/filled.gds --out $(FILL_TEST)/off_grid.gds
	! $(PYTHON) flow/lib/fill.py --gds $(FILL_TEST)/case.gds --top fill_case --out $(FILL_TEST)/unused.gds \
	    --keep-out RM_case --lanes TopMetal2:10.0:37.8:12.0 --verify $(FILL_TEST)/off_grid.gds > $(FILL_TEST)/off_grid.log
	cat $(FILL_TEST)/off_grid.log
	grep -q '^fill: Metal1 has [0-9]* vertices off the 5 nm grid' $(FILL_TEST)/off_grid.log
	! $(PYTHON) flow/lib/fill.py --gds $(FILL_TEST)/filled.gds --top fill_case --out $(FILL_TEST)/unused.gds \
	    > $(FILL_TEST)/refill.log
	cat $(FILL_TEST)/refill.log
	grep -q 'already holds fill' $(FILL_TEST)/refill.log

# Timing with the metal fill drawn on the ground net, so that the
# extraction sees it: an estimate beside sign-off's figures, which leave
# the fill out. Grounded fill overstates the coupling of floating fill.
COUPLING_DIR := $(BUILD)/fill_coupling
.PHONY: fill-coupling
fill-coupling: fill
	mkdir -p $(COUPLING_DIR)
	status=0; for level in $(PARTITION) $(TOP); do \
	    def=$$(test $$level = $(TOP) && echo $(TOP_SIGNOFF_DEF) || echo $(PNR_PART)/final.def); \
	    $(PYTHON) scripts/fill_coupling_def.py --def $$def --gds $(PNR_DIR)/$$level/final_filled.gds --top $$level \
	        --out $(COUPLING_DIR)/$$level.def || exit 1; \
	    sed "s|^def = .*|def = \"$(COUPLING_DIR)/$$level.def\"|" signoff/$$level.toml > $(COUPLING_DIR)/$$level.toml; \
	    signoff run $(COUPLING_DIR)/$$level.toml --only parasitics,slack,clocks --out $(COUPLING_DIR)/$$level || status=1; \
	    $(PYTHON) scripts/fill_coupling_report.py $(SIGNOFF_OUT)/$$level $(COUPLING_DIR)/$$level \
	        > $(COUPLING_DIR)/$$level.txt || status=1; \
	    cat $(COUPLING_DIR)/$$level.txt; \
	done; exit $$status

# Close views of the fill between wires: Metal2 and Metal3 of the partition
# in its logic, and Activ, GatPoly and Metal1 of the top's hub where the
# fillers were taken out
FILL_IMAGES := doc/images/$(PARTITION)_fill.png doc/images/$(TOP)_fill.png
.PHONY: fill-images
fill-images: $(FILL_IMAGES)
fill_image = QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r flow/lib/fill_image.py -rd gds=$(1) -rd top=$(2) -rd box=$(3) \
    -rd layers=$(4) -rd image=$(5) -rd width=900 > $(5:.png=.log) 2>&1 || { cat $(5:.png=.log); exit 1; }; \
    rm -f $(5:.png=.log)

doc/images/$(PARTITION)_fill.png: $(PNR_PART)/final_filled.gds flow/lib/fill_image.py
	$(call fill_image,$<,$(PARTITION),600$(comma)200$(comma)640$(comma)225,10$(comma)30,$@)

doc/images/$(TOP)_fill.png: $(PNR_TOP)/final_filled.gds flow/lib/fill_image.py
	$(call fill_image,$<,$(TOP),2200$(comma)1100$(comma)2240$(comma)1125,1$(comma)5$(comma)8,$@)
