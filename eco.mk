# Release 1.1: the hit counter, an ECO on the released top. The patches in
# eco/ are applied to a copy of the released sources under build/eco/src,
# never to the working tree.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_SOURCES := $(wildcard rtl/*.v) tb/laholm_tb.sv $(wildcard model/tpg_model/*.py)
ECO_RTL_DIR := $(ECO_SRC)/rtl

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES))

# A patch that needs fuzz or leaves a reject fails: it no longer fits the
# released sources.
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/model/tpg_model
	cp -r rtl $(ECO_SRC)/
	cp tb/laholm_tb.sv $(ECO_SRC)/tb/
	cp model/tpg_model/*.py $(ECO_SRC)/model/tpg_model/
	for patch in $(ECO_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -F 0 -s --no-backup-if-mismatch -r - < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# Synthesis of the patched top and of the patch alone
ECO_PATCH_DIR := eco/netlist

.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(TOP)/synth.v $(ECO)/synth/patch/synth.v $(APPROVED_CELLS)
	$(call check_approved,$(ECO)/synth/$(TOP)/synth.v)
	$(call check_approved,$(ECO)/synth/patch/synth.v)

# The ECO stage on the released top's database after its post-route repair,
# then the final database and GDS. The partition stays release 1.0's.
ECO_PNR := $(ECO)/pnr/$(TOP)
ECO_PATCH_TCL := $(ECO)/synth/patch/patch.tcl
ECO_SCAN_ANCHOR := u_regs.reply_top_data[4]$$_DFFE_PP0P_

.PHONY: eco-layout eco-gds

$(ECO_PATCH_TCL): $(ECO)/synth/patch/synth.v flow/lib/patch_netlist.py
	$(PYTHON) flow/lib/patch_netlist.py $< --top hit_counter_patch --out $@

$(ECO_PNR)/hit.sha256: $(PNR_TOP)/7_eco.odb $(ECO_PATCH_TCL) $(PARTITION_VIEWS) $(APPROVED_CELLS) FORCE
	mkdir -p $(@D)
	$(call stamp,$@,$< $(PNR_TOP)/6_route_drc.rpt $(ECO_PATCH_TCL) $(PARTITION_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/lib/eco.tcl \
	    flow/lib/netlist_patch.tcl flow/$(TOP)/setup.tcl flow/$(TOP)/hit_counter.tcl) --text "$(ECO_SCAN_ANCHOR)"

$(ECO_PNR)/8_hit.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(ECO_PNR)/8_hit.odb: export RELEASED_DB = $(PNR_TOP)/7_eco.odb
$(ECO_PNR)/8_hit.odb: export PATCH_TCL = $(ECO_PATCH_TCL)
$(ECO_PNR)/8_hit.odb: export RELEASED_DRC = $(PNR_TOP)/6_route_drc.rpt
$(ECO_PNR)/8_hit.odb: export SCAN_ANCHOR = $(ECO_SCAN_ANCHOR)
$(ECO_PNR)/8_hit.odb: $(ECO_PNR)/hit.sha256
	$(call pnr_stage,$(ECO_PNR),hit_counter,,$(TOP_SDC),,$(TOP_SHIFT_SDC))
	$(call check_approved,$(ECO_PNR)/8_hit.v)

$(ECO_PNR)/final.sha256: $(ECO_PNR)/8_hit.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/hit_final.tcl)

$(ECO_PNR)/final.odb: private PNR_THREADS = $(ROUTE_THREADS)
$(ECO_PNR)/final.odb: $(ECO_PNR)/final.sha256
	$(call pnr_stage,$(ECO_PNR),hit_final,,$(TOP_SDC),,$(TOP_SHIFT_SDC))

$(ECO_PNR)/final.gds: $(ECO_PNR)/final.odb $(PNR_PART)/final.gds flow/lib/stream_gds.py
	$(call stream_gds,$(TOP),$(ECO_PNR)/final.def,$@,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,$(call macro_gds,$(TOP_MACROS) $(PARTITION_MACROS)) $(PNR_PART)/final.gds)

eco-layout: $(ECO_PNR)/final.odb
eco-gds: $(ECO_PNR)/final.gds

# Own checks on the ECO's top, beside release 1.0's partition
ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)_eco
ECO_OWN := $(OWN_DIR)/eco
ECO_NETLIST := $(ECO_OWN)/netlist/$(TOP).final.v

.PHONY: test-eco-checks eco-own-checks eco-check-scan-shift eco-check-reset-x eco-check-hold-area eco-check-insertion-delay \
        eco-check-approved eco-check-flat-timing eco-check-ir-split eco-check-clock-cells

eco-own-checks: eco-check-scan-shift eco-check-reset-x eco-check-hold-area eco-check-insertion-delay \
    eco-check-approved eco-check-flat-timing eco-check-ir-split eco-check-clock-cells equiv-eco test-eco-checks

$(ECO_NETLIST): FORCE
	test -f $(ECO_PNR)/final.odb || { echo "FAIL no final database of the ECO"; exit 1; }
	mkdir -p $(@D)
	DATABASE=$(ECO_PNR)/final.odb NETLIST=$@ $(CHECK_PNR) scripts/checks/write_netlist.tcl \
	    > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

eco-check-scan-shift: $(ECO_NETLIST) $(OWN_NETLIST_PARTITION)
	$(call scan_shift,$(TOP),39,$^,$(PARTITION_MACROS) $(TOP_MACROS),$(ECO_OWN)/scan_shift)

eco-check-reset-x: $(ECO_SRC)/applied
	$(PYTHON) scripts/checks/reset_x.py --design eco/design.json --simulator "$(CHECK_SIM)" \
	    $(foreach model,$(RESET_X_MODELS),--model $(model)) --out $(ECO_OWN)/reset_x

eco-check-hold-area:
	$(call own_pnr,$(ECO_OWN)/hold_area_top.log,DATABASE=$(ECO_PNR)/final.odb,scripts/checks/hold_area.tcl)

eco-check-insertion-delay:
	$(call own_pnr,$(ECO_OWN)/insertion_delay/partition.log,$(call insertion_delay,partition,$(OWN_PNR)/$(PARTITION)/final.odb,$(PARTITION_SDC),$(call slow_libs,$(PARTITION_MACROS)),$(SIGNOFF_OUT)/$(PARTITION)/parasitics/$(SLOW_CORNER).spef,$(ECO_OWN)/insertion_delay/partition_latency.txt),scripts/checks/insertion_delay.tcl)
	$(call own_pnr,$(ECO_OWN)/insertion_delay/top.log,$(call insertion_delay,top,$(ECO_PNR)/final.odb,$(TOP_SDC),$(call slow_libs,$(TOP_MACROS)) $(OWN_PNR)/$(PARTITION)/$(PARTITION)_slow_1p08V_125C.lib,$(ECO_SIGNOFF)/parasitics/$(SLOW_CORNER).spef,$(ECO_OWN)/insertion_delay/partition_latency.txt),scripts/checks/insertion_delay.tcl)

eco-check-approved: $(ECO_NETLIST) $(APPROVED_CELLS)
	$(call check_approved,$(ECO_NETLIST))

eco-check-flat-timing:
	$(MAKE) --no-print-directory check-flat-timing OWN_DIR=$(ECO_OWN) FLAT_TOP_NETLIST=$(ECO_SIGNOFF)/layout/final.v \
	    FLAT_TOP_SPEF='$(ECO_SIGNOFF)/parasitics/$$$$corner.spef'

eco-check-ir-split:
	$(PYTHON) scripts/checks/ir_split.py --partition $(SIGNOFF_OUT)/$(PARTITION)/report.json --top $(ECO_SIGNOFF)/report.json

eco-check-clock-cells:
	$(call own_pnr,$(ECO_OWN)/clock_cells.log,FLOW_DIR=flow DATABASE=$(ECO_PNR)/final.odb,scripts/checks/clock_cells.tcl)

# The ECO's own checks on bad inputs: a changed gate for the equivalence
# run, a weak clock buffer for the clock cell check
test-eco-checks: test-equiv-eco $(PNR_TOP)/$(TOP).lef
	mkdir -p $(ECO_OWN)/tests
	awk -f tests/cases/eco/lef_pin_moved.awk $(PNR_TOP)/$(TOP).lef > $(ECO_OWN)/tests/lef_pin_moved.lef
	! $(PYTHON) scripts/checks/lef_pins.py --released $(PNR_TOP)/$(TOP).lef --changed $(ECO_OWN)/tests/lef_pin_moved.lef \
	    > $(ECO_OWN)/tests/lef_pin_moved.log
	grep -q 'FAIL lef pins: MACRO $(TOP), line .* outside OBS' $(ECO_OWN)/tests/lef_pin_moved.log
	sed -f tests/cases/eco/clock_buffer_weak.sed $(ECO_PNR)/final.def > $(ECO_OWN)/tests/clock_buffer_weak.def
	! cmp -s $(ECO_PNR)/final.def $(ECO_OWN)/tests/clock_buffer_weak.def
	! FLOW_DIR=flow DATABASE=$(ECO_OWN)/tests/clock_buffer_weak.def \
	    LEFS="$(OWN_LEFS) $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef" \
	    $(CHECK_PNR) scripts/checks/clock_cells.tcl > $(ECO_OWN)/tests/clock_buffer_weak.log 2>&1
	grep -E 'FAIL clock cells: .*clknet_eco_hit_0_clk_core \(sg13g2_buf_2\)' $(ECO_OWN)/tests/clock_buffer_weak.log

# Release 1.0's layouts, rebuilt by make, against the hashes recorded from
# its build at the start of this ECO
.PHONY: check-release-1-0
check-release-1-0:
	cd $(BUILD) && sha256sum --check $(CURDIR)/eco/release_1_0.sha256

# Release 1.1 hand-off: the ECO top's views, written from its final
# database as release 1.0's are, beside release 1.0's partition
ECO_TOP_VIEWS := $(ECO_PNR)/$(TOP).lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PNR)/$(TOP)_$(view_$(corner)).lib)
ECO_TOP_SHIFT_VIEWS := $(foreach corner,$(HANDOFF_CORNERS),$(ECO_PNR)/$(TOP)_shift_$(view_$(corner)).lib)
ECO_HANDOFF := $(BUILD)/handoff_1_1
ECO_SDC := $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(ECO_PNR)/sdc/$(TOP).$(mode).$(view_$(corner)).sdc))

.PHONY: eco-handoff eco-abstract

eco-abstract: $(ECO_TOP_VIEWS) $(ECO_TOP_SHIFT_VIEWS)

$(ECO_PNR)/abstract.sha256: $(ECO_PNR)/final.odb FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/abstract.tcl \
	    flow/lib/abstract_outline.py flow/lib/outline.py)

$(ECO_TOP_VIEWS) &: $(ECO_PNR)/abstract.sha256
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(ECO_PNR)/abstract.sdc
	$(call pnr_stage,$(ECO_PNR),abstract,,$(ECO_PNR)/abstract.sdc,slow,,func)
	$(call pnr_stage,$(ECO_PNR),abstract,,$(ECO_PNR)/abstract.sdc,typ,,func)
	$(call pnr_stage,$(ECO_PNR),abstract,,$(ECO_PNR)/abstract.sdc,fast,,func)
	$(PYTHON) flow/lib/abstract_outline.py --lef $(ECO_PNR)/abstract/$(TOP).lef --def $(ECO_PNR)/final.def \
	    --macro $(TOP) --out $(ECO_PNR)/$(TOP).lef

$(ECO_PNR)/abstract_shift.sha256: $(ECO_PNR)/final.odb FORCE
	$(call stamp,$@,$< $(PNR_PART)/$(PARTITION).lef $(PARTITION_SHIFT_VIEWS) $(TOP_SHIFT_SDC) $(FLOW_LIB) \
	    flow/$(TOP)/setup.tcl flow/$(TOP)/abstract.tcl)

$(ECO_TOP_SHIFT_VIEWS) &: $(ECO_PNR)/abstract_shift.sha256
	grep -v '^ *set_driving_cell' $(TOP_SHIFT_SDC) > $(ECO_PNR)/abstract_shift.sdc
	$(call pnr_stage,$(ECO_PNR),abstract,,$(ECO_PNR)/abstract_shift.sdc,slow,,shift)
	$(call pnr_stage,$(ECO_PNR),abstract,,$(ECO_PNR)/abstract_shift.sdc,typ,,shift)
	$(call pnr_stage,$(ECO_PNR),abstract,,$(ECO_PNR)/abstract_shift.sdc,fast,,shift)

$(ECO_PNR)/sdc/inputs.sha256: $(ECO_PNR)/final.odb FORCE
	mkdir -p $(@D)
	$(call stamp,$@,$< constraints/$(TOP).func.sdc constraints/$(TOP).shift.sdc $(SIGNOFF_SDC) $(FLOW_LIB) \
	    flow/$(TOP)/setup.tcl flow/$(TOP)/constraints.tcl flow/lib/handoff.tcl $(PARTITION_VIEWS))

$(ECO_SDC) &: $(ECO_PNR)/sdc/inputs.sha256
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    case $$corner in slow) view=$(view_slow);; typ) view=$(view_typ);; fast) view=$(view_fast);; esac; \
	    $(call handoff_session,$(ECO_PNR),constraints,constraints/$(TOP).$$mode.sdc,$$corner,$(ECO_PNR)/sdc/$(TOP).$$mode.$$view.sdc); \
	done; done

$(ECO_PNR)/scan_chains.txt: $(ECO_PNR)/final.odb flow/lib/scan_chains.tcl
	DATABASE=$< OUT=$@ $(PNR) flow/lib/scan_chains.tcl > $(@:.txt=.log) 2>&1 || { tail -n 5 $(@:.txt=.log); exit 1; }
	grep '^scan chains' $(@:.txt=.log)

# The ECO keeps the released top's pins and outline: its fitted LEF must
# equal release 1.0's but for the obstructions, which follow the new cells
# and wires.
eco-handoff: layout abstract-top eco-gds eco-abstract $(ECO_SDC) $(ECO_PNR)/scan_chains.txt $(APPROVED_CELLS) \
    $(call handoff_sdc,$(PARTITION)) $(PNR_PART)/scan_chains.txt
	rm -rf $(ECO_HANDOFF)
	mkdir -p $(ECO_HANDOFF)/$(TOP) $(ECO_HANDOFF)/$(PARTITION) $(ECO_HANDOFF)/approved
	cp $(ECO_PNR)/final.gds $(ECO_HANDOFF)/$(TOP)/$(TOP).gds
	cp $(ECO_PNR)/final.v $(ECO_HANDOFF)/$(TOP)/$(TOP).v
	cp $(ECO_PNR)/final.spef $(ECO_HANDOFF)/$(TOP)/$(TOP).spef
	cp $(ECO_PNR)/$(TOP).lef $(ECO_HANDOFF)/$(TOP)/
	for corner in $(foreach corner,$(HANDOFF_CORNERS),$(view_$(corner))); do \
	    cp $(ECO_PNR)/$(TOP)_$$corner.lib $(ECO_PNR)/$(TOP)_shift_$$corner.lib $(ECO_HANDOFF)/$(TOP)/; \
	done
	cp $(ECO_PNR)/sdc/*.sdc $(ECO_HANDOFF)/$(TOP)/
	cp $(ECO_PNR)/scan_chains.txt $(ECO_HANDOFF)/$(TOP)/$(TOP).scan_chains.txt
	cp $(PNR_PART)/final.gds $(ECO_HANDOFF)/$(PARTITION)/$(PARTITION).gds
	cp $(PNR_PART)/final.v $(ECO_HANDOFF)/$(PARTITION)/$(PARTITION).v
	cp $(PNR_PART)/final.spef $(ECO_HANDOFF)/$(PARTITION)/$(PARTITION).spef
	cp $(PNR_PART)/$(PARTITION).lef $(ECO_HANDOFF)/$(PARTITION)/
	for corner in $(foreach corner,$(HANDOFF_CORNERS),$(view_$(corner))); do \
	    cp $(PNR_PART)/$(PARTITION)_$$corner.lib $(PNR_PART)/$(PARTITION)_shift_$$corner.lib $(ECO_HANDOFF)/$(PARTITION)/; \
	done
	cp $(PNR_PART)/sdc/*.sdc $(ECO_HANDOFF)/$(PARTITION)/
	cp $(PNR_PART)/scan_chains.txt $(ECO_HANDOFF)/$(PARTITION)/$(PARTITION).scan_chains.txt
	cp scripts/approved_cells.py $(APPROVED_CELLS) $(ECO_HANDOFF)/approved/
	cp doc/handoff.rst $(ECO_HANDOFF)/README.rst
	$(PYTHON) scripts/checks/lef_outline.py --lef $(ECO_HANDOFF)/$(TOP)/$(TOP).lef --def $(ECO_PNR)/final.def --macro $(TOP)
	$(PYTHON) scripts/checks/lef_pins.py --released $(PNR_TOP)/$(TOP).lef --changed $(ECO_HANDOFF)/$(TOP)/$(TOP).lef
	$(PYTHON) scripts/handoff_manifest.py --handoff $(ECO_HANDOFF) \
	    --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')" \
	    --signoff-version "$$(signoff --version)" \
	    --level $(PARTITION)=$(BUILD)/signoff/$(PARTITION)/report.json \
	    --source $(PARTITION)=$(PNR_PART)/final.def --source $(PARTITION)=$(PNR_PART)/final.gds \
	    --level $(TOP)=$(ECO_SIGNOFF)/report.json \
	    --source $(TOP)=$(ECO_PNR)/final.def --source $(TOP)=$(ECO_PNR)/final.gds \
	    $(if $(HANDOFF_UNSIGNED),--allow-unsigned)

# Hit counter cases of the testbench, from the patched model. The released
# cases written by the patched model must equal tests/cases/top but for the
# config case's read of 8'h0E, which release 1.1 answers with 16'h001F.
HIT_CASES := tests/cases/hit_counter

.PHONY: eco-hit-cases eco-released-cases

eco-hit-cases: $(ECO_SRC)/applied
	$(PYTHON) tests/gen_hit_cases.py --model $(ECO_SRC)/model --out $(HIT_CASES)

eco-released-cases: $(ECO_SRC)/applied
	$(PYTHON) tests/gen_hit_cases.py --model $(ECO_SRC)/model --released $(ECO)/released_cases

# Picture of the ECO's region: released cells grey, new cells red, the new
# clock leaves blue
ECO_IMAGE := doc/images/$(TOP)_1_1_eco.png
.PHONY: eco-image
eco-image: $(ECO_IMAGE)

$(ECO_IMAGE): $(ECO_PNR)/final.odb scripts/eco_image.py
	$(PYTHON) scripts/eco_image.py --def $(ECO_PNR)/final.def --report $(ECO_PNR)/8_hit.rpt \
	    $(foreach lef,$(PLATFORM_LEF)/sg13g2_stdcell.lef $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,--lef $(lef)) \
	    --clock 'clkbuf_eco_hit_*' --out $@

# Short excerpt of the three sign-off reports of release 1.1
.PHONY: eco-signoff-excerpt
eco-signoff-excerpt:
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/$(PARTITION)/report.json $(BUILD)/signoff/$(TOP)/report.json \
	    $(ECO_SIGNOFF)/report.json --title "Release 1.1 sign-off excerpt" --out runs/signoff_excerpt_1_1.rst

# Synthesis and equivalence runs, which need the folders above
include tools/eco.mk
