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

# The placed partition's netlist, with its scan chains and spares, for equivalence
PARTITION_PLACED_NETLIST := $(PNR_PART)/3_spares.v
FLOW_LIB := flow/lib/kit.tcl flow/lib/floorplan.tcl flow/lib/scan.tcl flow/lib/scan_enable.tcl flow/lib/reset_tree.tcl flow/lib/clock.tcl \
    flow/outline.tcl

# The partition's synthesized area, which must fit the frozen outline
PARTITION_AREA ?= $(PNR_DIR)/partition_area.tcl

$(PARTITION_AREA): $(SYNTH_PARTITION) flow/lib/synth_area.py
	$(PYTHON) flow/lib/synth_area.py $(SYNTH_PARTITION) --liberty $(STDCELL_LIB_SLOW) \
	    $(foreach macro,$(PARTITION_MACROS),--macro $(macro)) --out $@

# Routing runs on more threads than the other stages
ROUTE_THREADS ?= 8

# The ECO stage repairs slacks under these margins (ns), 0 when unset
ECO_SETUP_MARGIN ?=
ECO_HOLD_MARGIN ?=
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN
eco_margins = --text "setup margin $(ECO_SETUP_MARGIN), hold margin $(ECO_HOLD_MARGIN)"

# GDS: the routed DEF streamed by KLayout, with the layouts of the cells,
# memories and blocks merged in
KLAYOUT ?= klayout
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef
stream_gds = $(KLAYOUT) -zz -r flow/lib/stream_gds.py -rd top=$(1) -rd def_file=$(2) -rd gds_out=$(3) \
    -rd lyt_file=$(PLATFORM_DIR)/sg13g2.lyt -rd map_file=$(PLATFORM_DIR)/sg13g2.map \
    -rd lef_files="$(KIT_LEFS) $(4)" -rd gds_files="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(5)" \
    > $(3:.gds=_gds.log) 2>&1 || { cat $(3:.gds=_gds.log); exit 1; }; cat $(3:.gds=_gds.log)
macro_gds = $(foreach macro,$(1),$(KIT)/sg13g2_sram/gds/$(macro).gds)

.PHONY: floorplan floorplan-partition floorplan-top place place-partition place-top \
        route-partition gds-partition route-top gds-top routed-images abstract-partition abstract-top \
        check-floorplan check-floorplan-partition check-floorplan-top \
        layout-images signoff-early-partition test-check-floorplan test-outline-fit clock-partition clock-top \
        eco-partition eco-top spares-partition spares-top

# stage: level folder, script, netlist, constraints, corner, shift-mode constraints,
# mode of a timing view. A constraint that matches nothing fails the stage.
pnr_log = $(1)/$(2)$(if $(7),_$(7))$(if $(5),_$(5)).log
pnr_stage = test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }; \
    FLOW_DIR=flow BUILD_DIR=$(1) NETLIST=$(3) SDC=$(4) CORNER=$(5) SHIFT_SDC=$(6) VIEW_MODE=$(7) DONT_USE=$(DONT_USE) \
    THREADS=$(PNR_THREADS) PARTITION_AREA=$(PARTITION_AREA) OUTLINE_FIT_PENDING=$(OUTLINE_FIT_PENDING) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PARTITION_VIEWS=$(PNR_PART) PYTHON=$(PYTHON) \
    $(PNR) flow/$(notdir $(1))/$(2).tcl > $(pnr_log) 2>&1 || { tail -n 30 $(pnr_log); exit 1; }; \
    ! grep -E '\[WARNING STA-[0-9]+\] .*not found' $(pnr_log)

# The outline fit's figure while it stands in the pending list
OUTLINE_FIT_PENDING := $(shell sed -n 's/^outline_fit  *\([0-9.]*\)% .*/\1/p' signoff/pending)

# partition
floorplan-partition: $(PNR_PART)/2_pdn.odb
place-partition: $(PNR_PART)/3_place.odb

$(PNR_PART)/floorplan.sha256: $(SYNTH_PARTITION) $(PARTITION_AREA) $(DONT_USE) FORCE
	$(call stamp,$@,$(SYNTH_PARTITION) $(PARTITION_AREA) $(PARTITION_SDC) $(DONT_USE) $(FLOW_LIB) \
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

# Spare-cell islands
spares-partition: $(PNR_PART)/3_spares.odb

$(PNR_PART)/spares.sha256: $(PNR_PART)/3_place.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(FLOW_LIB) flow/lib/spares.tcl flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/spares.tcl)

$(PNR_PART)/3_spares.odb: $(PNR_PART)/spares.sha256
	$(call pnr_stage,$(PNR_PART),spares,,$(PARTITION_SDC))

# Clock tree and hold repair, at the slow and fast corners together
clock-partition: $(PNR_PART)/4_cts.odb

$(PNR_PART)/clock.sha256: $(PNR_PART)/3_spares.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/clock.tcl)

$(PNR_PART)/4_cts.odb: $(PNR_PART)/clock.sha256
	$(call pnr_stage,$(PNR_PART),clock,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))

# Global route with repair, antennas and fill, then detailed route, the ECO
# on extracted wires and the final database
route-partition: $(PNR_PART)/final.odb
gds-partition: $(PNR_PART)/final.gds
$(PNR_PART)/5_grt.odb $(PNR_PART)/6_route.odb $(PNR_PART)/7_eco.odb $(PNR_PART)/final.odb: private PNR_THREADS = $(ROUTE_THREADS)

$(PNR_PART)/groute.sha256: $(PNR_PART)/4_cts.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/groute.tcl)

$(PNR_PART)/5_grt.odb: $(PNR_PART)/groute.sha256
	$(call pnr_stage,$(PNR_PART),groute,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))

$(PNR_PART)/droute.sha256: $(PNR_PART)/5_grt.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/droute.tcl)

$(PNR_PART)/6_route.odb: $(PNR_PART)/droute.sha256
	$(call pnr_stage,$(PNR_PART),droute,,$(PARTITION_SDC))

# ECO on extracted wires, then the approved list on the netlist it writes
eco-partition: $(PNR_PART)/7_eco.odb

$(PNR_PART)/eco.sha256: $(PNR_PART)/6_route.odb $(APPROVED_CELLS) FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/lib/eco.tcl flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/eco.tcl $(APPROVED_CELLS) $(DONT_USE) scripts/check_approved.py) $(eco_margins)

$(PNR_PART)/7_eco.odb: $(PNR_PART)/eco.sha256
	$(call pnr_stage,$(PNR_PART),eco,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))
	$(call check_approved,$(PNR_PART)/7_eco.v)

$(PNR_PART)/final.sha256: $(PNR_PART)/7_eco.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl \
	    flow/$(PARTITION)/final.tcl)

$(PNR_PART)/final.odb: $(PNR_PART)/final.sha256
	$(call pnr_stage,$(PNR_PART),final,,$(PARTITION_SDC),,$(PARTITION_SHIFT_SDC))

$(PNR_PART)/final.gds: $(PNR_PART)/final.odb flow/lib/stream_gds.py
	$(call stream_gds,$(PARTITION),$(PNR_PART)/final.def,$@,$(call macro_lef,$(PARTITION_MACROS)),$(call macro_gds,$(PARTITION_MACROS)))

# Abstract for the top: LEF and one timing view a mode and corner, each in a
# session of its own, from the routed partition. The top's layout reads the
# functional views. The shift views serve the hand-off.
PARTITION_VIEWS := $(PNR_PART)/$(PARTITION).lef $(PNR_PART)/$(PARTITION)_slow_1p08V_125C.lib \
    $(PNR_PART)/$(PARTITION)_typ_1p20V_25C.lib $(PNR_PART)/$(PARTITION)_fast_1p32V_m40C.lib
PARTITION_SHIFT_VIEWS := $(PNR_PART)/$(PARTITION)_shift_slow_1p08V_125C.lib \
    $(PNR_PART)/$(PARTITION)_shift_typ_1p20V_25C.lib $(PNR_PART)/$(PARTITION)_shift_fast_1p32V_m40C.lib
abstract-partition: $(PARTITION_VIEWS) $(PARTITION_SHIFT_VIEWS)

$(PNR_PART)/abstract.sha256: $(PNR_PART)/final.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/abstract.tcl)

$(PARTITION_VIEWS) &: $(PNR_PART)/abstract.sha256
	grep -v '^ *set_driving_cell' $(PARTITION_SDC) > $(PNR_PART)/abstract.sdc
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract.sdc,slow,,func)
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract.sdc,typ,,func)
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract.sdc,fast,,func)

$(PNR_PART)/abstract_shift.sha256: $(PNR_PART)/final.odb FORCE
	$(call stamp,$@,$< $(PARTITION_SHIFT_SDC) $(FLOW_LIB) flow/$(PARTITION)/setup.tcl flow/$(PARTITION)/abstract.tcl)

$(PARTITION_SHIFT_VIEWS) &: $(PNR_PART)/abstract_shift.sha256
	grep -v '^ *set_driving_cell' $(PARTITION_SHIFT_SDC) > $(PNR_PART)/abstract_shift.sdc
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract_shift.sdc,slow,,shift)
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract_shift.sdc,typ,,shift)
	$(call pnr_stage,$(PNR_PART),abstract,,$(PNR_PART)/abstract_shift.sdc,fast,,shift)

# top
# Every stage of the top reads the partition's views, so each stamp holds them.
floorplan-top: $(PNR_TOP)/2_pdn.odb
place-top: $(PNR_TOP)/3_place.odb
floorplan: floorplan-partition floorplan-top
place: place-partition place-top

$(PNR_TOP)/floorplan.sha256: $(SYNTH_TOP) $(PARTITION_VIEWS) $(DONT_USE) FORCE
	$(call stamp,$@,$(SYNTH_TOP) $(TOP_SDC) $(DONT_USE) $(PNR_PART)/$(PARTITION).lef \
	    $(PNR_PART)/$(PARTITION)_slow_1p08V_125C.lib $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/floorplan.tcl)

$(PNR_TOP)/1_floorplan.odb: $(PNR_TOP)/floorplan.sha256
	$(call pnr_stage,$(PNR_TOP),floorplan,$(SYNTH_TOP),$(TOP_SDC))

$(PNR_TOP)/pdn.sha256: $(PNR_TOP)/1_floorplan.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/pdn.tcl)

$(PNR_TOP)/2_pdn.odb: $(PNR_TOP)/pdn.sha256
	$(call pnr_stage,$(PNR_TOP),pdn,,)

$(PNR_TOP)/place.sha256: $(PNR_TOP)/2_pdn.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl \
	    flow/$(TOP)/place.tcl flow/$(TOP)/scan.tcl)

$(PNR_TOP)/3_place.odb: $(PNR_TOP)/place.sha256
	$(call pnr_stage,$(PNR_TOP),place,,$(TOP_SDC))

# Spare-cell islands
spares-top: $(PNR_TOP)/3_spares.odb

$(PNR_TOP)/spares.sha256: $(PNR_TOP)/3_place.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/lib/spares.tcl flow/$(TOP)/setup.tcl \
	    flow/$(TOP)/spares.tcl)

$(PNR_TOP)/3_spares.odb: $(PNR_TOP)/spares.sha256
	$(call pnr_stage,$(PNR_TOP),spares,,$(TOP_SDC))

# Clock trees and hold repair of the top, balanced to the partitions' own
clock-top: $(PNR_TOP)/4_cts.odb

$(PNR_TOP)/clock.sha256: $(PNR_TOP)/3_spares.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/clock.tcl)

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

# The frozen outline's fit: the synthesized partition fits, at the figure
# of its pending row while it has one, and one 5% larger stops the
# floorplan.
test-outline-fit: $(PARTITION_AREA)
	printf 'source flow/outline.tcl\ncheck_partition_fit $$::env(AREA)\n' > $(BUILD)/outline_fit.tcl
	OUTLINE_FIT_PENDING=$(OUTLINE_FIT_PENDING) AREA=$(PARTITION_AREA) tclsh $(BUILD)/outline_fit.tcl
	awk '/^set partition_synth_area/ {printf "set partition_synth_area %.1f\n", $$3 * 1.05; next} {print}' \
	    $(PARTITION_AREA) > $(BUILD)/partition_area_105.tcl
	! OUTLINE_FIT_PENDING=$(OUTLINE_FIT_PENDING) AREA=$(BUILD)/partition_area_105.tcl tclsh $(BUILD)/outline_fit.tcl \
	    > $(BUILD)/outline_fit_bad.log 2>&1
	head -n 2 $(BUILD)/outline_fit_bad.log
	grep -q 'the outline is frozen and does not grow' $(BUILD)/outline_fit_bad.log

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

# Constraints and taps of the placed partition, spares included
signoff-early-partition: $(PNR_PART)/3_spares.odb
	signoff run signoff/$(PARTITION).toml --early $(PNR_PART)/3_spares.def --out $(BUILD)/signoff_early_part

# Routing of the top, as the partition's, with the partition's GDS merged
# into the top's
route-top: $(PNR_TOP)/final.odb
gds-top: $(PNR_TOP)/final.gds
$(PNR_TOP)/5_grt.odb $(PNR_TOP)/6_route.odb $(PNR_TOP)/7_eco.odb $(PNR_TOP)/final.odb: private PNR_THREADS = $(ROUTE_THREADS)

$(PNR_TOP)/groute.sha256: $(PNR_TOP)/4_cts.odb FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl \
	    flow/$(TOP)/groute.tcl)

$(PNR_TOP)/5_grt.odb: $(PNR_TOP)/groute.sha256
	$(call pnr_stage,$(PNR_TOP),groute,,$(TOP_SDC),,$(TOP_SHIFT_SDC))

$(PNR_TOP)/droute.sha256: $(PNR_TOP)/5_grt.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/droute.tcl)

$(PNR_TOP)/6_route.odb: $(PNR_TOP)/droute.sha256
	$(call pnr_stage,$(PNR_TOP),droute,,$(TOP_SDC))

eco-top: $(PNR_TOP)/7_eco.odb

$(PNR_TOP)/eco.sha256: $(PNR_TOP)/6_route.odb $(APPROVED_CELLS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/lib/eco.tcl flow/$(TOP)/setup.tcl \
	    flow/$(TOP)/eco.tcl $(APPROVED_CELLS) $(DONT_USE) scripts/check_approved.py) $(eco_margins)

$(PNR_TOP)/7_eco.odb: $(PNR_TOP)/eco.sha256
	$(call pnr_stage,$(PNR_TOP),eco,,$(TOP_SDC),,$(TOP_SHIFT_SDC))
	$(call check_approved,$(PNR_TOP)/7_eco.v)

$(PNR_TOP)/final.sha256: $(PNR_TOP)/7_eco.odb $(PARTITION_VIEWS) FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(TOP_SHIFT_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/final.tcl)

$(PNR_TOP)/final.odb: $(PNR_TOP)/final.sha256
	$(call pnr_stage,$(PNR_TOP),final,,$(TOP_SDC),,$(TOP_SHIFT_SDC))

$(PNR_TOP)/final.gds: $(PNR_TOP)/final.odb $(PNR_PART)/final.gds flow/lib/stream_gds.py
	$(call stream_gds,$(TOP),$(PNR_TOP)/final.def,$@,$(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef,$(call macro_gds,$(TOP_MACROS) $(PARTITION_MACROS)) $(PNR_PART)/final.gds)

# Trials of the ECO's repair path, on a copy of a level's routed database
# in build/eco_trial. The trial builds nothing else, so that margins given
# on make's command line (ECO_HOLD_MARGIN=0.12, say) never reach the
# layout's own stages. ECO_WEAKEN=paths or clock first weakens the
# partition's copy (tests/cases/eco/weaken.tcl).
ECO_TRIAL_LEVEL ?= $(PARTITION)
ECO_WEAKEN ?=
ECO_TRIAL := $(BUILD)/eco_trial/$(ECO_TRIAL_LEVEL)
.PHONY: eco-trial
eco-trial: private PNR_THREADS = $(ROUTE_THREADS)
eco-trial:
	test -f $(PNR_DIR)/$(ECO_TRIAL_LEVEL)/6_route.odb -a -f $(APPROVED_CELLS)
	rm -rf $(ECO_TRIAL)
	mkdir -p $(ECO_TRIAL)
	cp $(PNR_DIR)/$(ECO_TRIAL_LEVEL)/6_route_drc.rpt $(ECO_TRIAL)/
ifeq ($(ECO_WEAKEN),)
	cp $(PNR_DIR)/$(ECO_TRIAL_LEVEL)/6_route.odb $(ECO_TRIAL)/
else
	test "$(ECO_TRIAL_LEVEL)" = "$(PARTITION)"
	SOURCE_DB=$(PNR_PART)/6_route.odb WEAKEN=$(ECO_WEAKEN) FLOW_DIR=flow BUILD_DIR=$(ECO_TRIAL) \
	    SDC=$(PARTITION_SDC) DONT_USE=$(DONT_USE) THREADS=$(PNR_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    $(PNR) tests/cases/eco/weaken.tcl > $(ECO_TRIAL)/weaken.log 2>&1 || { tail -n 30 $(ECO_TRIAL)/weaken.log; exit 1; }
	grep -c '^weakened' $(ECO_TRIAL)/weaken.log
endif
	$(call pnr_stage,$(ECO_TRIAL),eco,,constraints/$(ECO_TRIAL_LEVEL).func.sdc,,constraints/$(ECO_TRIAL_LEVEL).shift.sdc)
	$(call check_approved,$(ECO_TRIAL)/7_eco.v)
	sed -n '1,/^fill/p' $(ECO_TRIAL)/7_eco.rpt

# Pictures of the routed levels
ROUTED_IMAGES := doc/images/$(PARTITION)_routed.png doc/images/$(TOP)_routed.png
routed-images: $(ROUTED_IMAGES)

doc/images/$(PARTITION)_routed.png: $(PNR_PART)/final.odb
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_PART)/final.def IMAGE=$@ IMAGE_WIDTH=600 \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(PARTITION_MACROS))" \
	    $(OPENROAD) -exit flow/lib/routed_image.tcl > $(PNR_PART)/routed_image.log 2>&1

doc/images/$(TOP)_routed.png: $(PNR_TOP)/final_trimmed.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ IMAGE_WIDTH=900 \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef" \
	    $(OPENROAD) -exit flow/lib/routed_image.tcl > $(PNR_TOP)/routed_image.log 2>&1

# Pictures of the spare islands on the routed levels, the other cells left out
SPARE_IMAGES := doc/images/$(PARTITION)_spares.png doc/images/$(TOP)_spares.png
.PHONY: spare-images
spare-images: $(SPARE_IMAGES)

doc/images/$(PARTITION)_spares.png: $(PNR_PART)/final.odb flow/lib/spare_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_PART)/final.def IMAGE=$@ IMAGE_WIDTH=900 \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(PARTITION_MACROS))" \
	    $(OPENROAD) -exit flow/lib/spare_image.tcl > $(PNR_PART)/spare_image.log 2>&1

doc/images/$(TOP)_spares.png: $(PNR_TOP)/final.odb flow/lib/spare_image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_TOP)/final.def IMAGE=$@ IMAGE_WIDTH=900 \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef" \
	    $(OPENROAD) -exit flow/lib/spare_image.tcl > $(PNR_TOP)/spare_image.log 2>&1

# The reset trees of each level as routed, the rest of the cells and wires
# left out
RESET_IMAGES := doc/images/$(PARTITION)_reset_tree.png doc/images/$(TOP)_reset_tree.png
.PHONY: reset-images
reset-images: $(RESET_IMAGES)

doc/images/$(PARTITION)_reset_tree.png: $(PNR_PART)/final.odb flow/lib/reset_image.tcl flow/lib/reset_tree.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_PART)/final.def IMAGE=$@ IMAGE_WIDTH=900 LIBERTY=$(STDCELL_LIB_SLOW) \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(PARTITION_MACROS))" \
	    $(OPENROAD) -exit flow/lib/reset_image.tcl > $(PNR_PART)/reset_image.log 2>&1

doc/images/$(TOP)_reset_tree.png: $(PNR_TOP)/final.odb flow/lib/reset_image.tcl flow/lib/reset_tree.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(PNR_TOP)/final.def IMAGE=$@ IMAGE_WIDTH=900 LIBERTY=$(STDCELL_LIB_SLOW) \
	    LEFS="$(KIT_LEFS) $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef" \
	    $(OPENROAD) -exit flow/lib/reset_image.tcl > $(PNR_TOP)/reset_image.log 2>&1

# The top's own abstract and timing views, for the hand-off. The writer's
# LEF blocks the whole bounding box, so it is fitted to the L afterwards:
# obstructions clipped to the outline, the outline as an OVERLAP shape.
TOP_VIEWS := $(PNR_TOP)/$(TOP).lef $(PNR_TOP)/$(TOP)_slow_1p08V_125C.lib \
    $(PNR_TOP)/$(TOP)_typ_1p20V_25C.lib $(PNR_TOP)/$(TOP)_fast_1p32V_m40C.lib
TOP_SHIFT_VIEWS := $(PNR_TOP)/$(TOP)_shift_slow_1p08V_125C.lib \
    $(PNR_TOP)/$(TOP)_shift_typ_1p20V_25C.lib $(PNR_TOP)/$(TOP)_shift_fast_1p32V_m40C.lib
abstract-top: $(TOP_VIEWS) $(TOP_SHIFT_VIEWS)

$(PNR_TOP)/abstract.sha256: $(PNR_TOP)/final.odb FORCE
	$(call stamp,$@,$< $(PARTITION_VIEWS) $(TOP_SDC) $(FLOW_LIB) flow/$(TOP)/setup.tcl flow/$(TOP)/abstract.tcl \
	    flow/lib/abstract_outline.py flow/lib/outline.py)

$(TOP_VIEWS) &: $(PNR_TOP)/abstract.sha256
	grep -v '^ *set_driving_cell' $(TOP_SDC) > $(PNR_TOP)/abstract.sdc
	$(call pnr_stage,$(PNR_TOP),abstract,,$(PNR_TOP)/abstract.sdc,slow,,func)
	$(call pnr_stage,$(PNR_TOP),abstract,,$(PNR_TOP)/abstract.sdc,typ,,func)
	$(call pnr_stage,$(PNR_TOP),abstract,,$(PNR_TOP)/abstract.sdc,fast,,func)
	$(PYTHON) flow/lib/abstract_outline.py --lef $(PNR_TOP)/abstract/$(TOP).lef --def $(PNR_TOP)/final.def \
	    --macro $(TOP) --out $(PNR_TOP)/$(TOP).lef

$(PNR_TOP)/abstract_shift.sha256: $(PNR_TOP)/final.odb FORCE
	$(call stamp,$@,$< $(PNR_PART)/$(PARTITION).lef $(PARTITION_SHIFT_VIEWS) $(TOP_SHIFT_SDC) $(FLOW_LIB) \
	    flow/$(TOP)/setup.tcl flow/$(TOP)/abstract.tcl)

$(TOP_SHIFT_VIEWS) &: $(PNR_TOP)/abstract_shift.sha256
	grep -v '^ *set_driving_cell' $(TOP_SHIFT_SDC) > $(PNR_TOP)/abstract_shift.sdc
	$(call pnr_stage,$(PNR_TOP),abstract,,$(PNR_TOP)/abstract_shift.sdc,slow,,shift)
	$(call pnr_stage,$(PNR_TOP),abstract,,$(PNR_TOP)/abstract_shift.sdc,typ,,shift)
	$(call pnr_stage,$(PNR_TOP),abstract,,$(PNR_TOP)/abstract_shift.sdc,fast,,shift)

# Sign-off of every level, from synthesis to GDS, then the project's own
# checks. Each step runs even when one before it fails, and the target
# fails at the end if any did.
.PHONY: layout signoff handoff
layout: route-partition gds-partition abstract-partition route-top gds-top fill-partition fill-top

# SIGNOFF_FLAGS=--record writes the runs' figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff: layout
	status=0; \
	signoff run $(SIGNOFF_FLAGS) signoff/$(PARTITION).toml || status=1; \
	signoff run $(SIGNOFF_FLAGS) signoff/$(TOP).toml || status=1; \
	$(MAKE) -k own-checks || status=1; \
	exit $$status

# Short excerpt of both levels' last sign-off reports for the run records
SIGNOFF_EXCERPT ?= runs/signoff_excerpt_1_7.rst
SIGNOFF_EXCERPT_TITLE ?= Release 1.7 sign-off excerpt
.PHONY: signoff-excerpt
signoff-excerpt:
	$(PYTHON) scripts/signoff_excerpt.py $(BUILD)/signoff/$(PARTITION)/report.json $(BUILD)/signoff/$(TOP)/report.json \
	    --title "$(SIGNOFF_EXCERPT_TITLE)" --out $(SIGNOFF_EXCERPT)

# Hand-off of both levels: GDS, LEF, Liberty views, netlist, SPEF, the
# constraints of each mode and corner, the scan chains, and the approved
# cell list with its script. Only a layout that its last sign-off run in
# this build passed is handed off; HANDOFF_UNSIGNED=1 writes the folder
# anyway, and its manifest says so.
HANDOFF := $(BUILD)/handoff
HANDOFF_UNSIGNED ?=
HANDOFF_CORNERS := slow typ fast
view_slow := slow_1p08V_125C
view_typ := typ_1p20V_25C
view_fast := fast_1p32V_m40C

# Constraints that a plain timing session reads: the project's own, read
# on the final layout at one corner and written out by the timer, so that
# each port budget names the register that the constraints picked there.
# session: level folder, script, constraints, corner, output
handoff_session = test -n "$(PNR)" || { echo "PNR is not set"; exit 1; }; \
    FLOW_DIR=flow BUILD_DIR=$(1) SDC=$(3) CORNER=$(4) OUT=$(5) THREADS=$(PNR_THREADS) PDK_ROOT=$(PDK_ROOT) \
    FLOW_HOME=$(FLOW_HOME) PARTITION_VIEWS=$(PNR_PART) $(PNR) flow/$(notdir $(1))/$(2).tcl > $(5).log 2>&1 \
    || { tail -n 30 $(5).log; exit 1; }; ! grep -E '\[WARNING STA-[0-9]+\] .*not found' $(5).log

handoff_sdc = $(foreach mode,func shift,$(foreach corner,$(HANDOFF_CORNERS),$(PNR_DIR)/$(1)/sdc/$(1).$(mode).$(view_$(corner)).sdc))

define handoff_constraints
$(PNR_DIR)/$(1)/sdc/inputs.sha256: $(PNR_DIR)/$(1)/final.odb FORCE
	$$(call stamp,$$@,$$< constraints/$(1).func.sdc constraints/$(1).shift.sdc $(SIGNOFF_SDC) $(FLOW_LIB) \
	    flow/$(1)/setup.tcl flow/$(1)/constraints.tcl flow/lib/handoff.tcl $(2))

$(call handoff_sdc,$(1)) &: $(PNR_DIR)/$(1)/sdc/inputs.sha256
	for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	    case $$$$corner in slow) view=$(view_slow);; typ) view=$(view_typ);; fast) view=$(view_fast);; esac; \
	    $$(call handoff_session,$(PNR_DIR)/$(1),constraints,constraints/$(1).$$$$mode.sdc,$$$$corner,$(PNR_DIR)/$(1)/sdc/$(1).$$$$mode.$$$$view.sdc); \
	done; done
endef

$(eval $(call handoff_constraints,$(PARTITION),))
$(eval $(call handoff_constraints,$(TOP),$(PARTITION_VIEWS)))

# Scan chains in shift order, traced on each final layout
$(PNR_DIR)/%/scan_chains.txt: $(PNR_DIR)/%/final.odb flow/lib/scan_chains.tcl
	DATABASE=$< OUT=$@ $(PNR) flow/lib/scan_chains.tcl > $(@:.txt=.log) 2>&1 || { tail -n 5 $(@:.txt=.log); exit 1; }
	grep '^scan chains' $(@:.txt=.log)

# The layout that sign-off reads: the top's without the fillers of its
# empty hub (mk/fill.mk)
final_def_$(PARTITION) := $(PNR_PART)/final.def
final_def_$(TOP) := $(PNR_TOP)/final_trimmed.def
final_netlist_$(PARTITION) := $(PNR_PART)/final.v
final_netlist_$(TOP) := $(PNR_TOP)/final_trimmed.v

# A level's report counts only if it judged this layout's DEF and GDS
HANDOFF_SIGNOFF := $(foreach level,$(PARTITION) $(TOP),--level $(level)=$(BUILD)/signoff/$(level)/report.json \
    --source $(level)=$(final_def_$(level)) --source $(level)=$(PNR_DIR)/$(level)/final_filled.gds)

HANDOFF_INPUTS := $(call handoff_sdc,$(PARTITION)) $(call handoff_sdc,$(TOP)) \
    $(PNR_PART)/scan_chains.txt $(PNR_TOP)/scan_chains.txt $(APPROVED_CELLS)

handoff: layout abstract-top lef-fill $(HANDOFF_INPUTS)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/$(PARTITION) $(HANDOFF)/$(TOP) $(HANDOFF)/approved
	for level in $(PARTITION) $(TOP); do \
	    cp $(PNR_DIR)/$$level/final_filled.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $(PNR_DIR)/$$level/final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp $(PNR_DIR)/$$level/filled/$$level.lef $(HANDOFF)/$$level/; \
	    for corner in $(foreach corner,$(HANDOFF_CORNERS),$(view_$(corner))); do \
	        cp $(PNR_DIR)/$$level/$${level}_$$corner.lib $(PNR_DIR)/$$level/$${level}_shift_$$corner.lib $(HANDOFF)/$$level/; \
	    done; \
	    cp $(PNR_DIR)/$$level/sdc/*.sdc $(HANDOFF)/$$level/; \
	    cp $(PNR_DIR)/$$level/scan_chains.txt $(HANDOFF)/$$level/$$level.scan_chains.txt; \
	done
	cp $(final_netlist_$(PARTITION)) $(HANDOFF)/$(PARTITION)/$(PARTITION).v
	cp $(final_netlist_$(TOP)) $(HANDOFF)/$(TOP)/$(TOP).v
	cp scripts/approved_cells.py $(APPROVED_CELLS) $(HANDOFF)/approved/
	cp doc/handoff.rst $(HANDOFF)/README.rst
	$(PYTHON) scripts/checks/lef_outline.py --lef $(HANDOFF)/$(TOP)/$(TOP).lef --def $(PNR_TOP)/final.def --macro $(TOP)
	$(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE) --changed $(HANDOFF)/$(TOP)/$(TOP).lef
	$(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE_PARTITION) --changed $(HANDOFF)/$(PARTITION)/$(PARTITION).lef \
	    $(foreach pin,$(LEF_ADDED_PARTITION),--added $(pin))
	$(call lef_fill_check,$(HANDOFF)/$(PARTITION)/$(PARTITION).lef,$(HANDOFF)/$(PARTITION)/$(PARTITION).gds,--lanes $(STRAP_LANES))
	$(call lef_fill_check,$(HANDOFF)/$(TOP)/$(TOP).lef,$(HANDOFF)/$(TOP)/$(TOP).gds)
	$(PYTHON) scripts/handoff_manifest.py --handoff $(HANDOFF) \
	    --commit "$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ' with uncommitted changes')" \
	    --signoff-version "$$(signoff --version)" \
	    $(HANDOFF_SIGNOFF) $(if $(HANDOFF_UNSIGNED),--allow-unsigned)

# The top timed in a plain OpenSTA session from the hand-off folder and the
# kit alone, each mode at the slow and fast corners, one a session
STA ?= sta
HANDOFF_TIMING := $(HANDOFF)/timing
.PHONY: handoff-timing
handoff-timing:
	test -f $(HANDOFF)/MANIFEST.txt || { echo "no hand-off in $(HANDOFF): run make handoff first"; exit 1; }
	mkdir -p $(HANDOFF_TIMING)
	status=0; for mode in func shift; do for corner in $(view_slow) $(view_fast); do \
	    HANDOFF=$(HANDOFF) KIT=$(KIT) MODE=$$mode CORNER=$$corner REPORT=$(HANDOFF_TIMING)/$$mode.$$corner.rpt \
	        $(STA) -no_init -no_splash -exit -threads $(PNR_THREADS) scripts/handoff_timing.tcl \
	        > $(HANDOFF_TIMING)/$$mode.$$corner.log 2>&1 || status=1; \
	    grep -E '^(handoff timing|FAIL|Error)' $(HANDOFF_TIMING)/$$mode.$$corner.log || status=1; \
	done; done; exit $$status
