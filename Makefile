# Laholm-TPG build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

PYTHON ?= python3
BUILD := build

# kit
PDK_ROOT ?= /opt/pdk
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STDCELL_LIB_SLOW := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
STDCELL_LIB_TYP := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
STDCELL_LIB_FAST := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
STDCELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
macro_lib_slow = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
macro_lef = $(foreach macro,$(1),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# approved cell list
APPROVED_DIR := $(BUILD)/approved
APPROVED_CELLS := $(APPROVED_DIR)/cells.txt
DONT_USE := $(APPROVED_DIR)/dont_use.txt

# levels
PARTITION := tpg_partition
TOP := laholm_tpg
PARTITION_MACROS := RM_IHPSG13_1P_64x64_c2_bm_bist
TOP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
PARTITION_SDC := constraints/$(PARTITION).func.sdc
TOP_SDC := constraints/$(TOP).func.sdc

# Synthesis reads rtl/ as committed at RTL_REV, so that edits in progress never
# reach a netlist; RTL_REV= reads the working tree instead.
RTL_REV ?= HEAD
RTL_DIR := $(if $(RTL_REV),$(BUILD)/synth/rtl,rtl)

# An empty TAIL_LEN keeps the RTL's own value; the tail table sweeps it.
TAIL_LEN ?=
TAIL_LENS := 4 5 6 7
SYNTH_THREADS ?= 4

SYNTH_PARTITION := $(BUILD)/synth/$(PARTITION)/synth.v
SYNTH_TOP := $(BUILD)/synth/$(TOP)/synth.v
SYNTH_TAIL := $(foreach length,$(TAIL_LENS),$(BUILD)/synth/tail/$(length)/synth.v)

.PHONY: FORCE synth synth-partition synth-top synth-tail-table approved-cells check-approved counts

FORCE:

# A step's stamp holds the hashes of its inputs and changes only with them, so
# steps are redone when content changes, never for a date alone.
stamp = $(PYTHON) scripts/stamp.py $(1) $(2)

# approved cell list, rebuilt from the installed library
approved-cells: $(APPROVED_CELLS)

$(APPROVED_DIR)/inputs.sha256: FORCE
	$(call stamp,$@,scripts/approved_cells.py $(STDCELL_LIB_SLOW) $(STDCELL_LIB_TYP) $(STDCELL_LIB_FAST))

$(APPROVED_CELLS) $(DONT_USE) &: $(APPROVED_DIR)/inputs.sha256
	$(PYTHON) scripts/approved_cells.py --liberty $(STDCELL_LIB_SLOW) --liberty $(STDCELL_LIB_TYP) \
	    --liberty $(STDCELL_LIB_FAST) --cells $(APPROVED_CELLS) --dont-use $(DONT_USE)

# every instance of a netlist on the list, macros and the partition aside
NETLIST ?= $(SYNTH_PARTITION)
ALL_MACROS := $(PARTITION_MACROS) $(TOP_MACROS) $(PARTITION)
check_approved = $(PYTHON) scripts/check_approved.py $(1) --cells $(APPROVED_CELLS) --dont-use $(DONT_USE) \
    $(foreach macro,$(ALL_MACROS),--macro $(macro))
check-approved: $(APPROVED_CELLS)
	$(call check_approved,$(NETLIST))

# RTL as committed
RTL_REVISION := $(BUILD)/synth/rtl.revision
$(RTL_REVISION): FORCE
ifneq ($(RTL_REV),)
	rm -rf $(RTL_DIR)
	mkdir -p $(RTL_DIR)
	git archive $(RTL_REV) rtl | tar -x -C $(RTL_DIR) --strip-components=1
	git log -1 --format=%H $(RTL_REV) -- rtl > $@
else
	mkdir -p $(@D)
	echo "working tree" > $@
endif

# synthesis
synth: synth-partition synth-top
synth-partition: $(SYNTH_PARTITION) $(APPROVED_CELLS)
	$(call check_approved,$<)
synth-top: $(SYNTH_TOP) $(APPROVED_CELLS)
	$(call check_approved,$<)

counts: $(SYNTH_PARTITION) $(SYNTH_TOP)
	$(PYTHON) scripts/cell_counts.py $(PARTITION)=$(SYNTH_PARTITION) $(TOP)=$(SYNTH_TOP) \
	    --liberty $(STDCELL_LIB_SLOW) $(foreach macro,$(ALL_MACROS),--macro $(macro))

# The partition is synthesized at each tail length, and the top once, to size the chip.
synth-tail-table: $(BUILD)/synth/tail/table.rst
	cat $<

# Layout adds the clock tree, SRAM-pin hold repair and ties: the plan's
# allowance is 1,800 cells a partition and 1,500 at the top.
$(BUILD)/synth/tail/inputs.sha256: $(SYNTH_TAIL) $(SYNTH_TOP) FORCE
	$(call stamp,$@,$(SYNTH_TAIL) $(SYNTH_TOP) scripts/tail_table.py scripts/cell_counts.py scripts/check_approved.py)

$(BUILD)/synth/tail/table.rst: $(BUILD)/synth/tail/inputs.sha256
	$(PYTHON) scripts/tail_table.py $(foreach length,$(TAIL_LENS),$(length)=$(BUILD)/synth/tail/$(length)/synth.v) \
	    --top $(SYNTH_TOP) --partition-added 1800 --top-added 1500 --liberty $(STDCELL_LIB_SLOW) \
	    $(foreach macro,$(ALL_MACROS),--macro $(macro)) > $@

include tools/tools.mk
-include flow/flow.mk
# The build's parts, one makefile each, in mk/
BUILD_PARTS := trial checks reset_pattern scan_en fill saturation gds_layers notch_windows window_density strap_lanes lef_fill reset_tree reset_assertion compare_def ci power proofs resetproofs eco_tests proofs_mask
include $(foreach part,$(BUILD_PARTS),mk/$(part).mk)

# Regression cases of the testbench, written from the model, and their own
# check: the cases pass and the bad copy fails
.PHONY: regress-cases test-regress-cases
regress-cases:
	$(PYTHON) tests/gen_regress_cases.py
test-regress-cases:
	sh tests/run_regress.sh

# Every window at its upper latency bound under a full queue, on the model:
# the sweep passes, and fails at release 1.6's bound
.PHONY: test-frame-path-bound-sweep
test-frame-path-bound-sweep:
	mkdir -p $(BUILD)
	$(PYTHON) tests/unit/frame_path_bound_sweep.py --jobs 4 | tee $(BUILD)/frame_path_bound_sweep.log
	! $(PYTHON) tests/unit/frame_path_bound_sweep.py --jobs 4 --old-bound > $(BUILD)/frame_path_bound_sweep_old.log
	tail -n 2 $(BUILD)/frame_path_bound_sweep_old.log
	grep -q '^BOUND SWEEP FAIL' $(BUILD)/frame_path_bound_sweep_old.log

# The mark error case, from the model, and its own check: the case passes
# and its bad copy fails
.PHONY: mark-cases test-mark-cases
mark-cases:
	$(PYTHON) tests/gen_mark_cases.py
test-mark-cases:
	sh tests/run_mark_errors.sh
