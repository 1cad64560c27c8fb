# Channel mask tests on rtl/: the mask cases and their failure on release
# 1.3's RTL, the lane register cases against release 1.3.1's, the mutants of
# the mask logic, and the partition unit test on a lane that keeps a masked
# decision's energy

RELEASE_1_3_1 := c6ff336
MASK_TESTS := $(BUILD)/mask_tests

.PHONY: test-mask-cases check-lane-register-cases test-check-lane-register-cases test-mask-mutants \
    test-mask-unit-mutant

# A past release's files, taken from its commit
release_files = git cat-file -e $(1)^{commit} 2> /dev/null || { echo "FAIL no commit $(1) in this clone"; exit 1; }; \
    rm -rf $(2); mkdir -p $(2); git archive $(1) $(3) | tar -x -C $(2)

# testbench on rtl/ and on release 1.3's RTL
MASK_SIM_KIT = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(KIT)/sg13g2_sram/verilog/$(macro).v) \
    $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
mask_design_files = $(shell $(PYTHON) -c "import json; print(' '.join('$(1)' + f for f in json.load(open('$(1)design.json'))['files']))")

define mask_bench_build
mkdir -p $(1)
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module laholm_tb -Mdir $(1)/obj tb/laholm_tb.sv $(2) $(MASK_SIM_KIT) > $(1)/verilate.log 2>&1 || \
    { tail -n 20 $(1)/verilate.log; echo "FAIL the testbench did not build in $(1)"; exit 1; }
endef

$(MASK_TESTS)/rtl/inputs.sha256: FORCE
	$(call stamp,$@,rtl tb/laholm_tb.sv design.json)

$(MASK_TESTS)/rtl/obj/Vlaholm_tb: $(MASK_TESTS)/rtl/inputs.sha256
	$(call mask_bench_build,$(MASK_TESTS)/rtl,$(call mask_design_files,))

$(MASK_TESTS)/release_1_3/inputs.sha256: FORCE
	mkdir -p $(@D)
	$(call stamp,$@,rtl design.json tb/laholm_tb.sv eco/rtl.patch)

# Release 1.3's RTL is rtl/ with release 1.3.1's patch taken back, so that
# no past commit is needed. A patch that no longer reverses exactly fails.
# The design description is read once the copy stands, so the build is a
# recursive make.
$(MASK_TESTS)/release_1_3/obj/Vlaholm_tb: $(MASK_TESTS)/release_1_3/inputs.sha256
	rm -rf $(MASK_TESTS)/release_1_3/source
	mkdir -p $(MASK_TESTS)/release_1_3/source
	cp -r rtl design.json $(MASK_TESTS)/release_1_3/source/
	patch -d $(MASK_TESTS)/release_1_3/source -p1 -R -F 0 -s --no-backup-if-mismatch -r - < eco/rtl.patch \
	    || { echo "FAIL eco/rtl.patch does not reverse on rtl/"; exit 1; }
	$(MAKE) --no-print-directory mask-bench-release-1-3

.PHONY: mask-bench-release-1-3
mask-bench-release-1-3:
	$(call mask_bench_build,$(MASK_TESTS)/release_1_3,$(call mask_design_files,$(MASK_TESTS)/release_1_3/source/))

mask_comma := ,

# A run and the last BENCH line that it must print. The log is named after
# the run's plusargs.
define mask_run
log=$(MASK_TESTS)/$(1)/$$(echo "$(2)" | tr -c 'a-zA-Z0-9_\n' '_').log; \
$(MASK_TESTS)/$(1)/obj/Vlaholm_tb $(2) +period_ns=8.3167 < /dev/null > $$log 2>&1 || true; \
last=$$(grep BENCH $$log | tail -n 1 || true); \
echo "$(1) $(2): $$last"; \
if [ "$$last" != "$(3)" ]; then echo "  expected: $(3)"; failed=1; fi
endef

MASK_CASES := mask_alone mask_slots mask_timing mask_hits mask_all mask_readback mask_reset

# Mismatches of each channel mask case on release 1.3's RTL, which reports
# masked pulses and reads MASK as 0
MASK_CASES_ON_1_3 := mask_alone=164 mask_slots=173 mask_timing=1086 mask_hits=174 mask_all=161 \
    mask_readback=112 mask_reset=303

# Each channel mask case alone on rtl/, and on release 1.3's RTL with its count
test-mask-cases: $(MASK_TESTS)/rtl/obj/Vlaholm_tb $(MASK_TESTS)/release_1_3/obj/Vlaholm_tb
	failed=0; \
	for name in $(MASK_CASES); do \
	    $(call mask_run,rtl,+cases=channel_mask +test=$$name,BENCH PASS); \
	done; \
	for entry in $(MASK_CASES_ON_1_3); do \
	    $(call mask_run,release_1_3,+cases=channel_mask +test=$${entry%=*},BENCH FAIL $${entry#*=} mismatches$(mask_comma) 0 failed checks); \
	done; \
	if [ $$failed -ne 0 ]; then echo "MASK CASES FAIL"; exit 1; fi; \
	echo "MASK CASES PASS"

# The lane register cases, whose LANE_CTRL reads return MASK, must equal
# those that release 1.3.1 built on its patched model (make
# eco-released-cases at its commit) in every line but the first, which
# names the generator.
LANE_REGISTER_CASES := $(MASK_TESTS)/lane_register_cases
LANE_REGISTER_1_3_1 := $(LANE_REGISTER_CASES)/release_1_3_1
LANE_REGISTER_FILES := $(foreach case,lane_registers bad_lane_registers,$(foreach kind,param core dl exp,$(case).$(kind).hex))

$(LANE_REGISTER_1_3_1)/build/eco/cases/regress/lane_registers.exp.hex:
	$(call release_files,$(RELEASE_1_3_1),$(LANE_REGISTER_1_3_1)/source,)
	$(MAKE) --no-print-directory -C $(LANE_REGISTER_1_3_1)/source BUILD=$(abspath $(LANE_REGISTER_1_3_1)/build) \
	    PYTHON=$(PYTHON) eco-released-cases > $(LANE_REGISTER_1_3_1)/make.log 2>&1 || \
	    { tail -n 20 $(LANE_REGISTER_1_3_1)/make.log; echo "FAIL release 1.3.1's eco-released-cases"; exit 1; }
	grep -E '^regress/' $(LANE_REGISTER_1_3_1)/make.log

# compare FOLDER against release 1.3.1's files, past line 1
compare_lane_registers = status=0; \
    for file in $(LANE_REGISTER_FILES); do \
        test -f $(1)/$$file || { echo "$$file: missing in $(1)"; status=1; continue; }; \
        if diff <(tail -n +2 $(LANE_REGISTER_1_3_1)/build/eco/cases/regress/$$file) <(tail -n +2 $(1)/$$file) \
                > $(2)/$$file.diff; then \
            echo "$$file: $$(wc -l < $(1)/$$file) lines, equal to release 1.3.1's past line 1"; \
        else \
            echo "$$file: $$(grep -c '^>' $(2)/$$file.diff) of $$(wc -l < $(1)/$$file) lines differ from release 1.3.1's, first:"; \
            grep -m 2 '^[<>]' $(2)/$$file.diff | sed 's/^</  release 1.3.1:/; s/^>/  $(subst /,\/,$(1)):/'; status=1; \
        fi; \
    done; \
    if [ $$status -ne 0 ]; then echo "LANE REGISTER CASES FAIL ($(1))"; exit 1; fi; \
    echo "LANE REGISTER CASES PASS"

check-lane-register-cases: $(LANE_REGISTER_1_3_1)/build/eco/cases/regress/lane_registers.exp.hex
	mkdir -p $(LANE_REGISTER_CASES)/compare
	$(call compare_lane_registers,tests/cases/regress,$(LANE_REGISTER_CASES)/compare)

# The comparison must fail on a copy with one reply set back to release
# 1.3's value (the first LANE_CTRL read that returns MASK, in cycle 801)
LANE_REGISTER_BAD := $(LANE_REGISTER_CASES)/bad
test-check-lane-register-cases: $(LANE_REGISTER_1_3_1)/build/eco/cases/regress/lane_registers.exp.hex
	rm -rf $(LANE_REGISTER_BAD)
	mkdir -p $(LANE_REGISTER_BAD)/files
	cp $(addprefix tests/cases/regress/,$(LANE_REGISTER_FILES)) $(LANE_REGISTER_BAD)/files/
	sed -i '803s/^\(.\)0002/\10000/' $(LANE_REGISTER_BAD)/files/lane_registers.exp.hex
	! cmp -s tests/cases/regress/lane_registers.exp.hex $(LANE_REGISTER_BAD)/files/lane_registers.exp.hex
	! ( $(call compare_lane_registers,$(LANE_REGISTER_BAD)/files,$(LANE_REGISTER_BAD)) ) > $(LANE_REGISTER_BAD).log 2>&1
	cat $(LANE_REGISTER_BAD).log
	grep -q '^lane_registers.exp.hex: 1 of 10488 lines differ' $(LANE_REGISTER_BAD).log
	@echo "lane register cases: the comparison failed on the copy with one reply changed"

# Mutants of the mask logic, each built and run on the channel mask cases
# (and regress/lane_registers where the read-back changes). About 7
# minutes, so it stays out of CI.
MASK_MUTANTS ?= $(BUILD)/mask_mutants

test-mask-mutants:
	$(PYTHON) tests/mask_mutants.py --work $(MASK_MUTANTS)

# The partition unit test must fail on a copy whose mask clears the flag but
# not the energy, which no chip output shows (tests/mask_mutants.py lists it)
MASK_UNIT_MUTANT := $(MASK_TESTS)/unit_mutant
test-mask-unit-mutant:
	rm -rf $(MASK_UNIT_MUTANT)
	mkdir -p $(MASK_UNIT_MUTANT)/tests/cases
	cp -r rtl model $(MASK_UNIT_MUTANT)/
	cp -r tests/unit $(MASK_UNIT_MUTANT)/tests/
	cp -r tests/cases/partition $(MASK_UNIT_MUTANT)/tests/cases/
	sed -i 's/energy <= keep ? energy_d : 10.d0;/energy <= (run \& ~start \& found_d) ? energy_d : 10'"'"'d0;/' \
	    $(MASK_UNIT_MUTANT)/rtl/tpg_lane.v
	! cmp -s rtl/tpg_lane.v $(MASK_UNIT_MUTANT)/rtl/tpg_lane.v
	! PDK_ROOT=$(PDK_ROOT) sh $(MASK_UNIT_MUTANT)/tests/unit/run_partition.sh 1 20000 > $(MASK_UNIT_MUTANT).log 2>&1
	grep -E "PARTITION FAIL" $(MASK_UNIT_MUTANT).log | head -n 4
	@echo "unit test: the mutant that keeps a masked decision's energy failed"
