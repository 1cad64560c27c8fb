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

# Hit counter cases of the testbench, from the patched model. The released
# cases written by the patched model must equal tests/cases/top but for the
# config case's read of 8'h0E, which release 1.1 answers with 16'h001F.
HIT_CASES := tests/cases/hit_counter

.PHONY: eco-hit-cases eco-released-cases

eco-hit-cases: $(ECO_SRC)/applied
	$(PYTHON) tests/gen_hit_cases.py --model $(ECO_SRC)/model --out $(HIT_CASES)

eco-released-cases: $(ECO_SRC)/applied
	$(PYTHON) tests/gen_hit_cases.py --model $(ECO_SRC)/model --released $(ECO)/released_cases
