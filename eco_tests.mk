# Release 1.3.1: the channel mask. The patches in eco/ are applied to copies
# of the released rtl/, model/tpg_model/, tb/ and partition unit test under
# build/eco/src, and the cases run on the patched copy; the working tree
# stays as released.

ECO ?= $(BUILD)/eco
ECO_SRC ?= $(ECO)/src
ECO_CASES ?= $(ECO)/cases
ECO_BENCH ?= $(ECO)/bench
ECO_TEST_PATCHES := eco/rtl.patch eco/model.patch eco/unit.patch $(wildcard eco/bench.patch)
ECO_TEST_SOURCES := $(wildcard rtl/*.v) tb/laholm_tb.sv $(wildcard model/tpg_model/*.py) \
    $(wildcard tests/unit/*) $(wildcard tests/cases/partition/*/*)

.PHONY: eco-sources eco-mask-cases eco-released-cases test-eco-cases test-mask-mutants test-eco-unit \
    test-eco-unit-mutant

eco-sources: $(ECO_SRC)/applied

$(ECO_SRC)/inputs.sha256: FORCE
	$(call stamp,$@,$(ECO_TEST_SOURCES) $(ECO_TEST_PATCHES))

# A patch that needs fuzz or leaves a reject fails: it no longer fits the
# released sources.
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha256
	rm -f $@
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/tests
	mkdir -p $(ECO_SRC)/tb $(ECO_SRC)/model/tpg_model $(ECO_SRC)/tests/cases
	cp -r rtl $(ECO_SRC)/
	cp tb/laholm_tb.sv $(ECO_SRC)/tb/
	cp model/tpg_model/*.py $(ECO_SRC)/model/tpg_model/
	cp -r tests/unit $(ECO_SRC)/tests/
	cp -r tests/cases/partition $(ECO_SRC)/tests/cases/
	for patch in $(ECO_TEST_PATCHES); do \
	    patch -d $(ECO_SRC) -p1 -F 0 -s --no-backup-if-mismatch -r - < $$patch || { echo "FAIL $$patch does not apply"; exit 1; }; \
	done
	touch $@

# channel mask cases, from the patched model
eco-mask-cases: $(ECO_SRC)/applied
	$(PYTHON) tests/gen_mask_cases.py --model $(ECO_SRC)/model

# Released cases that write MASK bits, rebuilt on the patched model beside
# copies of their folders' other files
eco-released-cases: $(ECO_SRC)/applied
	rm -rf $(ECO_CASES)
	$(PYTHON) tests/gen_mask_cases.py --model $(ECO_SRC)/model --released $(ECO_CASES)

# testbench on the patched copy and on the released RTL
ECO_SIM_KIT = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
eco_design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('$(1)'))['files']))")

define eco_bench_build
mkdir -p $(1)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module laholm_tb -Mdir $(1)/obj $(2) $(ECO_SIM_KIT) > $(1)/verilate.log 2>&1 || \
    { tail -n 20 $(1)/verilate.log; echo "FAIL the testbench did not build in $(1)"; exit 1; }
endef

$(ECO_BENCH)/patched/inputs.sha256: $(ECO_SRC)/applied FORCE
	$(call stamp,$@,$(ECO_SRC)/rtl $(ECO_SRC)/tb eco/design.json)

$(ECO_BENCH)/patched/obj/Vlaholm_tb: $(ECO_BENCH)/patched/inputs.sha256
	$(call eco_bench_build,$(ECO_BENCH)/patched,$(ECO_SRC)/tb/laholm_tb.sv $(call eco_design_files,eco/design.json))

$(ECO_BENCH)/released/inputs.sha256: FORCE
	$(call stamp,$@,rtl tb/laholm_tb.sv design.json)

$(ECO_BENCH)/released/obj/Vlaholm_tb: $(ECO_BENCH)/released/inputs.sha256
	$(call eco_bench_build,$(ECO_BENCH)/released,tb/laholm_tb.sv $(call eco_design_files,design.json))

eco_comma := ,

# A run and the last BENCH line that it must print. The log is named after
# the run's plusargs.
define eco_run
log=$(ECO_BENCH)/$(1)/$$(echo "$(2)" | tr -c 'a-zA-Z0-9_\n' '_').log; \
$(ECO_BENCH)/$(1)/obj/Vlaholm_tb $(2) +period_ns=8.3167 < /dev/null > $$log 2>&1 || true; \
last=$$(grep BENCH $$log | tail -n 1 || true); \
echo "$(1) $(2): $$last"; \
if [ "$$last" != "$(3)" ]; then echo "  expected: $(3)"; failed=1; fi
endef

ECO_MASK_CASES := mask_alone mask_slots mask_timing mask_hits mask_all mask_readback mask_reset

# Mismatches of each channel mask case on the released RTL, which reports
# masked pulses and reads MASK as 0
ECO_RELEASED_MISMATCHES := mask_alone=164 mask_slots=173 mask_timing=1086 mask_hits=174 mask_all=161 \
    mask_readback=112 mask_reset=303

# Every run of eco/design.json on the patched copy, the bad copies of the
# regression and mark error cases with their mismatch counts, and each
# channel mask case on the released RTL with its count
test-eco-cases: $(ECO_BENCH)/patched/obj/Vlaholm_tb $(ECO_BENCH)/released/obj/Vlaholm_tb
	test -d $(ECO_CASES)/regress || { echo "FAIL no $(ECO_CASES)/regress: make eco-released-cases"; exit 1; }
	failed=0; \
	while read -r args; do \
	    $(call eco_run,patched,$$args,BENCH PASS); \
	done < <($(PYTHON) -c "import json; print('\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))"); \
	$(call eco_run,patched,+cases=../../$(ECO_CASES)/regress +test=bad_lane_registers,BENCH FAIL 2 mismatches$(eco_comma) 0 failed checks); \
	$(call eco_run,patched,+cases=mark_errors +test=bad_mark_errors,BENCH FAIL 5 mismatches$(eco_comma) 0 failed checks); \
	for entry in $(ECO_RELEASED_MISMATCHES); do \
	    $(call eco_run,released,+cases=channel_mask +test=$${entry%=*},BENCH FAIL $${entry#*=} mismatches$(eco_comma) 0 failed checks); \
	done; \
	if [ $$failed -ne 0 ]; then echo "ECO CASES FAIL"; exit 1; fi; \
	echo "ECO CASES PASS"

# Mutants of the mask logic on the patched copy, each built and run on the
# channel mask cases (and regress/lane_registers where the read-back changes).
# About 10 minutes, so it stays out of CI.
MASK_MUTANTS ?= $(BUILD)/mask_mutants

test-mask-mutants: $(ECO_SRC)/applied
	test -d $(ECO_CASES)/regress || { echo "FAIL no $(ECO_CASES)/regress: make eco-released-cases"; exit 1; }
	$(PYTHON) tests/mask_mutants.py --src $(ECO_SRC) --work $(MASK_MUTANTS) --cases tests/cases/channel_mask \
	    --regress $(ECO_CASES)/regress

# The partition unit test on the patched copy, whose traffic (eco/unit.patch)
# starts lanes with masks and changes them while they run. It compares
# cand_found and cand_energy at the partition's ports with the patched model
# in every cycle, which the chip's outputs cannot show for a masked
# decision's energy.
test-eco-unit: $(ECO_SRC)/applied
	PDK_ROOT=$(PDK_ROOT) sh $(ECO_SRC)/tests/unit/run_partition.sh 1 20000

# The same test must fail on a copy whose mask clears the flag but not the
# energy, which no chip output shows (tests/mask_mutants.py lists it)
ECO_UNIT_MUTANT := $(ECO)/unit_mutant
test-eco-unit-mutant: $(ECO_SRC)/applied
	rm -rf $(ECO_UNIT_MUTANT)
	mkdir -p $(ECO_UNIT_MUTANT)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/model $(ECO_SRC)/tests $(ECO_UNIT_MUTANT)/
	sed -i 's/energy <= keep ? energy_d : 10.d0;/energy <= (run \& ~start \& found_d) ? energy_d : 10'"'"'d0;/' \
	    $(ECO_UNIT_MUTANT)/rtl/tpg_lane.v
	! cmp -s $(ECO_SRC)/rtl/tpg_lane.v $(ECO_UNIT_MUTANT)/rtl/tpg_lane.v
	! PDK_ROOT=$(PDK_ROOT) sh $(ECO_UNIT_MUTANT)/tests/unit/run_partition.sh 1 20000 > $(ECO_UNIT_MUTANT).log 2>&1
	grep -E "PARTITION FAIL" $(ECO_UNIT_MUTANT).log | head -n 4
	@echo "unit test: the mutant that keeps a masked decision's energy failed"
