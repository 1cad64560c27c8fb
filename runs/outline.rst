Outline frozen in the flow
==========================

Until now ``flow/outline.tcl`` sized the partitions and the die at every
build from the synthesized partition's area, so any change of synthesis
would have moved the die, the partitions, the pins and the power grid. The
outline is now the specification's (a ``die_area_um2`` goal in both limits
files), and the file states it as fixed numbers: 134 partition rows, a
partition width of 1,514.88 um, a die width of 2,742.24 um and the inner
corner at (1,644.96, 1,368.36) um. Heights follow from the rows, the
channels and the margins as before.

The partition's floorplan now only checks the fit. The synthesized cells,
flops counted as scan flops, and the 16,330 um2 layout reserve must fit the
frozen core less both SRAM keep-outs at 53% within one point. At RTL freeze
(``26c8974``) the build prints::

    outline: 326890 um2 synthesized and 16330 um2 reserved in 648189 um2 free, 53.0% (at most 54%)

Stop on a larger netlist
------------------------

The partition's floorplan was run once with a synthesized area 5% larger,
given on the command line
(``make build/pnr/tpg_partition/1_floorplan.odb PARTITION_AREA=build/partition_area_105.tcl``,
the file written by ``make test-outline-fit``). It stopped before the
floorplan was drawn::

    outline: 343234 um2 synthesized and 16330 um2 reserved in 648189 um2 free, 55.5% (at most 54%)
    Error: floorplan.tcl, 12 outline: the synthesized partition needs 55.5% of the frozen 1514.88 x 514.08 um outline, over 54%; the outline is frozen and does not grow
    make: *** [flow/flow.mk:64: build/pnr/tpg_partition/1_floorplan.odb] Error 1

``make test-outline-fit`` repeats the pair on every build (the real area
passes, 5% more fails with that message) and runs in CI.

Layout unchanged
----------------

``make layout abstract-top`` was run before and after the change on the same
build folder, and every stage of both levels ran again, since the outline
file is an input of each. The DEF of every stage and both GDS files kept
their SHA-256:

=====================================  ================
File                                   SHA-256 (first 16)
=====================================  ================
tpg_partition/1_floorplan.def          61188583f9d4ca0c
tpg_partition/3_place.def              313c4a74fee980f7
tpg_partition/final.def                29117f6435cafba7
tpg_partition/final.gds                40fc8c2a6a7a630f
laholm_tpg/1_floorplan.def             8abcf7cc052c00aa
laholm_tpg/3_place.def                 811b96b4b4f1f4c6
laholm_tpg/final.def                   f2faa834f1fe4298
laholm_tpg/final.gds                   f1be1d759b612be1
=====================================  ================

The other stages' DEFs (pdn, clock tree, global and detailed route) were
compared too and are equal as well. Sign-off's goals check reads
``die_area_um2`` = 5,784,042 um2 at the top and 778,770 um2 at the
partition against 5,784,100 and 778,800 (``signoff run --only
lock,placement,goals`` on these layouts; the top's run also reports its two
bench goals as unmeasured, since the bench was not part of it).
