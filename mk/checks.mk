# Own checks of the targets that sign-off does not measure

include tools/checks.mk

.PHONY: own-checks check-scan-shift check-scan-shift-partition check-scan-shift-top check-reset-x \
        check-utilization check-channels check-hold-area check-hold-area-partition check-hold-area-top \
        check-insertion-delay check-approved-final check-flat-timing check-ir-split check-clock-slew \
        check-mutant-proofs test-mutant-proofs test-own-checks check-lef-outline test-lef-outline \
        check-clock-cells check-lef-pins test-lef-pins lef-reference lef-reference-partition hit-cases check-spares \
        check-spares-placed-partition test-spares

OWN_DIR := $(BUILD)/checks
comma := ,
OWN_PNR := $(BUILD)/pnr
OWN_CASES := tests/cases/checks
SRAM_VERILOG := $(KIT)/sg13g2_sram/verilog
STDCELL_VERILOG := $(KIT)/sg13g2_stdcell/verilog
PLATFORM_LEF_DIR := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef

# The layout checks read this stage of each level. final is the routed
# database; OWN_STAGE=4_cts measures the clock-tree stage before routing.
OWN_STAGE ?= final

own-checks: check-scan-shift check-reset-x check-utilization check-channels check-hold-area \
    check-insertion-delay check-approved-final check-flat-timing check-ir-split check-clock-slew check-mutant-proofs \
    check-clock-cells check-lef-pins check-lane-power-proof check-reset-mutant-proofs check-spares check-scan-en-window \
    check-mask-select-proof check-strap-lanes check-notch-windows check-routed-defs check-lef-fill \
    check-reset-region-proof check-reset-tree check-reset-assertion check-reset-pattern test-own-checks

# Netlist of a level's database at OWN_STAGE, written afresh on every call
$(OWN_DIR)/netlist/%.$(OWN_STAGE).v: FORCE
	test -f $(OWN_PNR)/$*/$(OWN_STAGE).odb || { echo "FAIL no $(OWN_STAGE) database of $*"; exit 1; }
	mkdir -p $(@D)
	DATABASE=$(OWN_PNR)/$*/$(OWN_STAGE).odb NETLIST=$@ $(CHECK_PNR) scripts/checks/write_netlist.tcl \
	    > $@.log 2>&1 || { tail -n 5 $@.log; exit 1; }

OWN_NETLIST_PARTITION := $(OWN_DIR)/netlist/$(PARTITION).$(OWN_STAGE).v
OWN_NETLIST_TOP := $(OWN_DIR)/netlist/$(TOP).$(OWN_STAGE).v

# router session of a check script: log, environment, script
own_pnr = mkdir -p $(dir $(1)); status=0; $(2) $(CHECK_PNR) $(3) > $(1) 2>&1 || status=$$?; \
    grep -E '^(FAIL|Error|\[ERROR)|^[a-z][a-zA-Z0-9_ ]*: ' $(1) || true; exit $$status

# Scan shift through every chain, then captures as the tester makes them:
# load, scan_en low, one pulse of one clock, scan_en high, unload. The
# captured state is held against a four-state run of the same netlist that
# loads every flop directly and ignores the scan inputs.
SRAM_CORE_MODEL := $(SRAM_VERILOG)/RM_IHPSG13_1P_core_behavioral_bm_bist.v
scan_shift = $(PYTHON) scripts/checks/scan_shift.py --top $(1) --chains $(2) $(foreach netlist,$(3),--netlist $(netlist)) \
    --liberty $(STDCELL_LIB_SLOW) $(foreach macro,$(4),--model $(SRAM_VERILOG)/$(macro).v) --model $(SRAM_CORE_MODEL) \
    --build "$(CHECK_VERILATE)" --simulator "$(CHECK_SIM)" --out $(5) $(6)

# The tester holds the samples at zero. Most of clk_dl's flops are command
# FIFO entries that change only on a push, so on release 1.3.1's layouts its
# captures changed 4.5% of their flop states, where clk_core's changed 23.4%.
SCAN_TOP_OPTIONS := --zero smp_ --min-changed clk_dl=0.01

check-scan-shift: check-scan-shift-partition check-scan-shift-top
check-scan-shift-partition: $(OWN_NETLIST_PARTITION)
	$(call scan_shift,$(PARTITION),8,$<,$(PARTITION_MACROS),$(OWN_DIR)/scan_shift/$(PARTITION))
check-scan-shift-top: $(OWN_NETLIST_TOP) $(OWN_NETLIST_PARTITION)
	$(call scan_shift,$(TOP),39,$^,$(PARTITION_MACROS) $(TOP_MACROS),$(OWN_DIR)/scan_shift/$(TOP),$(SCAN_TOP_OPTIONS))

# Captures on bad inputs: a flop whose scan enable is tied high, a clock
# gate whose test enable is tied high at each level, an inverted expected
# bit, a share of changed flops out of reach and a reference that does not
# run must each fail. A flop whose D is rewired is a change of function that
# the reference follows, so the capture passes it and only equivalence
# finds it.
SCAN_CASES := tests/cases/checks/scan_capture
SCAN_PARTITION_CASES := flop_scan_enable_high gate_test_enable_high d_swapped
scan_partition = $(call scan_shift,$(PARTITION),8,$(1),$(PARTITION_MACROS),$(OWN_TEST)/$(2),$(3))

.PHONY: test-scan-capture
test-scan-capture: OWN_TEST := $(OWN_DIR)/tests_scan_capture
test-scan-capture: $(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP)
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	for case in $(SCAN_PARTITION_CASES); do sed -f $(SCAN_CASES)/$$case.sed $(OWN_NETLIST_PARTITION) > $(OWN_TEST)/$$case.v; \
	    ! cmp -s $(OWN_NETLIST_PARTITION) $(OWN_TEST)/$$case.v || exit 1; done
	sed -f $(SCAN_CASES)/fifo_gate_test_enable_high.sed $(OWN_NETLIST_TOP) > $(OWN_TEST)/fifo_gate_test_enable_high.v
	! cmp -s $(OWN_NETLIST_TOP) $(OWN_TEST)/fifo_gate_test_enable_high.v
	$(call expect_fail,$(call scan_partition,$(OWN_TEST)/flop_scan_enable_high.v,flop_scan_enable_high),flop_scan_enable_high,^FAIL capture [0-9]+ on clk_core: cfg_addr_q\[0\]\S* captured [01]$(comma) functional next state)
	$(call expect_fail,$(call scan_partition,$(OWN_TEST)/gate_test_enable_high.v,gate_test_enable_high),gate_test_enable_high,^FAIL capture [0-9]+ on clk_core: g_lane\[0\]\.u_lane\.u_tail\.\S* captured)
	$(call expect_fail,$(call scan_shift,$(TOP),39,$(OWN_TEST)/fifo_gate_test_enable_high.v $(OWN_NETLIST_PARTITION),$(PARTITION_MACROS) $(TOP_MACROS),$(OWN_TEST)/fifo_gate_test_enable_high,$(SCAN_TOP_OPTIONS)),fifo_gate_test_enable_high,^FAIL capture [0-9]+ on clk_dl: u_fifo\.g_entry\[0\]\.word)
	$(call expect_fail,$(call scan_partition,$(OWN_NETLIST_PARTITION),expected_inverted,--invert-expected 1),expected_inverted,^FAIL capture 0 on clk_core: 1 of [0-9]+ flops differ)
	$(call expect_fail,$(call scan_partition,$(OWN_NETLIST_PARTITION),changed_short,--min-changed clk_core=0.9),changed_short,^FAIL captures on clk_core: .* under the 90%)
	$(call expect_fail,$(call scan_partition,$(OWN_NETLIST_PARTITION),reference_missing,--simulator false),reference_missing,^FAIL scan capture: the reference simulation did not finish)
	$(call scan_partition,$(OWN_TEST)/d_swapped.v,d_swapped) > $(OWN_TEST)/d_swapped.log 2>&1
	grep -E '^scan capture $(PARTITION): .*: PASS' $(OWN_TEST)/d_swapped.log
	@echo "scan capture: every bad input failed, and the rewired D passed as listed"

# no unknown output after reset, four states, RTL
RESET_X_MODELS := $(STDCELL_VERILOG)/sg13g2_udp.v $(STDCELL_VERILOG)/sg13g2_stdcell.v \
    $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(SRAM_VERILOG)/$(macro).v) $(SRAM_CORE_MODEL)
reset_x = $(PYTHON) scripts/checks/reset_x.py --root $(1) --simulator "$(CHECK_SIM)" \
    $(foreach model,$(RESET_X_MODELS),--model $(model)) --out $(2)

check-reset-x:
	$(call reset_x,.,$(OWN_DIR)/reset_x)

# partition starting utilization, on the floorplan, spares included
check-utilization:
	$(call own_pnr,$(OWN_DIR)/utilization.log,FLOW_DIR=flow DATABASE=$(OWN_PNR)/$(PARTITION)/1_floorplan.odb SPARE_DEF=$(OWN_PNR)/$(PARTITION)/3_spares.def,scripts/checks/utilization.tcl)

# channels between the partitions
check-channels:
	$(call own_pnr,$(OWN_DIR)/channels.log,DATABASE=$(OWN_PNR)/$(TOP)/$(OWN_STAGE).odb,scripts/checks/channels.tcl)

# hold-repair area at each level
check-hold-area: check-hold-area-partition check-hold-area-top
check-hold-area-partition:
	$(call own_pnr,$(OWN_DIR)/hold_area_partition.log,DATABASE=$(OWN_PNR)/$(PARTITION)/$(OWN_STAGE).odb,scripts/checks/hold_area.tcl)
check-hold-area-top:
	$(call own_pnr,$(OWN_DIR)/hold_area_top.log,DATABASE=$(OWN_PNR)/$(TOP)/$(OWN_STAGE).odb,scripts/checks/hold_area.tcl)

# clock insertion delay through both levels, slow corner; the final layout
# takes sign-off's extraction, an earlier stage wires estimated from placement
slow_libs = $(STDCELL_LIB_SLOW) $(call macro_lib_slow,$(1))
SIGNOFF_OUT := $(BUILD)/signoff
SLOW_CORNER := slow_1p08V_125C
FAST_CORNER := fast_1p32V_m40C
OWN_SPEF_PARTITION ?= $(if $(filter final,$(OWN_STAGE)),$(SIGNOFF_OUT)/$(PARTITION)/parasitics/$(SLOW_CORNER).spef)
OWN_SPEF_TOP ?= $(if $(filter final,$(OWN_STAGE)),$(SIGNOFF_OUT)/$(TOP)/parasitics/$(SLOW_CORNER).spef)
PARTITION_LATENCY := $(OWN_DIR)/insertion_delay/partition_latency.txt
insertion_delay = LEVEL=$(1) DATABASE=$(2) SDC=$(3) LIBERTY="$(4)" SPEF="$(5)" FIGURE=$(6) FLOW_HOME=$(or $(FLOW_HOME),/opt/orfs/flow)

check-insertion-delay:
	$(call own_pnr,$(OWN_DIR)/insertion_delay/partition.log,$(call insertion_delay,partition,$(OWN_PNR)/$(PARTITION)/$(OWN_STAGE).odb,$(PARTITION_SDC),$(call slow_libs,$(PARTITION_MACROS)),$(OWN_SPEF_PARTITION),$(PARTITION_LATENCY)),scripts/checks/insertion_delay.tcl)
	$(call own_pnr,$(OWN_DIR)/insertion_delay/top.log,$(call insertion_delay,top,$(OWN_PNR)/$(TOP)/$(OWN_STAGE).odb,$(TOP_SDC),$(call slow_libs,$(TOP_MACROS)) $(OWN_PNR)/$(PARTITION)/$(PARTITION)_slow_1p08V_125C.lib,$(OWN_SPEF_TOP),$(PARTITION_LATENCY)),scripts/checks/insertion_delay.tcl)

# approved cells in every final netlist
check-approved-final: $(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP) $(APPROVED_CELLS)
	$(call check_approved,$(OWN_NETLIST_PARTITION))
	$(call check_approved,$(OWN_NETLIST_TOP))

# flat timing of both levels as sign-off extracted them, each mode and corner
# in a session of its own. The cells are timed by the platform's Liberty, as
# sign-off times them, a later revision than the kit's that layout reads.
corner_libs = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
    $(foreach macro,$(PARTITION_MACROS) $(TOP_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_$(2).lib)
FLAT_LIBS_$(SLOW_CORNER) := $(call corner_libs,$(SLOW_CORNER),slow_1p08V_125C)
FLAT_LIBS_$(FAST_CORNER) := $(call corner_libs,$(FAST_CORNER),fast_1p32V_m55C)

# Each input can be named on the command line; a SPEF name may hold $$corner.
FLAT_TOP_NETLIST ?= $(SIGNOFF_OUT)/$(TOP)/layout/final.v
FLAT_PARTITION_NETLIST ?= $(SIGNOFF_OUT)/$(PARTITION)/layout/final.v
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/$(TOP)/parasitics/$$corner.spef
FLAT_PARTITION_SPEF ?= $(SIGNOFF_OUT)/$(PARTITION)/parasitics/$$corner.spef

check-flat-timing:
	status=0; for mode in func shift; do for corner in $(SLOW_CORNER) $(FAST_CORNER); do \
	    libs="$(FLAT_LIBS_$(SLOW_CORNER))"; [ $$corner = $(FAST_CORNER) ] && libs="$(FLAT_LIBS_$(FAST_CORNER))"; \
	    ( $(call own_pnr,$(OWN_DIR)/flat_timing/$$mode.$$corner.log,MODE=$$mode CORNER=$$corner LIBERTY="$$libs" \
	        SDC=constraints/$(TOP).$$mode.sdc TOP_NETLIST=$(FLAT_TOP_NETLIST) PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) \
	        TOP_SPEF=$(FLAT_TOP_SPEF) PARTITION_SPEF=$(FLAT_PARTITION_SPEF),scripts/checks/flat_timing.tcl) ) \
	    || status=1; done; done; exit $$status

# IR drop of both levels together, from their sign-off reports
check-ir-split:
	$(PYTHON) scripts/checks/ir_split.py --partition $(SIGNOFF_OUT)/$(PARTITION)/report.json \
	    --top $(SIGNOFF_OUT)/$(TOP)/report.json

# The constraints set no clock-path transition limit, so there is no slew of
# our own to measure. This fails once one is set, until that measurement exists.
CLOCK_SLEW_SDC ?= $(wildcard constraints/*.sdc)
check-clock-slew:
	test -n "$(CLOCK_SLEW_SDC)"
	! grep -n -- '-clock_path' $(CLOCK_SLEW_SDC)

# Mutants that the mutant check leaves undecided, each proved unobservable
# against the original by k-induction from reset: three of the partition's
# correction loop, and the two that open a lane's datapath gate (its test
# enable inverted, its enable stuck at 1)
MUTANT_PROOFS := r_next_negative_bit19 stored_next_saturation_bit1 stored_next_condition_stuck
GATE_MUTANT_PROOFS := datapath_gate_test_enable datapath_gate_enable_stuck
mutant_proof = $(PYTHON) scripts/checks/mutant_proof.py $(1) --out $(2)
gate_mutant_proof = $(PYTHON) scripts/checks/gate_mutant_proof.py $(1) --out $(2)

# The proofs run side by side, one solver each.
check-mutant-proofs:
	mkdir -p $(OWN_DIR)/mutant_proof $(OWN_DIR)/gate_mutant_proof
	status=0; jobs=""; \
	for mutant in $(MUTANT_PROOFS); do \
	    $(call mutant_proof,$$mutant,$(OWN_DIR)/mutant_proof/$$mutant) > $(OWN_DIR)/mutant_proof/$$mutant.log 2>&1 & \
	    jobs="$$jobs $$!"; done; \
	for mutant in $(GATE_MUTANT_PROOFS); do \
	    $(call gate_mutant_proof,$$mutant,$(OWN_DIR)/gate_mutant_proof/$$mutant) > $(OWN_DIR)/gate_mutant_proof/$$mutant.log 2>&1 & \
	    jobs="$$jobs $$!"; done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	cat $(foreach mutant,$(MUTANT_PROOFS),$(OWN_DIR)/mutant_proof/$(mutant).log) \
	    $(foreach mutant,$(GATE_MUTANT_PROOFS),$(OWN_DIR)/gate_mutant_proof/$(mutant).log); \
	exit $$status

# Each proof must find the trace of a mutant that the bench catches, and an
# undecided proof, a time-out or a solver that does not run must fail
MUTANT_PROOF_TEST := $(OWN_DIR)/mutant_proof_test
test-mutant-proofs:
	rm -rf $(MUTANT_PROOF_TEST)
	mkdir -p $(MUTANT_PROOF_TEST)
	! $(call mutant_proof,stored_next_difference_bit7,$(MUTANT_PROOF_TEST)/bit7) > $(MUTANT_PROOF_TEST)/bit7.log 2>&1
	grep -E '^FAIL mutant proof stored_next_difference_bit7: FAIL' $(MUTANT_PROOF_TEST)/bit7.log
	grep -q 'Assert failed in correct_miter' $(MUTANT_PROOF_TEST)/bit7/sby.log
	! $(call gate_mutant_proof,datapath_gate_run_inverted,$(MUTANT_PROOF_TEST)/run) > $(MUTANT_PROOF_TEST)/run.log 2>&1
	grep -E '^FAIL gate mutant proof datapath_gate_run_inverted: FAIL' $(MUTANT_PROOF_TEST)/run.log
	grep -q 'Assert failed in lane_miter' $(MUTANT_PROOF_TEST)/run/sby.log
	! $(call mutant_proof,r_next_negative_bit19,$(MUTANT_PROOF_TEST)/shallow) --depth 4 > $(MUTANT_PROOF_TEST)/shallow.log 2>&1
	grep -E '^FAIL mutant proof r_next_negative_bit19: UNKNOWN' $(MUTANT_PROOF_TEST)/shallow.log
	! $(call mutant_proof,r_next_negative_bit19,$(MUTANT_PROOF_TEST)/timeout) --timeout 5 > $(MUTANT_PROOF_TEST)/timeout.log 2>&1
	grep -E '^FAIL mutant proof r_next_negative_bit19: TIMEOUT' $(MUTANT_PROOF_TEST)/timeout.log
	! $(call mutant_proof,r_next_negative_bit19,$(MUTANT_PROOF_TEST)/no_solver) --solver none > $(MUTANT_PROOF_TEST)/no_solver.log 2>&1
	grep -E '^FAIL mutant proof r_next_negative_bit19: ERROR' $(MUTANT_PROOF_TEST)/no_solver.log
	! $(call gate_mutant_proof,datapath_gate_test_enable,$(MUTANT_PROOF_TEST)/gate_timeout) --timeout 5 \
	    > $(MUTANT_PROOF_TEST)/gate_timeout.log 2>&1
	grep -E '^FAIL gate mutant proof datapath_gate_test_enable: TIMEOUT' $(MUTANT_PROOF_TEST)/gate_timeout.log

# Each check on the bad input that it must fail on, and on a missing input
OWN_TEST := $(OWN_DIR)/tests
OWN_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef
expect_fail = ! ( $(1) ) > $(OWN_TEST)/$(2).log 2>&1; grep -E '$(3)' $(OWN_TEST)/$(2).log

test-own-checks: $(OWN_NETLIST_PARTITION) $(OWN_NETLIST_TOP) $(APPROVED_CELLS) test-mutant-proofs test-lef-outline \
    test-lane-power-proof test-reset-mutant-proofs test-spares test-scan-capture test-scan-en-window test-mask-select-proof \
    test-fill test-strap-lanes test-compare-def test-notch-windows test-lef-pins test-lef-fill \
    test-reset-region-proof test-reset-tree test-reset-assertion test-reset-pattern
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)/reset_x_rtl
	sed -f $(OWN_CASES)/scan_chain_cut.sed $< > $(OWN_TEST)/scan_chain_cut.v
	! cmp -s $< $(OWN_TEST)/scan_chain_cut.v
	$(call expect_fail,$(call scan_shift,$(PARTITION),8,$(OWN_TEST)/scan_chain_cut.v,$(PARTITION_MACROS),$(OWN_TEST)/scan_chain_cut),scan_chain_cut,^FAIL chain)
	sed -f $(OWN_CASES)/scan_enable_lost.sed $< > $(OWN_TEST)/scan_enable_lost.v
	! cmp -s $< $(OWN_TEST)/scan_enable_lost.v
	$(call expect_fail,$(call scan_shift,$(PARTITION),8,$(OWN_TEST)/scan_enable_lost.v,$(PARTITION_MACROS),$(OWN_TEST)/scan_enable_lost),scan_enable_lost,gave delays)
	$(call expect_fail,$(call scan_shift,$(PARTITION),8,$(OWN_TEST)/none.v,$(PARTITION_MACROS),$(OWN_TEST)/scan_missing),scan_missing,^FAIL)
	cp -r rtl $(OWN_TEST)/reset_x_rtl/
	sed -i -f $(OWN_CASES)/reset_x_sending.sed $(OWN_TEST)/reset_x_rtl/rtl/frame_formatter.v
	! cmp -s rtl/frame_formatter.v $(OWN_TEST)/reset_x_rtl/rtl/frame_formatter.v
	$(call expect_fail,$(call reset_x,$(OWN_TEST)/reset_x_rtl,$(OWN_TEST)/reset_x),reset_x_sending,^FAIL reset X)
	$(call expect_fail,FLOW_DIR=flow DATABASE=$(OWN_CASES)/partition_sparse.def SPARE_DEF=$(OWN_PNR)/$(PARTITION)/3_spares.def \
	    LEFS="$(OWN_LEFS) $(call macro_lef,$(PARTITION_MACROS))" $(CHECK_PNR) scripts/checks/utilization.tcl,utilization_sparse,FAIL utilization)
	$(call expect_fail,FLOW_DIR=flow DATABASE=$(OWN_TEST)/none.odb SPARE_DEF=$(OWN_PNR)/$(PARTITION)/3_spares.def $(CHECK_PNR) scripts/checks/utilization.tcl,utilization_missing,ERROR)
	$(call expect_fail,FLOW_DIR=flow DATABASE=$(OWN_PNR)/$(PARTITION)/1_floorplan.odb SPARE_DEF=$(OWN_PNR)/$(PARTITION)/1_floorplan.def \
	    $(CHECK_PNR) scripts/checks/utilization.tcl,utilization_no_spares,FAIL utilization: no spare)
	$(call expect_fail,DATABASE=$(OWN_CASES)/top_wide_channel.def \
	    LEFS="$(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(OWN_PNR)/$(PARTITION)/$(PARTITION).lef" $(CHECK_PNR) scripts/checks/channels.tcl,channels_wide,FAIL channels)
	$(call expect_fail,DATABASE=$(OWN_CASES)/hold_heavy.def LEFS="$(OWN_LEFS)" $(CHECK_PNR) scripts/checks/hold_area.tcl,hold_heavy,FAIL hold area)
	$(call expect_fail,$(call insertion_delay,top,$(OWN_PNR)/$(TOP)/4_cts.odb,$(TOP_SDC),$(call slow_libs,$(TOP_MACROS)) \
	    $(OWN_PNR)/$(PARTITION)/$(PARTITION)_slow_1p08V_125C.lib,,$(OWN_CASES)/partition_latency_late.txt) \
	    $(CHECK_PNR) scripts/checks/insertion_delay.tcl,insertion_late,FAIL insertion delay)
	$(call expect_fail,$(call check_approved,tests/cases/netlist_and4.v),approved_and4,FAIL)
	$(call expect_fail,$(MAKE) --no-print-directory check-flat-timing SIGNOFF_OUT=$(OWN_TEST)/no_signoff,flat_missing,no routed database)
	$(call expect_fail,MODE=func CORNER=$(SLOW_CORNER) LIBERTY="$(FLAT_LIBS_$(SLOW_CORNER))" SDC=$(TOP_SDC) \
	    TOP_NETLIST=$(OWN_NETLIST_TOP) PARTITION_NETLIST=$(OWN_NETLIST_PARTITION) TOP_SPEF=$(OWN_CASES)/flat_top_heavy_input.spef \
	    PARTITION_SPEF=$(OWN_CASES)/flat_partition_bare.spef $(CHECK_PNR) scripts/checks/flat_timing.tcl,flat_negative,FAIL flat timing func)
	$(call expect_fail,$(PYTHON) scripts/checks/ir_split.py --partition $(OWN_CASES)/ir_partition_report.json \
	    --top $(OWN_CASES)/ir_top_report.json,ir_over,FAIL IR split)
	$(call expect_fail,$(PYTHON) scripts/checks/ir_split.py --partition $(OWN_CASES)/ir_partition_report.json \
	    --top $(OWN_TEST)/none.json,ir_missing,FAIL IR split)
	$(call expect_fail,$(MAKE) --no-print-directory check-clock-slew CLOCK_SLEW_SDC=$(OWN_CASES)/clock_path_limit.sdc,clock_slew_limit,clock_path)
	awk -f $(OWN_CASES)/lef_pin_moved.awk $(PNR_TOP)/$(TOP).lef > $(OWN_TEST)/lef_pin_moved.lef
	$(call expect_fail,$(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE) --changed $(OWN_TEST)/lef_pin_moved.lef,lef_pin_moved,FAIL lef pins: MACRO $(TOP)$(comma) line .* outside OBS)
	sed -f $(OWN_CASES)/clock_buffer_weak.sed $(PNR_TOP)/final.def > $(OWN_TEST)/clock_buffer_weak.def
	! cmp -s $(PNR_TOP)/final.def $(OWN_TEST)/clock_buffer_weak.def
	$(call expect_fail,FLOW_DIR=flow CLOCK_PORTS='clk_core clk_dl' DATABASE=$(OWN_TEST)/clock_buffer_weak.def LEFS="$(OWN_LEFS) $(call macro_lef,$(TOP_MACROS)) $(PNR_PART)/$(PARTITION).lef" $(CHECK_PNR) scripts/checks/clock_cells.tcl,clock_buffer_weak,FAIL clock cells: .*\(sg13g2_buf_2\))
	@echo "own checks: every check failed on its bad input"

# The top's abstract against its L outline: nothing in the notch, and the
# outline given as an OVERLAP shape
lef_outline = $(PYTHON) scripts/checks/lef_outline.py --lef $(1) --def $(2) --macro $(3)
check-lef-outline: $(PNR_TOP)/$(TOP).lef
	$(call lef_outline,$<,$(PNR_TOP)/final.def,$(TOP))

# A small L: the fitted abstract passes, and a bounding-box abstract, a pin
# in the notch and a missing OVERLAP shape each fail. The writer's own
# abstract of the top must fail too, and the fitting must refuse a pin in
# the notch.
LEF_CASES := tests/cases/checks/lef_outline
LEF_TEST := $(OWN_DIR)/tests_lef_outline
test-lef-outline: $(PNR_TOP)/$(TOP).lef
	rm -rf $(LEF_TEST)
	mkdir -p $(LEF_TEST)
	$(call lef_outline,$(LEF_CASES)/fitted.lef,$(LEF_CASES)/l_die.def,block)
	! $(call lef_outline,$(LEF_CASES)/bounding_box.lef,$(LEF_CASES)/l_die.def,block) > $(LEF_TEST)/bounding_box.log
	grep -c 'FAIL lef outline: line .* OBS shape on Metal[14] covers 1600.000 um2 of the notch' $(LEF_TEST)/bounding_box.log | grep -qx 2
	! $(call lef_outline,$(LEF_CASES)/pin_in_notch.lef,$(LEF_CASES)/l_die.def,block) > $(LEF_TEST)/pin_in_notch.log
	grep -q 'FAIL lef outline: line 17: PIN clk shape on Metal4 covers 0.144 um2' $(LEF_TEST)/pin_in_notch.log
	! $(call lef_outline,$(LEF_CASES)/no_overlap.lef,$(LEF_CASES)/l_die.def,block) > $(LEF_TEST)/no_overlap.log
	grep -q 'FAIL lef outline: no OVERLAP shape' $(LEF_TEST)/no_overlap.log
	! $(call lef_outline,$(PNR_TOP)/abstract/$(TOP).lef,$(PNR_TOP)/final.def,$(TOP)) > $(LEF_TEST)/written.log
	grep -q 'FAIL lef outline: line .* OBS shape on TopMetal2 covers 812952.806 um2 of the notch' $(LEF_TEST)/written.log
	$(PYTHON) flow/lib/abstract_outline.py --lef $(LEF_CASES)/bounding_box.lef --def $(LEF_CASES)/l_die.def \
	    --macro block --out $(LEF_TEST)/fitted.lef
	cmp $(LEF_TEST)/fitted.lef $(LEF_CASES)/fitted.lef
	! $(PYTHON) flow/lib/abstract_outline.py --lef $(LEF_CASES)/pin_in_notch.lef --def $(LEF_CASES)/l_die.def \
	    --macro block --out $(LEF_TEST)/pin_in_notch.lef 2> $(LEF_TEST)/fit_pin.log
	grep -q 'a pin shape lies in the notch' $(LEF_TEST)/fit_pin.log
	@echo "lef outline: every bad abstract failed"

# Clock nets of both levels: only the clock gate and buffers or inverters of
# drive 4 and up
check-clock-cells:
	$(call own_pnr,$(OWN_DIR)/clock_cells/$(PARTITION).log,FLOW_DIR=flow CLOCK_PORTS=clk_core DATABASE=$(OWN_PNR)/$(PARTITION)/$(OWN_STAGE).odb,scripts/checks/clock_cells.tcl)
	$(call own_pnr,$(OWN_DIR)/clock_cells/$(TOP).log,FLOW_DIR=flow CLOCK_PORTS='clk_core clk_dl' DATABASE=$(OWN_PNR)/$(TOP)/$(OWN_STAGE).odb,scripts/checks/clock_cells.tcl)

# The top's abstract keeps release 1.0's size, origin, pins and outline, so
# that the chip's integration does not change. The reference is release
# 1.0's abstract without its obstructions, written by lef-reference from that
# release's build (LEF=its build/pnr/laholm_tpg/laholm_tpg.lef).
# The partition's abstract keeps release 1.3's, from which release 1.3.1 was
# built, and is held to it the same way.
# Release 1.5 adds the partition's two reset pins of its own reset stage,
# which must be new while every other pin keeps its place.
LEF_REFERENCE := $(OWN_CASES)/lef_pins/$(TOP)_release_1_0.lef
LEF_REFERENCE_PARTITION := $(OWN_CASES)/lef_pins/$(PARTITION)_release_1_3.lef
LEF_ADDED_PARTITION := rst_core_sync_n rst_core_clr_n
check-lef-pins: $(PNR_TOP)/$(TOP).lef $(PNR_PART)/$(PARTITION).lef
	$(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE) --changed $(PNR_TOP)/$(TOP).lef
	$(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE_PARTITION) --changed $(PNR_PART)/$(PARTITION).lef \
	    $(foreach pin,$(LEF_ADDED_PARTITION),--added $(pin))

# The partition's reference with the two pins added passes when both are
# named. Either pin unnamed, an existing pin moved beside them, an existing
# pin named as added and named pins that are missing must each fail.
LEF_PINS_TEST := $(OWN_DIR)/tests_lef_pins
lef_pins_added = $(PYTHON) scripts/checks/lef_pins.py --released $(LEF_REFERENCE_PARTITION) --changed $(1) \
    $(foreach pin,$(2),--added $(pin))
test-lef-pins:
	rm -rf $(LEF_PINS_TEST)
	mkdir -p $(LEF_PINS_TEST)
	awk -f $(OWN_CASES)/lef_pins_added.awk $(LEF_REFERENCE_PARTITION) > $(LEF_PINS_TEST)/added.lef
	awk -v move=1 -f $(OWN_CASES)/lef_pins_added.awk $(LEF_REFERENCE_PARTITION) > $(LEF_PINS_TEST)/added_moved.lef
	$(call lef_pins_added,$(LEF_PINS_TEST)/added.lef,$(LEF_ADDED_PARTITION)) > $(LEF_PINS_TEST)/added.log
	grep -E '^lef pins: $(PARTITION): .* 2 added: rst_core_sync_n rst_core_clr_n;' $(LEF_PINS_TEST)/added.log
	! $(call lef_pins_added,$(LEF_PINS_TEST)/added.lef,) > $(LEF_PINS_TEST)/unnamed.log
	grep -c -E '^FAIL lef pins: MACRO $(PARTITION): PIN rst_core_(sync|clr)_n is new and not named as added$$' \
	    $(LEF_PINS_TEST)/unnamed.log | grep -qx 2
	! $(call lef_pins_added,$(LEF_PINS_TEST)/added.lef,rst_core_sync_n) > $(LEF_PINS_TEST)/one_unnamed.log
	grep -E '^FAIL lef pins: MACRO $(PARTITION): PIN rst_core_clr_n is new and not named as added$$' $(LEF_PINS_TEST)/one_unnamed.log
	! $(call lef_pins_added,$(LEF_PINS_TEST)/added_moved.lef,$(LEF_ADDED_PARTITION)) > $(LEF_PINS_TEST)/moved.log
	grep -E "^FAIL lef pins: MACRO $(PARTITION), line [0-9]+ outside OBS: .* \(PIN rst_core_n\)$$" $(LEF_PINS_TEST)/moved.log
	! $(call lef_pins_added,$(LEF_PINS_TEST)/added.lef,$(LEF_ADDED_PARTITION) rst_core_n) > $(LEF_PINS_TEST)/existing.log
	grep -E '^FAIL lef pins: MACRO $(PARTITION): PIN rst_core_n is named as added but is in the released abstract$$' \
	    $(LEF_PINS_TEST)/existing.log
	! $(call lef_pins_added,$(LEF_REFERENCE_PARTITION),$(LEF_ADDED_PARTITION)) > $(LEF_PINS_TEST)/absent.log
	grep -c -E '^FAIL lef pins: MACRO $(PARTITION): PIN rst_core_(sync|clr)_n is named as added but is not in the changed abstract$$' \
	    $(LEF_PINS_TEST)/absent.log | grep -qx 2
	@echo "lef pins: the added pins passed when named and every bad input failed"

lef-reference:
	test -f "$(LEF)" || { echo "give LEF=the release 1.0 build's $(TOP).lef"; exit 1; }
	mkdir -p $(dir $(LEF_REFERENCE))
	{ echo "# $(TOP) abstract of release 1.0 (commit f02d34e) without its OBS sections,"; \
	  echo "# written by make lef-reference from that release's build"; \
	  awk '/^ *OBS *$$/ { skip = 1; next } skip && /^ *END *$$/ { skip = 0; next } !skip' $(LEF); } > $(LEF_REFERENCE)

lef-reference-partition:
	test -f "$(LEF)" || { echo "give LEF=the release 1.3 build's $(PARTITION).lef"; exit 1; }
	mkdir -p $(dir $(LEF_REFERENCE_PARTITION))
	{ echo "# $(PARTITION) abstract of release 1.3 (commit f251def) without its OBS sections,"; \
	  echo "# written by make lef-reference-partition from the release build of 1.3.1, whose abstract is release 1.3's"; \
	  awk '/^ *OBS *$$/ { skip = 1; next } skip && /^ *END *$$/ { skip = 0; next } !skip' $(LEF); } > $(LEF_REFERENCE_PARTITION)

# Hit counter cases of the testbench, from the model
hit-cases:
	$(PYTHON) tests/gen_hit_cases.py --model model --out tests/cases/hit_counter

# Spare-cell islands of each level against the flow's island table: every
# spare present, tied on its own tie cells, flops on the clock tree and out of
# the scan chains, fixed, and every logic cell within reach of an island
SPARE_DIR := $(OWN_DIR)/spares
SPARE_ISLANDS_PARTITION := lane0_control,lane0_tail,lane1_control,lane1_tail,config
SPARE_ISLANDS_TOP := regs,readout,fifo,sorter,formatter,decoder
SPARE_LEFS_PARTITION := $(STDCELL_LEF) $(call macro_lef,$(PARTITION_MACROS))
SPARE_LEFS_TOP := $(STDCELL_LEF) $(call macro_lef,$(TOP_MACROS)) $(OWN_PNR)/$(PARTITION)/$(PARTITION).lef
spare_cells = $(PYTHON) scripts/checks/spare_cells.py --def $(1) $(foreach lef,$(2),--lef $(lef)) \
    --spares $(or $(5),flow/lib/spares.tcl) --clock-rules flow/lib/clock.tcl --islands $(3) --clock-ports $(4) \
    --clock-spare sg13g2_buf_8
SPARE_USED_PARTITION ?=
spare_partition = $(call spare_cells,$(1),$(SPARE_LEFS_PARTITION),$(SPARE_ISLANDS_PARTITION),clk_core,$(2)) \
    $(if $(SPARE_USED_PARTITION),--used $(SPARE_USED_PARTITION))
spare_top = $(call spare_cells,$(1),$(SPARE_LEFS_TOP),$(SPARE_ISLANDS_TOP),clk_core$(comma)clk_dl)
spare_log = mkdir -p $(SPARE_DIR); status=0; $(2) > $(SPARE_DIR)/$(1).log 2>&1 || status=$$?; \
    cat $(SPARE_DIR)/$(1).log; exit $$status

check-spares:
	status=0; \
	( $(call spare_log,$(PARTITION).$(OWN_STAGE),$(call spare_partition,$(OWN_PNR)/$(PARTITION)/$(OWN_STAGE).def)) ) || status=1; \
	( $(call spare_log,$(TOP).$(OWN_STAGE),$(call spare_top,$(OWN_PNR)/$(TOP)/$(OWN_STAGE).def)) ) || status=1; \
	exit $$status

# The partition as continuous integration places it, before the clock tree
check-spares-placed-partition:
	$(call spare_log,$(PARTITION).3_spares,$(call spare_partition,$(OWN_PNR)/$(PARTITION)/3_spares.def))

# Each bad copy of the partition's routed DEF must fail with its own message,
# as must a spoilt island table, a missing DEF and a cell that no LEF holds
SPARE_BASE := $(OWN_PNR)/$(PARTITION)/final.def
SPARE_SED_CASES := spare_input_open spare_scan_data spare_scan_enable spare_tie_shared spare_clock_lost spare_placed
SPARE_AWK_CASES := spare_missing spare_scan_output
test-spares: OWN_TEST := $(SPARE_DIR)/tests
test-spares:
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	for case in $(SPARE_SED_CASES); do sed -f $(OWN_CASES)/$$case.sed $(SPARE_BASE) > $(OWN_TEST)/$$case.def; done
	for case in $(SPARE_AWK_CASES); do awk -f $(OWN_CASES)/$$case.awk $(SPARE_BASE) > $(OWN_TEST)/$$case.def; done
	for case in $(SPARE_SED_CASES) $(SPARE_AWK_CASES); do ! cmp -s $(SPARE_BASE) $(OWN_TEST)/$$case.def || exit 1; done
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_missing.def),spare_missing,^FAIL spare cells: island lane1_tail lacks spare_lane1_tail_xor2_1_0$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_input_open.def),spare_input_open,^FAIL spare cells: spare spare_lane0_control_nand2_1_1 input B is open$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_scan_data.def),spare_scan_data,^FAIL spare cells: spare spare_config_sdfrbpq_1_1 joins a scan chain: SCD on scan_in\[0\]$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_scan_enable.def),spare_scan_enable,^FAIL spare cells: spare spare_config_sdfrbpq_1_0 joins a scan chain: SCE on scan_en$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_scan_output.def),spare_scan_output,^FAIL spare cells: spare spare_lane1_tail_sdfrbpq_1_1 joins a scan chain: Q drives .* SCD$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_tie_shared.def),spare_tie_shared,^FAIL spare cells: tie net spare_lane0_tail_nor2_1_1_low has a load outside its spare: spare_lane0_tail_nor2_1_2 A$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_clock_lost.def),spare_clock_lost,^FAIL spare cells: spare spare_lane1_control_sdfrbpq_1_0 CLK is not on a clock net: spare_lane1_control_sdfrbpq_1_0_low is a tie net$$)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/spare_placed.def),spare_placed,^FAIL spare cells: spare_config_inv_2_0 is PLACED$(comma) not FIXED$$)
	sed -f $(OWN_CASES)/spare_table_broken.sed flow/lib/spares.tcl > $(OWN_TEST)/spares_broken.tcl
	! cmp -s flow/lib/spares.tcl $(OWN_TEST)/spares_broken.tcl
	$(call expect_fail,$(call spare_partition,$(SPARE_BASE),$(OWN_TEST)/spares_broken.tcl),spare_table_broken,^FAIL spare cells: .*spare_island_cells entry .sg13g2_xor2_1 one. does not parse)
	$(call expect_fail,$(call spare_partition,$(OWN_TEST)/none.def),spare_def_missing,^FAIL spare cells: .*No such file)
	$(call expect_fail,$(call spare_cells,$(SPARE_BASE),$(STDCELL_LEF),$(SPARE_ISLANDS_PARTITION),clk_core),spare_cell_unknown,^FAIL spare cells: cells not in any LEF: RM_IHPSG13_1P_64x64_c2_bm_bist)
	@echo "spare cells: every bad input failed"
