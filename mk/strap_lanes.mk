# Lanes of the partition's TopMetal2 fill, left free for the top's straps

.PHONY: check-strap-lanes test-strap-lanes strap-lanes-case

# Bands WIDTH wide, centred OFFSET + k * PITCH above the partition's bottom
# edge (um). A lane is the 4 um strap with 4 um on each side, which is the
# 3 um fill spacing of TM2Fil.c and 1 um to spare. The partition copies sit
# 14 pitches apart, so one set of lanes serves all four.
STRAP_LANES ?= TopMetal2:20.0:37.8:12.0

STRAP_LANES_DIR := $(OWN_DIR)/strap_lanes
STRAP_LANES_DEF ?= $(PNR_TOP)/final.def

# The tech LEF is read for the vias of the top's signal nets
strap_lanes = $(PYTHON) scripts/checks/strap_lanes.py --def $(1) --block $(PARTITION) --lef $(2) \
    --lef $(PLATFORM_LEF_DIR)/sg13g2_tech.lef --lanes $(3)

check-strap-lanes:
	mkdir -p $(STRAP_LANES_DIR)
	status=0; $(call strap_lanes,$(STRAP_LANES_DEF),$(PNR_PART)/$(PARTITION).lef,$(STRAP_LANES)) \
	    > $(STRAP_LANES_DIR)/$(TOP).log 2>&1 || status=$$?; cat $(STRAP_LANES_DIR)/$(TOP).log; exit $$status

# The case is cut from a routed top-level DEF, release 1.4's when committed
STRAP_LANES_CASES := tests/cases/strap_lanes
STRAP_LANES_SOURCE ?= $(PNR_TOP)/final.def
STRAP_LANES_SOURCE_NAME ?= the routed top-level DEF

strap-lanes-case:
	$(PYTHON) $(STRAP_LANES_CASES)/excerpt.py --def $(STRAP_LANES_SOURCE) --source "$(STRAP_LANES_SOURCE_NAME)" \
	    --block $(PARTITION) --layer TopMetal2 --out $(STRAP_LANES_CASES)/good.def

# The excerpt passes, and so does a strap moved 2 um, inside the 4 um its
# lane leaves on each side. A strap moved 6 um, lanes 5 um off, a flipped
# copy, a copy with no strap over it, no copy at all, an undefined via, a
# wiring line not read, a signal net on TopMetal2 and a missing DEF must
# each fail.
strap_lanes_case = $(call strap_lanes,$(1),$(STRAP_LANES_CASES)/partition.lef,$(or $(2),$(STRAP_LANES)))
strap_lanes_edit = sed -f $(STRAP_LANES_CASES)/$(1).sed $(STRAP_LANES_CASES)/good.def > $(OWN_TEST)/$(1).def; \
    ! cmp -s $(STRAP_LANES_CASES)/good.def $(OWN_TEST)/$(1).def

test-strap-lanes: OWN_TEST := $(STRAP_LANES_DIR)/tests
test-strap-lanes:
	rm -rf $(OWN_TEST)
	mkdir -p $(OWN_TEST)
	$(call strap_lanes_case,$(STRAP_LANES_CASES)/good.def) > $(OWN_TEST)/good.log
	grep -c -E '^strap lanes: u_part[0-3] at .*: 14 straps over it .* 0 shapes outside the lanes: PASS$$' $(OWN_TEST)/good.log \
	    | grep -qx 4
	grep -E '^strap lanes: PASS$$' $(OWN_TEST)/good.log
	$(call strap_lanes_edit,strap_nudged)
	$(call strap_lanes_case,$(OWN_TEST)/strap_nudged.def) > $(OWN_TEST)/strap_nudged.log
	grep -E '^strap lanes: PASS$$' $(OWN_TEST)/strap_nudged.log
	$(call strap_lanes_edit,strap_shifted)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/strap_shifted.def),strap_shifted,^FAIL strap lanes: u_part1: wire of VSS at line [0-9]+ \( 0.960 556.980 2741.280 560.980 \) lies 2.000 um outside lane 0 )
	grep -c '^FAIL strap lanes: u_part' $(OWN_TEST)/strap_shifted.log | grep -qx 1
	$(call expect_fail,$(call strap_lanes_case,$(STRAP_LANES_CASES)/good.def,TopMetal2:25.0:37.8:12.0),lanes_off,^FAIL strap lanes: u_part0: wire of VDD at line [0-9]+ .* lies 1.000 um outside lane)
	$(call strap_lanes_edit,partition_flipped)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/partition_flipped.def),partition_flipped,^FAIL strap lanes: u_part2 is placed FS$(comma) and only N is read$$)
	$(call strap_lanes_edit,partition_moved)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/partition_moved.def),partition_moved,^FAIL strap lanes: u_part3: no strap on TopMetal2 over it$$)
	$(call strap_lanes_edit,copies_removed)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/copies_removed.def),copies_removed,^FAIL strap lanes: no placed copy of $(PARTITION) in )
	$(call strap_lanes_edit,via_undefined)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/via_undefined.def),via_undefined,^FAIL strap lanes: SPECIALNETS line [0-9]+ not read .via via6_7_\S+ is defined neither in the DEF)
	$(call strap_lanes_edit,wiring_unread)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/wiring_unread.def),wiring_unread,^FAIL strap lanes: SPECIALNETS line [0-9]+ not read \(routing points expected\): NEW TopMetal2 4000 \+ SHAPE STRIPE \+ WIDTH 3000 )
	$(call strap_lanes_edit,signal_wiring)
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/signal_wiring.def),signal_wiring,^FAIL strap lanes: NETS line [0-9]+: signal wiring on TopMetal2 is not read: )
	$(call expect_fail,$(call strap_lanes_case,$(OWN_TEST)/none.def),missing,^FAIL strap lanes: .*none.def)
	@echo "strap lanes: the excerpt and the nudged strap passed and every bad input failed"
