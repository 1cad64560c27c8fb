# Release 1.1: the hit counter, an ECO on the released top. The patches in
# eco/ are applied to a copy of the released sources under build/eco/src,
# never to the working tree.

ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := eco/rtl.patch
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
test-eco-checks: test-equiv-eco
	mkdir -p $(ECO_OWN)/tests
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

# Synthesis and equivalence runs, which need the folders above
include tools/eco.mk
