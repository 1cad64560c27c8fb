# Fill of both levels by the kit's fill script, on each level's routed GDS.
# The partition fills every layer it draws on. The top keeps out of the
# partitions on those layers and fills TopMetal2 over them between its own
# straps, which cross the partitions.

FILL_INSET ?= 3.0

.PHONY: fill fill-partition fill-top
fill: fill-partition fill-top
fill-partition: $(PNR_PART)/final_filled.gds
fill-top: $(PNR_TOP)/final_filled.gds

fill_gds = PDK_ROOT=$(PDK_ROOT) $(PYTHON) flow/lib/fill.py --gds $(1) --top $(2) --out $(3) --work $(dir $(3))fill \
    --klayout $(KLAYOUT) --inset $(FILL_INSET) $(4) > $(3:.gds=.log) 2>&1 || { cat $(3:.gds=.log); exit 1; }; \
    grep '^fill:' $(3:.gds=.log)

$(PNR_PART)/final_filled.gds: $(PNR_PART)/final.gds flow/lib/fill.py
	$(call fill_gds,$<,$(PARTITION),$@,$(foreach macro,$(PARTITION_MACROS),--keep-out $(macro)) --leave TopMetal2)

$(PNR_TOP)/final_filled.gds: $(PNR_TOP)/final.gds $(PNR_PART)/final_filled.gds flow/lib/fill.py
	$(call fill_gds,$<,$(TOP),$@,$(foreach macro,$(TOP_MACROS),--keep-out $(macro)) \
	    --block $(PARTITION)=$(PNR_PART)/final_filled.gds)
