Closing sign-off of both revisions
==================================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran three times, each time in a fresh clone
beside the working tree (so that the lock check is judged) with an empty ``build/``. The make synthesized the
RTL, ran the flow to the routed GDS, applied both ECO scripts to the routed base with their
equivalence proofs, synthesized revision B's patched RTL, made the B bench copy, and then ran the
sign-off command on ``signoff/rast.toml`` and ``signoff/rast_b.toml`` and the project's own checks on
each revision's routed netlist.

First run: commit 7882757
-------------------------

Both configurations gave SIGNOFF PASS (``rast`` 29 passed, ``rast_b`` 30 passed), and the base's own
checks passed. The reset X check on revision B's netlist then failed, because the check still
expected the base's ``REVISION`` value::

    XCHECK-ERROR: 10733.9 ns reply 11 is 11020000000000b0, last 0
    XCHECK-ERROR: 21614.4 ns reply 33 is 33020000000000b0, last 0
    XCHECK FAIL: test both, 2 errors

The design answered 0xB0 as revision B must. The make also stopped at that failure, so the XOR check
did not run in it. The check was given the expected revision (``CHECK_REVISION``, b0 for revision
B), and ``make signoff`` was changed to run every own check with ``make -k``, so that one failure no
longer hides the others (commit c596291). The sign-off figures of this run were recorded in
``runs/signoff.csv`` (commit e52a0aa).

Second run: commit e52a0aa
--------------------------

The whole make took 64 minutes and ended with exit 0. The ``--record`` pass rewrote
``runs/signoff.csv`` with the same figures as the first run, so the file did not change. Excerpt of
the base report (``build/signoff/rast``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  slack        39 of 39 items passed, 330 s
    PASS  gatesim      22 of 22 items passed, 509 s
    PASS  lvs          10 of 10 items passed, 667 s
    PASS  mutants      2 of 2 items passed, 752 s
    PASS  drc          3 of 3 items passed, 1634 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of revision B's (``build/signoff/rast_b``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       11 of 11 items passed, 278 s
    PASS  equiv        6 of 6 items passed, 271 s
    PASS  slack        39 of 39 items passed, 735 s
    PASS  mutants      2 of 2 items passed, 1165 s
    PASS  drc          3 of 3 items passed, 1862 s
    SIGNOFF PASS rast_b: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks on the base's routed netlist and on revision B's::

    check_floorplan: 9 passed, 0 failed      (utilization 53.81% over the L, farthest cell 86.6 um from a spare group)
    SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops   (base and B)
    XCHECK PASS: test both / acq / disp      (RTL, base netlist, B netlist with +revision=b0)
    XOR: CLEAN below Metal1 on 5 front-end layers (Activ.drawing GatPoly.drawing Cont.drawing
      pSD.drawing NWell.drawing) and 5 other layers

``rebuilt``, ``levels`` and ``faults`` do not apply (no listed view, no hardened block, no planted
fault). The base's ``frozen`` does not apply, since only revision B freezes a start. Density was
not checked by the DRC, as the chip fills.

Third run: commit 65ce2a1
-------------------------

The kit's antenna deck, which the sign-off DRC leaves out, marked three decap cells that the router
had placed beside its own diodes (``runs/antenna-gds.rst``). The flow now places every fill cell
again after the route, and ``make signoff`` runs the kit's antenna deck and a stricter copy on both
revisions' GDS (``make check-antenna-gds``). ``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran
again in a fresh clone of commit 65ce2a1 with an empty ``build/``. It took 104 minutes and ended with
exit 0::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS rast_b: 30 passed; not applicable: rebuilt, levels, faults, record
    check_floorplan: 9 passed, 0 failed
    SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops   (base and B)
    XCHECK PASS: test both / acq / disp      (RTL, base netlist, B netlist with +revision=b0)
    XOR: CLEAN below Metal1 on 5 front-end layers (Activ.drawing GatPoly.drawing Cont.drawing
      pSD.drawing NWell.drawing) and 5 other layers
    ANTENNA PASS: 0 markers in 31 rules (build/checks/antenna/antenna_kit.lyrdb)
    ANTENNA PASS: 0 markers in 31 rules (build/checks/antenna/antenna_strict.lyrdb)
    ANTENNA PASS: 0 markers in 31 rules (build/checks_b/antenna/antenna_kit.lyrdb)
    ANTENNA PASS: 0 markers in 31 rules (build/checks_b/antenna/antenna_strict.lyrdb)

The ``--record`` pass wrote the same figures to ``runs/signoff.csv`` as the second run, so the
file did not change. The ECO figures below and the clock report are also the same.

Fourth run: commit 84a4717
--------------------------

Two figures in the table of this record and in the README were not those of the sign-off
command's report: the scan shift setup slack, given as
+30.20 ns where ``report.json`` reads +28.885 ns (the path-delay bound from ``rst_acq_n`` through
the test-mode bypass to the coalescer flops' resets), and the fast setup slack, given as 4.650 ns
where it reads 4.636 ns. The reports of the third run were gone, so
``make signoff SIGNOFF_FLAGS="-j 8"`` ran once more in a fresh clone of commit 84a4717 with an
empty ``build/``. The commits after 65ce2a1 change only documents, records and the picture, so the layout
is the same. It took 111 minutes beside other runs and ended with no error::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    check_floorplan: 9 passed, 0 failed
    SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops   (base and B)
    XCHECK PASS: test both / acq / disp      (RTL, base netlist, B netlist with +revision=b0)
    XOR: CLEAN below Metal1 on 5 front-end layers (Activ.drawing GatPoly.drawing Cont.drawing
      pSD.drawing NWell.drawing) and 5 other layers
    ANTENNA PASS: 0 markers in 31 rules   (kit deck and stricter copy, base and B)
    ECO: cells added 0, removed 0, resized 0, moved 0, nets rerouted 90    (stall term)
    ECO: cells added 0, removed 0, resized 0, moved 0, nets rerouted 133   (flag, alone and after the stall)

This time ``record`` was compared rather than written, and every figure lay within 2% of
``runs/signoff.csv`` (21 of 21 on each revision). The table below and the README now take every
sign-off figure from this run's ``report.json``.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Revision B
   * - Setup slack, func, slow / typical / fast
     - 2.306 / 4.069 / 4.636 ns
     - 2.307 / 4.068 / 4.639 ns
   * - Hold slack, func, slow / typical / fast
     - 0.234 / 0.132 / 0.064 ns
     - 0.234 / 0.132 / 0.064 ns
   * - Setup slack, shift, slow / typical / fast
     - 28.885 / 31.547 / 32.299 ns
     - 28.881 / 31.547 / 32.295 ns
   * - Hold slack, shift, fast
     - 0.064 ns
     - 0.064 ns
   * - ``clk_acq`` skew at slow, extracted (``make clock-report``)
     - 0.244 ns late, 0.221 ns early
     - frozen tree
   * - Port-register skew at slow, ``clk_acq`` / ``clk_disp``
     - 0.075 / 0.011 ns
     - 0.075 / 0.011 ns
   * - Power on the workload, typical (estimate: zero-delay activity)
     - 41.74 mW
     - 41.76 mW
   * - Static drop, VDD / VSS
     - 0.046% / 0.039%
     - 0.046% / 0.039%
   * - Synthesized cells, logic cells
     - 33,637, 31,875
     - 33,641, 31,919
   * - Cell area, die area
     - 924,352 um2, 7,564,700 um2
     - the same
   * - Routed wire
     - 3.164 m
     - 3.189 m
   * - Coverage, lines and branches
     - 100% (502), 100% (241)
     - 100% (512), 100% (245)
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20
   * - ``stall_cycles`` over ``sustained_columns``
     - 0 over 2,048
     - 0 over 2,048

The coverage, mutant and bench figures are those of the bench at 84a4717. The bench changed after
it, and the same figures from the new bench are in ``runs/bench-ratios.rst``.

ECO runs on the final base
--------------------------

The make ran ``eco/stall.tcl`` and ``eco/flag.tcl`` each alone on the routed base, and
``eco/flag.tcl`` again on the stall's result for revision B, each at four threads. All three
netlists were proved equivalent to the RTL patched up to that change (``make eco-eq``). From
``build/eco/*/eco.log``:

.. list-table::
   :header-rows: 1

   * - Run
     - Spares used
     - Cells added, removed, resized, moved
     - Nets rerouted
     - Slow setup / fast hold through the changed nets
   * - Stall term alone
     - 27
     - 0, 0, 0, 0
     - 90
     - 3.019 ns / 0.227 ns
   * - Flag alone
     - 42
     - 0, 0, 0, 0
     - 133
     - 4.273 ns / 0.291 ns
   * - Revision B (flag after stall)
     - 69
     - 0, 0, 0, 0
     - 90 + 133
     - 4.272 ns / 0.293 ns

The design's worst slack did not move: the flow's extracted report reads +2.291 ns setup at slow
and +0.074 ns hold at fast before and after each ECO, and the sign-off command reads +2.306 ns and
+0.0636 ns on the base against +2.307 ns and +0.0636 ns on revision B. The router's 69 markers at
the notch of the L are the same before and after (``runs/route-congestion.rst``), and no antenna
violation was found before or after.

Fifth run: commit 48aaecd, three levels
---------------------------------------

Commit 48aaecd adds the 125 MHz grade, ``rast_125``, as a third level (``runs/grade-125.rst``);
the commits after 080e1b4 change only records and documents. ``make signoff
SIGNOFF_FLAGS="-j 12" ANTENNA_THREADS=6`` ran in a fresh clone of it with an empty ``build/``, in 2 h
36 min. It built all three levels to GDS, ECOs included, ran the sign-off command on each and then
the project's checks on each, and ended with status 0::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

    base:  check_floorplan: 9 passed, 0 failed (53.81%, spares 4.89%, farthest 86.6 um)
           SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops
           XCHECK PASS on RTL and routed netlist, tests both, acq, disp
           ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    rev B: SCAN PASS (same chains); XCHECK PASS on the routed netlist, tests both, acq, disp
           XOR: CLEAN below Metal1 on 5 front-end layers and 5 other layers
           ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    grade: check_floorplan: 9 passed, 0 failed (53.86%, spares 4.87%, farthest 88.4 um)
           clock report: clk_acq skew 0.292 ns at slow, SRAM leads 1.01 to 1.16 ns
           SCAN PASS (same chains); XCHECK PASS on RTL and routed netlist, tests both, acq, disp
           ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    PINS PASS: build/handoff_125/rast.lef has the outline and the 159 pins (229 shapes) of
               build/handoff/rast.lef, each on the same layers and places
    check-pins-bad: PINS FAIL on the moved pin rec_valid, as it must

``record`` was compared on each level, 21 of 21 figures within 2% of ``runs/signoff.csv``. The
grade's row had been written by ``signoff run signoff/rast_125.toml -j 8 --record`` on the layout of
commit 080e1b4; the clean run's setup (+0.571 ns), hold (+0.063 ns), power (52.57 mW), cell area
and cell count equal that run's. The base's routed DEF has the SHA-256 of the one that commit
57ca785 builds (91ab9282...), whose layout scripts and settings are release 1.1's, so splitting the
constraint files and the grade's flow changes left the base as it was. The grade's routed DEF
(1ea2da6a...) is the one that ``runs/grade-125.rst`` describes. The base's and revision B's setup,
hold, power and area equal the fourth run's.

Sixth run: commit 629423f, four levels
--------------------------------------

Commit 629423f adds revision B of the 125 MHz grade, ``rast_125_b``, as a fourth level
(``runs/eco-125-b.rst``). ``make signoff`` now starts the project's checks of all four levels in the
background while the sign-off command runs on each level in turn. ``make signoff
SIGNOFF_FLAGS="-j 10" ANTENNA_THREADS=3`` ran in a fresh clone of it beside the working tree, with an
empty ``build/``, from 16:32 to 19:33 (3 h 01 min), and ended with status 0. It synthesized both
grades, ran both flows to GDS, applied the stall and flag ECOs with their proofs to the routed base
and to the routed grade, synthesized revision B's patched RTL, and ran the sign-off command on
each level::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults

``record`` was compared on each level, 21 of 21 figures within 2% of ``runs/signoff.csv``, and
``frozen`` passed 11 of 11 on both revision B levels. The project's checks
(``build/signoff-checks.log``) ended with ``signoff-checks: status 0``::

    base:   check_floorplan: 9 passed, 0 failed (53.81%, spares 4.89%, farthest 86.6 um)
            SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops
            XCHECK PASS on RTL and routed netlist, tests both, acq, disp
            ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    rev B:  SCAN PASS (same chains); XCHECK PASS on the routed netlist, tests both, acq, disp
            XOR: CLEAN below Metal1 on 5 front-end layers and 5 other layers
            ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    grade:  check_floorplan: 9 passed, 0 failed (53.86%, spares 4.87%, farthest 88.4 um)
            clock report: clk_acq skew 0.292 ns at slow
            SCAN PASS (same chains); XCHECK PASS on RTL and routed netlist, tests both, acq, disp
            ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    grade, rev B: SCAN PASS (same chains); XCHECK PASS on the routed netlist with the revision B
            value, tests both, acq, disp
            XOR against the grade: CLEAN below Metal1 on 5 front-end layers and 5 other layers
            check-xor-bad: XOR: DIFFERS on 5 of the 10 layers below Metal1, as it must
            ANTENNA PASS: 0 markers in 31 rules (kit deck and strict copy)
    PINS PASS: the grade's abstract against the base's, and the grade's revision B against the
               grade's (159 pins, 229 shapes each); both bad inputs fail on the moved pin rec_valid

The routed DEFs are byte for byte release 1.2's: SHA-256 ``91ab9282...`` for the base and
``1ea2da6a...`` for the grade. Revision B's DEF is ``3a0bac98...`` as before, and the grade's
revision B DEF (``d344eeaf...``) and its stall and flag stages equal those of the working build on
which ``rast_125_b`` was first signed off. Setup, hold, power and cell area in each level's
``report.json`` equal the recorded rows: for example ``rast_125_b`` setup +0.571 ns at slow, hold
+0.063 ns at fast, 52.59 mW (an estimate on zero-delay activity), static drop 0.056%. In the same
build, ``make handoff handoff-b handoff-125 handoff-125-b`` then wrote the four levels' views, and
each check ended with "HANDOFF: views consistent"; the grade's revision B views equal those of
the working build.

Release 1.0
-----------

From commit 99ea609, in the same clone and build (the commits after e52a0aa change only documents
and records), ``signoff run signoff/rast.toml --release -j 8`` and then
``signoff run signoff/rast_b.toml --release -j 8`` passed, with every figure within 2% of
``runs/signoff.csv``::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults

They took 12 and 18 minutes. In a release of over 10,000 cells the command leaves out the kit's extra
DRC rules; the closing run above ran them on both revisions and found no marker.

Release 1.1
-----------

From commit 3c3166e, in the clone and build of the third run (the commits after 65ce2a1 change only
records, documents and the layout picture), ``signoff run signoff/rast.toml --release -j 8`` and
then ``signoff run signoff/rast_b.toml --release -j 8`` passed, in 15 and 23 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults

Release 1.1 differs from release 1.0 only in the three fill cells beside the router's diodes,
which are plain fill cells in place of decap cells, in both revisions.

Release 1.2
-----------

From commit 48aaecd, in the clone and build of the fifth run, ``signoff run signoff/rast_125.toml
--release -j 8``, then ``signoff/rast.toml`` and ``signoff/rast_b.toml`` the same way, one at a
time, each with its own ``--out``, passed in 18, 16 and 24 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 adds the 125 MHz grade and carries the base and revision B of release 1.1.
In the same build, ``make handoff handoff-b handoff-125`` then wrote the three levels' views, and
each view check ended with "HANDOFF: views consistent"; the grade's functional SDC sets
``acq_period`` to 8.0.

Release 1.3
-----------

From commit 629423f, in the clone and build of the sixth run, ``signoff run
signoff/rast_125_b.toml --release -j 14``, then ``signoff/rast.toml``, ``signoff/rast_b.toml`` and
``signoff/rast_125.toml`` the same way, one at a time, each with its own ``--out``, passed in 21,
13, 17 and 13 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.3 adds revision B of the 125 MHz grade, ``rast_125_b``, and carries the base, revision B
and the grade of release 1.2 unchanged. The commits after it add the timing-view comparison report
(``make compare-models-125-b``) and change records and documents; no build step uses them.

Not run
-------

Density and fill, and timing at clock frequencies other than the nominal ones. The bench runs at
other clock periods (``runs/bench-ratios.rst``), but the layout is timed at the nominal ones.

Seventh run: commit 239fdb7, the base of release 1.4
----------------------------------------------------

Commit 239fdb7 carries the base laid out again for power (``flow/base.mk``, ``runs/base-power.rst``),
revision B made again on it, and the grade's two levels unchanged. ``make signoff
SIGNOFF_FLAGS="-j 12" ANTENNA_THREADS=3`` ran in a fresh clone of it beside the working tree, with
an empty ``build/``, from 00:24 to 02:55 (2 h 31 min), and ended with status 0::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults

``record`` was compared on each level, 21 of 21 figures within 2% of ``runs/signoff.csv``, and
``frozen`` passed on both revision B levels. ``power_mw`` was 38.558 mW on ``rast``, 38.572 on
``rast_b``, 52.570 on ``rast_125`` and 52.588 on ``rast_125_b``. The project's checks
(``build/signoff-checks.log``) ended with ``signoff-checks: status 0``: the base's floorplan (53.51%,
spares 3.08%, farthest cell 87.4 um, chains of 1,243 to 1,244 flops and one of 105), scan and reset
X on every level, both antenna decks with 0 markers on all four GDS, the XOR of each revision B
against its base CLEAN below Metal1 with the grade's bad input differing on 5 of 10 layers, and the
pin comparisons with both bad inputs failing.

The routed DEFs, SHA-256: base ``28ed636375a6...`` and revision B ``eb52b3934443...``, equal to the
working build where they were signed off; grade ``1ea2da6a46bb...`` and ``rast_125_b``
``d344eeaf8bd6...``, byte for byte release 1.3's.

``signoff run signoff/rast.toml --release -j 14`` from the same clone and build then gave
``SIGNOFF PASS rast: 30 passed`` in 12 minutes, with ``record`` 21 of 21. In the next session,
from the same clone and build, ``signoff run --release -j 14`` ran on ``signoff/rast_b.toml``, then
``signoff/rast_125.toml`` and ``signoff/rast_125_b.toml``, one at a time, and each passed with
``record`` 21 of 21::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults          (12 min)
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults                (19 min)
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults      (14 min)
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults            (18 min)

Their figures equal those of the clean ``make signoff``: setup +2.204 / +2.206 / +0.571 /
+0.571 ns, hold +0.073 / +0.072 / +0.063 / +0.063 ns, and ``power_mw`` 38.558 / 38.572 / 52.570 /
52.588 mW, in the order above. Release 1.4 is commit 239fdb7.

Eighth run: commit 48d5528, six levels
--------------------------------------

Commit 48d5528 adds the small-outline derivative, ``rast_s``, and its revision B, ``rast_s_b``
(``runs/small-outline.rst``), and carries the four levels of release 1.4 unchanged. ``make signoff
SIGNOFF_FLAGS="-j 12 --release" ANTENNA_THREADS=3`` ran in a fresh clone of it with an empty
``build/``, from 07:23 to 09:02 (1 h 39 min), so that each level's whole sign-off was also its
release run, and ended with ``exit 0``::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_s: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_s_b: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on each level against ``runs/signoff.csv``, and ``frozen`` on the three revision B
levels. The figures equal those of the runs that recorded them: setup +2.204 / +2.206 / +0.571 /
+0.571 / +2.328 / +2.329 ns, hold +0.073 / +0.072 / +0.063 / +0.063 / +0.064 / +0.063 ns, and
``power_mw`` 38.558 / 38.572 / 52.570 / 52.588 / 38.259 / 38.275 mW, in the order above. The
project's checks (``build/signoff-checks.log``) ended with ``signoff-checks: status 0``: the
floorplan of the base, the grade and the derivative (the derivative's box bad input failing on
``FAIL box``), scan and reset X on every level, both antenna decks with 0 markers on all six GDS,
the XOR of each revision B against its layout CLEAN below Metal1 (the bad inputs differing), and
the four pin comparisons with their bad inputs failing.

The routed DEFs, SHA-256: base ``28ed636375a6...``, revision B ``eb52b3934443...``, grade
``1ea2da6a46bb...`` and ``rast_125_b`` ``d344eeaf8bd6...``, byte for byte release 1.4's; derivative
``7580df93f632...`` and its revision B ``c37872f01042...``, equal to the working build where they
were signed off. An earlier start of the same run without ``--release`` was stopped during the
base's sign-off to start this one. Release 1.5 is commit 48d5528.

Ninth run: commit 64da0a0, six levels of release 1.6
----------------------------------------------------

Commit 64da0a0 carries the mended flush status (``runs/flush-status.rst``) and new layouts of all six
levels. ``make signoff SIGNOFF_FLAGS="-j 12 --release" ANTENNA_THREADS=3`` ran in a fresh clone of it
beside the working tree with an empty ``build/``, from 22:29 to 00:08 (5,930 s, 1 h 39 min), and ended
with ``exit 0``::

    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS rast_s: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS rast_s_b: 31 passed; not applicable: rebuilt, levels, faults

``record`` passed on each level against ``runs/signoff.csv`` (recorded on the same layouts in the
working build, commit a874609), ``lock`` judged the locked bench and limits, and ``frozen`` passed on
the three revision B levels. The figures, in the order above: setup at slow +2.249 / +2.250 / +0.565 /
+0.565 / +2.051 / +2.050 ns, hold +0.078 / +0.078 / +0.074 / +0.074 / +0.013 / +0.013 ns, and
``power_mw`` 38.573 / 38.587 / 52.277 / 52.298 / 38.735 / 38.751 mW. The project's checks
(``build/signoff-checks.log``) ended with ``signoff-checks: status 0``: the floorplan of the base,
the grade and the derivative (the derivative's box bad input failing on ``FAIL box``), scan (chains
of 1,243 and 1,244, 1,276 and 1,277, and 1,241 and 1,242 flops, 105 on ``clk_disp``) and reset X on
every level, both antenna decks with 0 markers on all six GDS, the XOR of each revision B against its
layout CLEAN below Metal1 (the bad inputs differing), and the four pin comparisons with their bad
inputs failing.

The routed DEFs, SHA-256: base ``bc91d540331c...``, revision B ``9095445ebb55...``, grade
``1ed40348fdbf...``, ``rast_125_b`` ``5f69ea535489...``, derivative ``d42fc546d17d...`` and its
revision B ``ad01b8a2217e...``, equal to the working build's.

A first start of the same command in a clone outside the project's folder was stopped after the base
had passed (29 checks), since ``lock`` could not be judged there; the run above started again from an
empty ``build/``. Release 1.6 is commit 64da0a0.
