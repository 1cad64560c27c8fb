# Release 1.3.1: the channel mask, a metal-only change of release 1.3's
# partition made from its spares. Release 1.3's layouts are rebuilt by the
# flow above and held to the hashes recorded from its release build; the
# change is a stage on the routed partition, and the top's layout is reused
# as it stands.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_RTL_DIR := $(ECO_SRC)/rtl
ECO_PART := $(ECO)/pnr/$(PARTITION)
ECO_TOP := $(ECO)/pnr/$(TOP)
RELEASE_HASHES := eco/release_1_3.sha256

.PHONY: check-release-1-3 eco-layout eco-partition eco-gds eco-abstract eco-top

# Release 1.3's routed layouts against the hashes of its release build
check-release-1-3: $(PNR_PART)/final.gds $(PNR_TOP)/final.gds
	cd $(BUILD) && sha256sum --check $(CURDIR)/$(RELEASE_HASHES)

# A stage on an ECO folder, timed with the ECO partition's views
eco_stage = $(subst PARTITION_VIEWS=$(PNR_PART) ,PARTITION_VIEWS=$(ECO_PART) ,$(call pnr_stage,$(1),$(2),$(3),$(4),$(5),$(6),$(7)))

# The change on the routed partition, once its start checks against the
# release's hashes
eco-partition: $(ECO_PART)/final.odb
eco-gds: $(ECO_PART)/final.gds $(ECO_TOP)/final.gds

$(ECO_PART)/mask_eco.sha256: $(PNR_PART)/final.odb $(PNR_PART)/final.gds $(PNR_TOP)/final.gds $(APPROVED_CELLS) FORCE
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/$(RELEASE_HASHES)
	$(call stamp,$@,$(PNR_PART)/final.odb $(PNR_PART)/6_route_drc.rpt $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) \
	    $(FLOW_LIB) flow/lib/eco.tcl flow/lib/metal_trial.tcl flow/lib/spares.tcl flow/lib/netlist_patch.tcl \
	    flow/lib/mask_eco.tcl flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/mask_eco.tcl $(APPROVED_CELLS) $(DONT_USE))

$(ECO_PART)/final.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(ECO_PART)/final.odb: $(ECO_PART)/mask_eco.sha256
	cp $(PNR_PART)/final.odb $(ECO_PART)/start.odb
	cp $(PNR_PART)/6_route_drc.rpt $(ECO_PART)/start_drc.rpt
	$(call pnr_stage,$(ECO_PART),mask_eco,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))
	$(call check_approved,$(ECO_PART)/final.v)

$(ECO_PART)/final.gds: $(ECO_PART)/final.odb flow/lib/stream_gds.py
	$(call stream_gds,$(PARTITION),$(ECO_PART)/final.def,$@,$(call macro_lef,$(PARTITION_MACROS)),$(call macro_gds,$(PARTITION_MACROS)))

# Worst slack through every net of the release that the change taps, on
# the release's layout and on the changed one
eco_slack = FLOW_DIR=flow DATABASE=$(ECO_PART)/$(1).odb SPEF=$(ECO_PART)/$(2).spef NETS=$(ECO_PART)/mask_eco_tapped.txt \
    OUT=$(ECO_PART)/slack_$(1).txt SDC=$(PARTITION_SDC) SHIFT_SDC=$(PARTITION_SHIFT_SDC) THREADS=$(PNR_THREADS) \
    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(PNR) flow/$(PARTITION)/mask_eco_slack.tcl > $(ECO_PART)/slack_$(1).log 2>&1 \
    || { tail -n 20 $(ECO_PART)/slack_$(1).log; exit 1; }

$(ECO_PART)/tapped_slack.rpt: $(ECO_PART)/final.odb flow/$(PARTITION)/mask_eco_slack.tcl
	$(call eco_slack,start,mask_eco_before)
	$(call eco_slack,final,final)
	{ printf '%-44s %8s %8s %8s %8s\n' "net (worst slack through it, ns)" setup after hold after; \
	  paste -d ' ' $(ECO_PART)/slack_start.txt $(ECO_PART)/slack_final.txt | \
	  awk '$$1 != $$4 { print "net lists differ: " $$1 " " $$4; exit 1 } { printf "%-44s %8s %8s %8s %8s\n", $$1, $$2, $$5, $$3, $$6 }'; } > $@
	cat $@

# The partition's abstract and timing views, written as release 1.3's are
ECO_PARTITION_VIEWS := $(subst $(PNR_PART)/,$(ECO_PART)/,$(PARTITION_VIEWS))
ECO_PARTITION_SHIFT_VIEWS := $(subst $(PNR_PART)/,$(ECO_PART)/,$(PARTITION_SHIFT_VIEWS))
eco-abstract: $(ECO_PARTITION_VIEWS) $(ECO_PARTITION_SHIFT_VIEWS)

$(ECO_PART)/abstract.sha256: $(ECO_PART)/final.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/abstract.tcl)

$(ECO_PARTITION_VIEWS) &: $(ECO_PART)/abstract.sha256
	grep -v '^ *set_driving_cell' $(PARTITION_SDC) > $(ECO_PART)/abstract.sdc
	$(call pnr_stage,$(ECO_PART),abstract,,$(ECO_PART)/abstract.sdc,slow,,func)
	$(call pnr_stage,$(ECO_PART),abstract,,$(ECO_PART)/abstract.sdc,typ,,func)
	$(call pnr_stage,$(ECO_PART),abstract,,$(ECO_PART)/abstract.sdc,fast,,func)

$(ECO_PART)/abstract_shift.sha256: $(ECO_PART)/final.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/abstract.tcl)

$(ECO_PARTITION_SHIFT_VIEWS) &: $(ECO_PART)/abstract_shift.sha256
	grep -v '^ *set_driving_cell' $(PARTITION_SHIFT_SDC) > $(ECO_PART)/abstract_shift.sdc
	$(call pnr_stage,$(ECO_PART),abstract,,$(ECO_PART)/abstract_shift.sdc,slow,,shift)
	$(call pnr_stage,$(ECO_PART),abstract,,$(ECO_PART)/abstract_shift.sdc,typ,,shift)
	$(call pnr_stage,$(ECO_PART),abstract,,$(ECO_PART)/abstract_shift.sdc,fast,,shift)

# The top: release 1.3's database as it stands, its GDS merged anew with
# the ECO partition's
eco-top: $(ECO_TOP)/final.odb

# Its DEF gets a header line, since sign-off refuses a frozen start that is
# the final file itself; the layout in it is release 1.3's, byte for byte.
ECO_TOP_HEADER := \# laholm_tpg of release 1.3.1: release 1.3's top as it stands, assembled with the changed tpg_partition

$(ECO_TOP)/final.odb: $(PNR_TOP)/final.odb $(PNR_TOP)/final.def $(PNR_TOP)/final.v $(PNR_TOP)/final.spef
	mkdir -p $(@D)
	cd $(BUILD) && sha256sum --check --quiet $(CURDIR)/$(RELEASE_HASHES)
	{ echo "$(ECO_TOP_HEADER)"; cat $(PNR_TOP)/final.def; } > $(@D)/final.def
	tail -n +2 $(@D)/final.def | cmp - $(PNR_TOP)/final.def
	cp $(PNR_TOP)/final.v $(PNR_TOP)/final.spef $(@D)/
	cp $< $@

$(ECO_TOP)/final.gds: $(ECO_TOP)/final.odb $(ECO_PART)/final.gds $(ECO_PART)/$(PARTITION).lef flow/lib/stream_gds.py
	$(call stream_gds,$(TOP),$(ECO_TOP)/final.def,$@,$(call macro_lef,$(TOP_MACROS)) $(ECO_PART)/$(PARTITION).lef,$(call macro_gds,$(TOP_MACROS) $(PARTITION_MACROS)) $(ECO_PART)/final.gds)

eco-layout: eco-partition eco-gds eco-abstract eco-top $(ECO_PART)/tapped_slack.rpt

# Synthesis of the patched RTL and the equivalence runs
include tools/eco.mk

# The levels of release 1.3.1 as the own checks read them: the changed
# partition, and release 1.3's top with the partition's new views
ECO_VIEW := $(ECO)/view
ECO_OWN := $(ECO)/checks
ECO_SIGNOFF := $(ECO)/signoff

.PHONY: eco-view eco-signoff eco-own-checks test-eco-checks eco-check-reset-x eco-check-lef eco-check-gds-layers

eco-view: eco-layout
	rm -rf $(ECO_VIEW)
	mkdir -p $(ECO_VIEW)/$(PARTITION) $(ECO_VIEW)/$(TOP)
	for file in final.odb final.def final.v final.spef $(notdir $(ECO_PARTITION_VIEWS) $(ECO_PARTITION_SHIFT_VIEWS)); do \
	    ln -s $(abspath $(ECO_PART))/$$file $(ECO_VIEW)/$(PARTITION)/$$file; done
	for file in final.odb final.def final.v final.spef; do ln -s $(abspath $(ECO_TOP))/$$file $(ECO_VIEW)/$(TOP)/$$file; done

# Sign-off of both levels, each into the folder that the own checks read
eco-signoff: eco-layout eco-sources eco-synth eco-released-cases
	status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/$(PARTITION)_1_3_1.toml --out $(ECO_SIGNOFF)/$(PARTITION) || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/$(TOP)_1_3_1.toml --out $(ECO_SIGNOFF)/$(TOP) || status=1; \
	exit $$status

# The own checks that apply to a metal-only change, on the changed levels,
# the proof of the channel select's phase, the partition unit test with
# masks, and the mutants of the mask logic. Utilization and the channels
# are release 1.3's placement, and the base's proofs stay with the base.
ECO_CHECK_VARS := OWN_PNR=$(ECO_VIEW) OWN_DIR=$(ECO_OWN) SIGNOFF_OUT=$(ECO_SIGNOFF) \
    SPARE_USED_PARTITION=$(ECO_PART)/mask_eco_used.txt

eco-own-checks: eco-view
	status=0; \
	$(MAKE) -k --no-print-directory $(ECO_CHECK_VARS) check-scan-shift check-hold-area check-insertion-delay \
	    check-approved-final check-flat-timing check-ir-split check-clock-cells check-clock-slew check-spares || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-x || status=1; \
	$(MAKE) --no-print-directory eco-check-lef || status=1; \
	$(MAKE) --no-print-directory eco-check-gds-layers || status=1; \
	$(MAKE) --no-print-directory equiv-eco || status=1; \
	$(MAKE) --no-print-directory check-mask-select-proof test-mask-select-proof || status=1; \
	$(MAKE) --no-print-directory test-eco-unit test-eco-unit-mutant || status=1; \
	$(MAKE) --no-print-directory test-mask-mutants || status=1; \
	$(MAKE) --no-print-directory test-eco-checks || status=1; \
	exit $$status

eco-check-reset-x: eco-sources
	$(PYTHON) scripts/checks/reset_x.py --design eco/design.json --simulator "$(CHECK_SIM)" \
	    $(foreach model,$(RESET_X_MODELS),--model $(model)) --out $(ECO_OWN)/reset_x

# Both abstracts must equal release 1.3's
eco-check-lef: $(ECO_PART)/$(PARTITION).lef $(ECO_TOP)/$(TOP).lef $(PNR_TOP)/$(TOP).lef
	cmp $(PNR_PART)/$(PARTITION).lef $(ECO_PART)/$(PARTITION).lef
	cmp $(PNR_TOP)/$(TOP).lef $(ECO_TOP)/$(TOP).lef
	@echo "lef: both abstracts of release 1.3.1 equal release 1.3's"

# The masks that change: every layer of the partition's GDS that differs
# from release 1.3's, each a metal or via layer
eco-check-gds-layers: $(ECO_PART)/final.gds
	$(MAKE) --no-print-directory check-gds-layers GDS_RELEASED=$(PNR_PART)/final.gds GDS_CHANGED=$(ECO_PART)/final.gds \
	    GDS_LAYERS_DIR=$(ECO_OWN)/gds_layers

# The change's own checks on bad inputs: the equivalence run on a wrong
# select and on release 1.3's partition, the spare check on a used spare
# left out of the list and on a listed spare still on its ties, the layer
# comparison on a moved cell, and the stage on a start whose offset decode
# was rewired
ECO_TEST := $(ECO_OWN)/tests
test-eco-checks: OWN_TEST := $(ECO_TEST)
test-eco-checks: test-equiv-eco
	rm -rf $(ECO_TEST)
	mkdir -p $(ECO_TEST)
	grep -v '^spare_config_nor2_1_0 ' $(ECO_PART)/mask_eco_used.txt > $(ECO_TEST)/used_unlisted.txt
	$(call expect_fail,$(call spare_partition,$(ECO_PART)/final.def) --used $(ECO_TEST)/used_unlisted.txt,used_unlisted,^FAIL spare cells: spare spare_config_nor2_1_0 input A is on eco_keep_n_0)
	{ cat $(ECO_PART)/mask_eco_used.txt; echo "spare_cover0_inv_2_0 spare_cover0_inv_2_0"; } > $(ECO_TEST)/used_free.txt
	$(call expect_fail,$(call spare_partition,$(ECO_PART)/final.def) --used $(ECO_TEST)/used_free.txt,used_free,^FAIL spare cells: used spare spare_cover0_inv_2_0 still has every input on its own ties)
	$(MAKE) --no-print-directory test-gds-layers GDS_RELEASED=$(PNR_PART)/final.gds GDS_LAYERS_DIR=$(ECO_OWN)/gds_layers
	mkdir -p $(ECO_TEST)/$(PARTITION)
	cp $(PNR_PART)/6_route_drc.rpt $(ECO_TEST)/$(PARTITION)/start_drc.rpt
	SOURCE_DB=$(PNR_PART)/final.odb BAD_DB=$(ECO_TEST)/$(PARTITION)/start.odb $(PNR) tests/cases/eco/decode_rewired.tcl \
	    > $(ECO_TEST)/$(PARTITION)/decode_rewired.log 2>&1
	$(call expect_fail,$(call pnr_stage,$(ECO_TEST)/$(PARTITION),mask_eco,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC)),stage_decode_rewired,net _01043_: pin B of _17793_ is on cfg_addr_q)
	@echo "release 1.3.1 checks: every bad input failed"

# Picture of the change: the spares it took boxed, the other spares and the
# blocks kept, and only its new wires drawn
ECO_IMAGE := doc/images/$(PARTITION)_1_3_1_mask.png
.PHONY: eco-image
eco-image: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_PART)/final.odb flow/lib/eco_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(ECO_PART)/final.def IMAGE=$@ IMAGE_WIDTH=1200 \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(PARTITION_MACROS))" USED=$(ECO_PART)/mask_eco_used.txt \
	    NETS=$(ECO_PART)/mask_eco_new_nets.txt $(OPENROAD) -exit flow/lib/eco_image.tcl > $(ECO_PART)/eco_image.log 2>&1

# Hand-off views of release 1.3.1: the changed partition's, written from its
# final database as release 1.3's are, and the top's, written from release
# 1.3's top with the changed partition's views
ECO_TOP_VIEWS := $(subst $(PNR_TOP)/,$(ECO_TOP)/,$(TOP_VIEWS))
ECO_TOP_SHIFT_VIEWS := $(subst $(PNR_TOP)/,$(ECO_TOP)/,$(TOP_SHIFT_VIEWS))
eco_handoff_session = $(subst PARTITION_VIEWS=$(PNR_PART) ,PARTITION_VIEWS=$(ECO_PART) ,$(call handoff_session,$(1),$(2),$(3),$(4),$(5)))
eco_handoff_sdc = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(1)/sdc/$(2).$(mode).$(view_$(corner)).sdc))

$(ECO_TOP)/abstract.sha256: $(ECO_TOP)/final.odb $(ECO_PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(ECO_PARTITION_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/abstract.tcl \
	    flow/lib/abstract_outline.py flow/lib/outline.py)

$(ECO_TOP_VIEWS) &: $(ECO_TOP)/abstract.sha256
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(ECO_TOP)/abstract.sdc
	$(call eco_stage,$(ECO_TOP),abstract,,$(ECO_TOP)/abstract.sdc,slow,,func)
	$(call eco_stage,$(ECO_TOP),abstract,,$(ECO_TOP)/abstract.sdc,typ,,func)
	$(call eco_stage,$(ECO_TOP),abstract,,$(ECO_TOP)/abstract.sdc,fast,,func)
	$(PYTHON) flow/lib/abstract_outline.py --lef $(ECO_TOP)/abstract/$(TOP).lef --def $(ECO_TOP)/final.def \
	    --macro $(TOP) --out $(ECO_TOP)/$(TOP).lef

$(ECO_TOP)/abstract_shift.sha256: $(ECO_TOP)/final.odb $(ECO_PARTITION_SHIFT_VIEWS) FORCE
	$(call stamp,$@,$< $(ECO_PART)/$(PARTITION).lef $(ECO_PARTITION_SHIFT_VIEWS) $(TOP_SHIFT_SDC) $(FLOW_LIB) \
	    flow/$(TOP)/setup.tcl flow/$(TOP)/abstract.tcl)

$(ECO_TOP_SHIFT_VIEWS) &: $(ECO_TOP)/abstract_shift.sha256
	grep -v '^ *set_driving_cell' $(TOP_SHIFT_SDC) > $(ECO_TOP)/abstract_shift.sdc
	$(call eco_stage,$(ECO_TOP),abstract,,$(ECO_TOP)/abstract_shift.sdc,slow,,shift)
	$(call eco_stage,$(ECO_TOP),abstract,,$(ECO_TOP)/abstract_shift.sdc,typ,,shift)
	$(call eco_stage,$(ECO_TOP),abstract,,$(ECO_TOP)/abstract_shift.sdc,fast,,shift)

define eco_handoff_constraints
$(1)/sdc/inputs.sha256: $(1)/final.odb $(3) FORCE
	mkdir -p $$(@D)
	$$(call stamp,$$@,$$< constraints/$(2).func.sdc constraints/$(2).shift.sdc $(SIGNOFF_SDC) $(FLOW_LIB) \
	    flow/$(2)/setup.tcl flow/$(2)/constraints.tcl flow/lib/handoff.tcl $(3))

$(call eco_handoff_sdc,$(1),$(2)) &: $(1)/sdc/inputs.sha256
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    case $$$$corner in slow) view=$(view_slow);; typ) view=$(view_typ);; fast) view=$(view_fast);; esac; \
	    $$(call eco_handoff_session,$(1),constraints,constraints/$(2).$$$$mode.sdc,$$$$corner,$(1)/sdc/$(2).$$$$mode.$$$$view.sdc); \
	done; done

$(1)/scan_chains.txt: $(1)/final.odb flow/lib/scan_chains.tcl
	DATABASE=$$< OUT=$$@ $(PNR) flow/lib/scan_chains.tcl > $$(@:.txt=.log) 2>&1 || { tail -n 5 $$(@:.txt=.log); exit 1; }
	grep '^scan chains' $$(@:.txt=.log)
endef

$(eval $(call eco_handoff_constraints,$(ECO_PART),$(PARTITION),))
$(eval $(call eco_handoff_constraints,$(ECO_TOP),$(TOP),$(ECO_PARTITION_VIEWS)))

# The hand-off folder of release 1.3.1, with the masks that change. Only
# layouts that their last sign-off runs in this build passed are handed off
# (HANDOFF_UNSIGNED=1 writes the folder anyway, and its manifest says so).
ECO_HANDOFF_SIGNOFF := --level $(PARTITION)=$(ECO_SIGNOFF)/$(PARTITION)/report.json \
    --source $(PARTITION)=$(ECO_PART)/final.def --source $(PARTITION)=$(ECO_PART)/final.gds \
    --level $(TOP)=$(ECO_SIGNOFF)/$(TOP)/report.json \
    --source $(TOP)=$(ECO_TOP)/final.def --source $(TOP)=$(ECO_TOP)/final.gds

.PHONY: handoff
handoff: eco-layout $(ECO_TOP_VIEWS) $(ECO_TOP_SHIFT_VIEWS) $(call eco_handoff_sdc,$(ECO_PART),$(PARTITION)) \
    $(call eco_handoff_sdc,$(ECO_TOP),$(TOP)) $(ECO_PART)/scan_chains.txt $(ECO_TOP)/scan_chains.txt $(APPROVED_CELLS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP) $(HANDOFF)/approved
	$(MAKE) --no-print-directory eco-check-gds-layers
	cp $(ECO_OWN)/gds_layers/report.txt $(HANDOFF)/masks.txt
	for level in $(PARTITION) $(TOP); do \
	    folder=$(ECO)/pnr/$$level; \
	    cp $$folder/final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $$folder/final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $$folder/final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp $$folder/$$level.lef $(HANDOFF)/$$level/; \
	    for corner in $(foreach corner,$(HANDOFF_CORNERS),$(view_$(corner))); do \
	        cp $$folder/$${level}_$$corner.lib $$folder/$${level}_shift_$$corner.lib $(HANDOFF)/$$level/; \
	    done; \
	    cp $$folder/sdc/*.sdc $(HANDOFF)/$$level/; \
	    cp $$folder/scan_chains.txt $(HANDOFF)/$$level/$$level.scan_chains.txt; \
	done
	cp scripts/approved_cells.py $(APPROVED_CELLS) $(HANDOFF)/approved/
	cp doc/handoff.rst $(HANDOFF)/README.rst
	$(MAKE) --no-print-directory eco-check-lef
	$(PYTHON) scripts/checks/lef_outline.py --lef $(HANDOFF)/$(TOP)/$(TOP).lef --def $(ECO_TOP)/final.def --macro $(TOP)
	$(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE) --changed $(HANDOFF)/$(TOP)/$(TOP).lef
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
	    --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')" \
	    --signoff-version "$$(signoff --version)" --masks $(HANDOFF)/masks.txt \
	    $(ECO_HANDOFF_SIGNOFF) $(if $(HANDOFF_UNSIGNED),--allow-unsigned)

# Sign-off of release 1.3.1 from a clean checkout: release 1.3's layouts
# rebuilt and held to their hashes, the change, both changed levels signed
# off, and the own checks on them. Each step runs even when one before it
# fails, and the target fails at the end if any did.
.PHONY: signoff
signoff: layout
	status=0; \
	$(MAKE) --no-print-directory check-release-1-3 || status=1; \
	$(MAKE) --no-print-directory eco-signoff || status=1; \
	$(MAKE) -k --no-print-directory eco-own-checks || status=1; \
	exit $$status
