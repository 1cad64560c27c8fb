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
include tools/eco.mk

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
