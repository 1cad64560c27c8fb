# Floorplan, power grid, placement and clock trees of both levels.
# Needs PNR from tools/tools.mk: the router's command line, to which the Tcl
# script's path is appended (the session must exit at the script's end).

PNR_DIR := $(BUILD)/pnr
PNR_THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
PARTITION_SHIFT_SDC := constraints/$(PARTITION).shift.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc
PNR_PART := $(PNR_DIR)/$(PARTITION)
PNR_TOP := $(PNR_DIR)/$(TOP)

# The placed partition's netlist, with its scan chains, for equivalence
PARTITION_PLACED_NETLIST := $(PNR_PART)/3_place.v
FLOW_LIB := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/clock.tcl flow/outline.tcl

.PHONY: floorplan floorplan-partition floorplan-top place place-partition place-top \
        abstract-partition check-floorplan check-floorplan-partition check-floorplan-top \
        layout-images signoff-early-partition test-check-floorplan clock-partition clock-top

# stage: level folder, script, netlist, constraints, corner, shift-mode constraints
# A constraint that matches nothing fails the stage.
pnr_log = $(1)/$(2)$(if $(5),_$(5)).log
pnr_stage = test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }; \
    FLOW_DIR=flow BUILD_DIR=$(1) NETLIST=$(3) SDC=$(4) CORNER=$(5) SHIFT_SDC=$(6) DONT_USE=$(DONT_USE) \
    THREADS=$(PNR_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PARTITION_VIEWS=$(PNR_PART) \
    $(PNR) flow/$(notdir $(1))/$(2).tcl > $(pnr_log) 2>&1 || { tail -n 30 $(pnr_log); exit 1; }; \
    ! grep -E '\[WARNING STA-[0-9]+\] .*not found' $(pnr_log)

# partition
floorplan-partition: $(PNR_PART)/2_pdn.odb
place-partition: $(PNR_PART)/3_place.odb

$(PNR_PART)/floorplan.sha256: $(SYNTH_PARTITION) $(DONT_USE) FORCE
	$(call stamp,$@,$(SYNTH_PARTITION) $(PARTITION_SDC) $(DONT_USE) $(FLOW_LIB) \
	    flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/floorplan.tcl)

$(PNR_PART)/1_floorplan.odb: $(PNR_PART)/floorplan.sha256
	$(call pnr_stage,$(PNR_PART),floorplan,$(SYNTH_PARTITION),$(PARTITION_SDC))

$(PNR_PART)/pdn.sha256: $(PNR_PART)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/pdn.tcl)

$(PNR_PART)/2_pdn.odb: $(PNR_PART)/pdn.sha256
	$(call pnr_stage,$(PNR_PART),pdn,,)

$(PNR_PART)/place.sha256: $(PNR_PART)/2_pdn.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/place.tcl flow/$(PARTITION)/scan.tcl)

$(PNR_PART)/3_place.odb: $(PNR_PART)/place.sha256
	$(call pnr_stage,$(PNR_PART),place,,$(PARTITION_SDC))

# Clock tree and hold repair, at the slow and fast corners together
clock-partition: $(PNR_PART)/4_cts.odb

$(PNR_PART)/clock.sha256: $(PNR_PART)/3_place.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/clock.tcl)

$(PNR_PART)/4_cts.odb: $(PNR_PART)/clock.sha256
	$(call pnr_stage,$(PNR_PART),clock,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))

# Abstract for the top: LEF and one timing view a corner, each corner in a
# session of its own, from the partition with its clock tree and estimated
# wires. The routed views replace them once the partition is routed.
PARTITION_VIEWS := $(PNR_PART)/$(PARTITION).lef $(PNR_PART)/$(PARTITION)_slow_1p08V_125C.lib \
    $(PNR_PART)/$(PARTITION)_typ_1p20V_25C.lib $(PNR_PART)/$(PARTITION)_fast_1p32V_m40C.lib
abstract-partition: $(PARTITION_VIEWS)

$(PNR_PART)/abstract.sha256: $(PNR_PART)/4_cts.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/abstract.tcl)

$(PARTITION_VIEWS) &: $(PNR_PART)/abstract.sha256
	grep -v '^ *set_driving_cell' $(PARTITION_SDC) > $(PNR_PART)/abstract.sdc
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract.sdc,slow)
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract.sdc,typ)
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract.sdc,fast)

# top
floorplan-top: $(PNR_TOP)/2_pdn.odb
place-top: $(PNR_TOP)/3_place.odb
floorplan: floorplan-partition floorplan-top
place: place-partition place-top

$(PNR_TOP)/floorplan.sha256: $(SYNTH_TOP) $(PARTITION_VIEWS) $(DONT_USE) FORCE
	$(call stamp,$@,$(SYNTH_TOP) $(TOP_SDC) $(DONT_USE) $(PNR_PART)/$(PARTITION).lef \
	    $(PNR_PART)/$(PARTITION)_slow_1p08V_125C.lib $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl)

$(PNR_TOP)/1_floorplan.odb: $(PNR_TOP)/floorplan.sha256
	$(call pnr_stage,$(PNR_TOP),floorplan,$(SYNTH_TOP),$(TOP_SDC))

$(PNR_TOP)/pdn.sha256: $(PNR_TOP)/1_floorplan.odb FORCE
	$(call stamp,$@,$< $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/pdn.tcl)

$(PNR_TOP)/2_pdn.odb: $(PNR_TOP)/pdn.sha256
	$(call pnr_stage,$(PNR_TOP),pdn,,)

$(PNR_TOP)/place.sha256: $(PNR_TOP)/2_pdn.odb FORCE
	$(call stamp,$@,$< $(TOP_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl \
	    flow/$(TOP)/place.tcl flow/$(TOP)/scan.tcl)

$(PNR_TOP)/3_place.odb: $(PNR_TOP)/place.sha256
	$(call pnr_stage,$(PNR_TOP),place,,$(TOP_SDC))

# Clock trees and hold repair of the top, balanced to the partitions' own
clock-top: $(PNR_TOP)/4_cts.odb

$(PNR_TOP)/clock.sha256: $(PNR_TOP)/3_place.odb FORCE
	$(call stamp,$@,$< $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl)

$(PNR_TOP)/4_cts.odb: $(PNR_TOP)/clock.sha256
	$(call pnr_stage,$(PNR_TOP),clock,,$(TOP_SDC),,$(TOP_SHIFT_SDC))

# The placed design against the floorplan and scan plan
check-floorplan: check-floorplan-partition check-floorplan-top
check-floorplan-partition: $(PNR_PART)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(PARTITION) --def $(PNR_PART)/3_place.def \
	    --floorplan-def $(PNR_PART)/1_floorplan.def --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	    $(foreach lef,$(call macro_lef,$(PARTITION_MACROS)),--lef $(lef)) --flow flow
check-floorplan-top: $(PNR_TOP)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --level $(TOP) --def $(PNR_TOP)/3_place.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach lef,$(call macro_lef,$(TOP_MACROS)),--lef $(lef)) \
	    --lef $(PNR_PART)/$(PARTITION).lef --flow flow

# The check itself: a partition that keeps the plan passes, and one with lane
# 0's memory unmirrored, clk_core high on the east edge and a chain of 401
# flops fails on exactly those three.
CHECK_CASES := tests/cases/check_floorplan
test-check-floorplan:
	$(PYTHON) scripts/check_floorplan.py --level $(PARTITION) --def $(CHECK_CASES)/partition_good.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach lef,$(call macro_lef,$(PARTITION_MACROS)),--lef $(lef))
	! $(PYTHON) scripts/check_floorplan.py --level $(PARTITION) --def $(CHECK_CASES)/partition_bad.def \
	    --lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(foreach lef,$(call macro_lef,$(PARTITION_MACROS)),--lef $(lef)) \
	    > $(BUILD)/check_floorplan_bad.log
	cat $(BUILD)/check_floorplan_bad.log
	test "$$(grep -c '^FAIL' $(BUILD)/check_floorplan_bad.log)" = 3
	grep -q 'pins do not face north' $(BUILD)/check_floorplan_bad.log
	grep -q 'clk_core is not in the lower half' $(BUILD)/check_floorplan_bad.log
	grep -q 'chain 0 holds 401 flops' $(BUILD)/check_floorplan_bad.log

# Pictures of the placed levels. The top's cells are too small to be drawn
# in a picture much under 900 pixels wide.
LAYOUT_IMAGES := doc/images/$(PARTITION)_placed.png doc/images/$(TOP)_placed.png
layout-images: $(LAYOUT_IMAGES)

doc/images/$(PARTITION)_placed.png: $(PNR_PART)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_PART)/3_place.def IMAGE=$@ IMAGE_WIDTH=600 \
	    LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(call macro_lef,$(PARTITION_MACROS))" \
	    $(OPENROAD) -exit scripts/layout_image.tcl > $(PNR_PART)/image.log 2>&1

doc/images/$(TOP)_placed.png: $(PNR_TOP)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_TOP)/3_place.def IMAGE=$@ IMAGE_WIDTH=900 \
	    LEFS="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef" \
	    $(OPENROAD) -exit scripts/layout_image.tcl > $(PNR_TOP)/image.log 2>&1

# Constraints and taps of the placed partition
signoff-early-partition: $(PNR_PART)/3_place.odb
	signoff run signoff/$(PARTITION).toml --early $(PNR_PART)/3_place.def --out $(BUILD)/signoff_early_part
