Revision B: XOR, frozen table and hand-off views
================================================

The revision B database that the ECO scripts in ``eco/`` wrote on the routed base of
``runs/route-first.rst`` (``build/flow/final.*``) was checked, together with the databases of
each change alone. The runs below used four threads.

GDS XOR
-------

``make check-xor`` compared ``build/flow/final.gds`` with ``build/eco/b/final.gds`` in 45 s.
The layer lists come from the kit's stream map and layer properties. The result is clean::

    XOR: not compared, the kit's layers from Metal1 up: Metal1 8 Via1 19 Metal2 10 Via2 29 Metal3 30
      Via3 49 Metal4 50 Via4 66 Metal5 67 TopVia1 125 TopMetal1 126 TopVia2 133 TopMetal2 134
    XOR: Activ.drawing          1/0  front end    8846234 polygons         0 texts, 0 and 0 differ
    XOR: GatPoly.drawing        5/0  front end    7206870 polygons         0 texts, 0 and 0 differ
    XOR: Cont.drawing           6/0  front end   14973906 polygons         0 texts, 0 and 0 differ
    XOR: pSD.drawing           14/0  front end    1720979 polygons         0 texts, 0 and 0 differ
    XOR: NWell.drawing         31/0  front end    1389741 polygons         0 texts, 0 and 0 differ
    XOR: CLEAN below Metal1 on 5 front-end layers (Activ.drawing GatPoly.drawing Cont.drawing
      pSD.drawing NWell.drawing) and 5 other layers

The five other layers (cell boundaries, the SRAM marker, device labels and diode markers) were
equal as well. ``make check-xor-bad`` moved the first scan flop of the revision's GDS by one site
(0.48 um) and failed as it should::

    XOR-FAIL: Activ.drawing 1/0: 48 polygons and 0 texts differ
    XOR-FAIL: GatPoly.drawing 5/0: 103 polygons and 0 texts differ
    XOR-FAIL: Cont.drawing 6/0: 160 polygons and 0 texts differ
    XOR-FAIL: pSD.drawing 14/0: 5 polygons and 0 texts differ
    XOR-FAIL: NWell.drawing 31/0: 4 polygons and 0 texts differ

Frozen table, structure and crossings
-------------------------------------

``signoff run signoff/rast_b.toml --only frozen,structure,crossings --out build/b-frozen -j 4``
took 62 s::

    PASS  structure    7 of 7 items passed, 14 s
    PASS  crossings    6 of 6 items passed, 32 s
    PASS  frozen       11 of 11 items passed, 61 s
    SIGNOFF PARTIAL rast_b (not signed off): 3 passed; not run: lock, design, bench, ...

Every kept item (ports, placement, base layers, pins, pin order, outline, clock tree, and the
layers TopVia1 to TopMetal2) had 0 changes, with 0 cells added, removed, resized or moved and 223
nets rerouted. No ``except`` entry was needed. ``make synth-b`` gave the netlist that the
configuration compares with (33,649 cells, 31,919 logic cells, against 33,645 and 31,875 for the
base RTL).

The design description of revision B was not yet in the tree. For this run it was a copy of
``design.json`` with the files of ``build/eco/rtl_b/``. The description written for the B bench
has the same top, files, clocks and resets, and differs only in its bench and model, which these
three checks do not read. The other checks of the configuration were not run.

Spares and scan chains
----------------------

``scripts/spare_report.tcl`` found 69 of the 2,805 spare cells used: 42 by the saturation flag,
all in the hub cluster, and 27 by the stall rule, in 15 groups of the logic band
(``doc/spares.rst``). Every used spare flop keeps its scan input and still drives the next flop of
its chain. ``make check-scan CHECK_NETLIST=build/eco/b/final.v`` passed::

    SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops, 220.4 us simulated

Hand-off views
--------------

The views of both revisions were written in one session per corner and mode, 31 s for the base and
26 s for revision B. The check of revision B ends::

    HANDOFF: ports and 159 LEF pins as in build/handoff
    HANDOFF: XOR: CLEAN below Metal1 on 5 front-end layers (...) and 5 other layers
    HANDOFF: spares used by change: flag 42 stall 27
    HANDOFF: views consistent

``make handoff-check-bad`` (a LEF cut short) and ``make handoff-b-check-bad`` (the XOR result of the
moved flop) both failed as they should::

    HANDOFF-ERROR: build/handoff/truncated/rast.lef holds no whole macro rast
    HANDOFF-ERROR: build/handoff_b/differing/rast_xor.txt is no clean XOR against the base

Not run
-------

- The whole sign-off of revision B, and its equivalence, RTL, bench and mutant checks.
- The kit's DRC and LVS on the revision's GDS.
