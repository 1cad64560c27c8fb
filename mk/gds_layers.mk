# GDS layers changed between a released layout and a metal-only change of it,
# for the fab's list of new masks. Both layouts are given on the command line:
#   make check-gds-layers GDS_RELEASED=released.gds GDS_CHANGED=changed.gds

.PHONY: check-gds-layers test-gds-layers

GDS_RELEASED ?=
GDS_CHANGED ?=
GDS_TOP ?= $(PARTITION)
GDS_LAYERS_THREADS ?= 4
GDS_LAYER_TABLE := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
GDS_LAYERS_DIR := $(BUILD)/checks/gds_layers
GDS_LAYERS_CASES := tests/cases/checks/gds_layers

gds_layers = $(PYTHON) scripts/checks/gds_layers.py --released $(1) --changed $(2) --top $(GDS_TOP) \
    --layer-table $(GDS_LAYER_TABLE) --threads $(GDS_LAYERS_THREADS)
gds_given = test -n "$(GDS_RELEASED)" $(if $(1),-a -n "$(GDS_CHANGED)") \
    || { echo "FAIL gds layers: give GDS_RELEASED=$(if $(1), and GDS_CHANGED=)"; exit 1; }

check-gds-layers:
	$(call gds_given,changed)
	$(call gds_layers,$(GDS_RELEASED),$(GDS_CHANGED)) --out $(GDS_LAYERS_DIR)/report.txt

# Copies of the released layout: a standard cell of the top cell moved by
# eight sites must fail on base layers and on the top cell's instances, a
# Metal3 rectangle must pass with Metal3 alone, and a layer that the kit does
# not name and a missing file must fail.
gds_copy = $(PYTHON) $(GDS_LAYERS_CASES)/edit_copy.py --gds $(GDS_RELEASED) --top $(GDS_TOP) --out $(OWN_TEST)/$(1).gds

test-gds-layers: OWN_TEST := $(GDS_LAYERS_DIR)/tests
test-gds-layers:
	$(call gds_given)
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	$(call gds_copy,cell_moved) move --cell sg13g2_buf_2 --by 3.84,0
	$(call expect_fail,$(call gds_layers,$(GDS_RELEASED),$(OWN_TEST)/cell_moved.gds),cell_moved,^FAIL gds layers: .* base layers: Activ.drawing 1/0$(comma) GatPoly.drawing 5/0$(comma) Cont.drawing 6/0)
	grep -E '^FAIL gds layers: top-level instances of cells with base layers differ: 1 only in released$(comma) 1 only in changed \(sg13g2_buf_2 ' \
	    $(OWN_TEST)/cell_moved.log
	$(call gds_copy,metal_added) add --layer 30/0 --lower-left 700,250 --upper-right 702,252
	$(call gds_layers,$(GDS_RELEASED),$(OWN_TEST)/metal_added.gds) > $(OWN_TEST)/metal_added.log
	grep -E '^Metal3.drawing +30/0 +metal +XOR' $(OWN_TEST)/metal_added.log
	grep -E '^gds layers: 1 of [0-9]+ layers differ$(comma) every one metal or via: Metal3.drawing$$' $(OWN_TEST)/metal_added.log
	$(call gds_copy,layer_unknown) add --layer 255/0 --lower-left 700,250 --upper-right 702,252
	$(call expect_fail,$(call gds_layers,$(GDS_RELEASED),$(OWN_TEST)/layer_unknown.gds),layer_unknown,^FAIL gds layers: layers not in the kit.s layer table: 255/0 in the changed layout$$)
	$(call expect_fail,$(call gds_layers,$(GDS_RELEASED),$(OWN_TEST)/none.gds),gds_missing,^FAIL gds layers: no GDS .*none.gds$$)
	@echo "gds layers: the moved cell, the unknown layer and the missing file failed, the added Metal3 passed"
