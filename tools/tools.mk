# Command lines of the synthesis (gatesyn), equivalence (eqcheck) and layout (laypnr) tools

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
GATESYN_VERSION := $(shell $(GATESYN) --version 2>/dev/null)
EQCHECK_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)
SIGNOFF_SDC := /opt/signoff/sdc.tcl

# the router's session for one flow script, which ends with the script
PNR ?= $(LAYPNR) -no_init -no_splash -exit -threads $(PNR_THREADS)

# synthesis of one run: folder, top, constraints, macros, black boxes, parameters,
# and for a source other than the released RTL its folder and the file that marks it ready
define synth_run
$(1)/inputs.sha256: $(or $(8),$(RTL_REVISION)) $(APPROVED_CELLS) FORCE
	test -n "$(GATESYN_VERSION)"
	$$(call stamp,$$@,$(or $(7),$(RTL_DIR)) $(3) tools/synth.tcl $(SIGNOFF_SDC) $(DONT_USE) $(STDCELL_LIB_SLOW) \
	    $(call macro_lib_slow,$(4)) $(TECH_LEF) $(STDCELL_LEF) $(call macro_lef,$(4))) \
	    --text "$(GATESYN_VERSION)" --text "top=$(2) blackboxes=$(5) parameters=$(6)"

$(1)/synth.v: $(1)/inputs.sha256
	$(GATESYN) tools/synth.tcl out $(1) threads $(SYNTH_THREADS) top $(2) rtl $(or $(7),$(RTL_DIR)) sdc $(3) \
	    liberty "$(STDCELL_LIB_SLOW) $(call macro_lib_slow,$(4))" \
	    lef "$(TECH_LEF) $(STDCELL_LEF) $(call macro_lef,$(4))" \
	    dont_use $(DONT_USE) blackboxes "$(5)" parameters "$(6)" > $(1)/synth.log 2>&1
	grep -E '\[(PROOF-001|FLOW-04[0-9])\]' $(1)/synth.log
	grep -E '^(cells|registers|area|worst slack)' $(1)/results.txt
endef

$(eval $(call synth_run,$(BUILD)/synth/$(PARTITION),$(PARTITION),$(PARTITION_SDC),$(PARTITION_MACROS),,$(if $(TAIL_LEN),TAIL_LEN=$(TAIL_LEN))))
$(eval $(call synth_run,$(BUILD)/synth/$(TOP),$(TOP),$(TOP_SDC),$(TOP_MACROS),$(PARTITION),))
$(foreach length,$(TAIL_LENS),$(eval $(call synth_run,$(BUILD)/synth/tail/$(length),$(PARTITION),$(PARTITION_SDC),$(PARTITION_MACROS),,TAIL_LEN=$(length))))

comma := ,
empty :=
space := $(empty) $(empty)
quoted = $(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))

# equivalence of a netlist with the RTL: folder, top, job, netlist, reference, stages, macros
# eqcheck refuses paths through links and inputs in its own folder, so it runs in
# the real folder with copies of its inputs one folder below.
define eqcheck_run
$(1).sha256: $(4) $(5) FORCE
	test -n "$(EQCHECK_VERSION)"
	$$(call stamp,$$@,$(3) $(4) $(5) $(5).boxes $(6) $(STDCELL_LIB_SLOW) $(call macro_lib_slow,$(7))) \
	    --text "$(EQCHECK_VERSION)"

$(1)/passed: $(1).sha256
	rm -rf $(1)
	mkdir -p $(1)/golden $(1)/netlist
	cp $(5) $(5).boxes $(1)/golden/
	cp $(4) $(1)/netlist/
	$(if $(6),cp -r $(6) $(1)/stages)
	sed -e "s|@LIBERTY@|$(call quoted,$(STDCELL_LIB_SLOW) $(call macro_lib_slow,$(7)))|" \
	    -e "s|@THREADS@|$(SYNTH_THREADS)|" $(3) > $(1)/job.yaml
	cd $$$$(realpath $(1)) && { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || status=$$$$?; \
	    grep -E 'Verdict' eqcheck.log || tail -n 5 eqcheck.log; exit $$$${status:-0}; }
	touch $$@
endef

EQCHECK_PARTITION := $(BUILD)/equiv/$(PARTITION)
$(eval $(call eqcheck_run,$(EQCHECK_PARTITION),$(PARTITION),tools/eqcheck/$(PARTITION).yaml,$(SYNTH_PARTITION),$(BUILD)/synth/$(PARTITION)/reference.v,$(BUILD)/synth/$(PARTITION)/stages,$(PARTITION_MACROS)))

.PHONY: equiv-partition
equiv-partition: $(EQCHECK_PARTITION)/passed

# The top resets some registers to 1, which the approved cells hold inverted on a
# clear, so its registers are paired by behaviour (mode replace), not by name.
EQCHECK_TOP := $(BUILD)/equiv/$(TOP)
$(eval $(call eqcheck_run,$(EQCHECK_TOP),$(TOP),tools/eqcheck/$(TOP).yaml,$(SYNTH_TOP),$(BUILD)/synth/$(TOP)/reference.v,$(BUILD)/synth/$(TOP)/stages,$(TOP_MACROS)))

.PHONY: equiv-top
equiv-top: $(EQCHECK_TOP)/passed

# The placed partition has its scan chains stitched. It is compared in functional
# mode, with scan_en held low and the scan outputs taken off both sides. The
# reference is the synthesis run's own, so that both sides come from one RTL.
PARTITION_PLACED_NETLIST ?=
EQCHECK_PLACED := $(BUILD)/equiv/$(PARTITION).placed
PLACED_INPUTS := $(BUILD)/equiv/$(PARTITION).placed-inputs
PARTITION_REFERENCE := $(BUILD)/synth/$(PARTITION)/reference.v

$(PLACED_INPUTS)/inputs.sha256: $(PARTITION_REFERENCE) FORCE
	test -n "$(PARTITION_PLACED_NETLIST)" || { echo "PARTITION_PLACED_NETLIST names no netlist"; exit 1; }
	$(call stamp,$@,$(PARTITION_REFERENCE) $(PARTITION_REFERENCE).boxes $(PARTITION_PLACED_NETLIST) \
	    scripts/drop_ports.py)

$(PLACED_INPUTS)/reference.v: $(PLACED_INPUTS)/inputs.sha256
	$(PYTHON) scripts/drop_ports.py $(PARTITION_REFERENCE) $@ --top $(PARTITION) --port scan_out
	cp $(PARTITION_REFERENCE).boxes $@.boxes

$(PLACED_INPUTS)/netlist.v: $(PLACED_INPUTS)/inputs.sha256
	$(PYTHON) scripts/drop_ports.py $(PARTITION_PLACED_NETLIST) $@ --top $(PARTITION) --port scan_out

$(eval $(call eqcheck_run,$(EQCHECK_PLACED),$(PARTITION),tools/eqcheck/$(PARTITION).placed.yaml,$(PLACED_INPUTS)/netlist.v,$(PLACED_INPUTS)/reference.v,,$(PARTITION_MACROS)))

.PHONY: equiv-partition-placed
equiv-partition-placed: $(EQCHECK_PLACED)/passed

# Seed spread of the partition's synthesized area: the synthesis of one RTL
# revision drawn at SEED_COUNT seeds, each figure as the floorplan counts it.
SEED_REV ?= HEAD
SEED_COUNT ?= 16
SEED_JOBS ?= 4
SEED_DIR := $(BUILD)/synth/seeds/$(subst /,_,$(SEED_REV))

.PHONY: synth-seed-spread
synth-seed-spread: $(APPROVED_CELLS)
	test -n "$(GATESYN_VERSION)"
	rm -rf $(SEED_DIR)
	mkdir -p $(SEED_DIR)/rtl
	git archive $(SEED_REV) rtl | tar -x -C $(SEED_DIR)/rtl --strip-components=1
	seq 0 $$(($(SEED_COUNT) - 1)) | xargs -P $(SEED_JOBS) -I {} sh -c \
	    '$(GATESYN) tools/synth.tcl out $(SEED_DIR)/{} threads 2 top $(PARTITION) rtl $(SEED_DIR)/rtl sdc $(PARTITION_SDC) \
	    liberty "$(STDCELL_LIB_SLOW) $(call macro_lib_slow,$(PARTITION_MACROS))" \
	    lef "$(TECH_LEF) $(STDCELL_LEF) $(call macro_lef,$(PARTITION_MACROS))" \
	    dont_use $(DONT_USE) blackboxes "" parameters "" seed {} > $(SEED_DIR)/{}.log 2>&1'
	$(PYTHON) scripts/seed_spread.py $(SEED_DIR) --count $(SEED_COUNT) --liberty $(STDCELL_LIB_SLOW) \
	    $(foreach macro,$(PARTITION_MACROS),--macro $(macro)) --rev "$(SEED_REV) $$(git rev-parse --short $(SEED_REV))" \
	    --outline-log $(PNR_PART)/floorplan.log \
	    | tee $(SEED_DIR)/spread.txt
