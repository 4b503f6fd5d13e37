Antennas on the GDS
===================

The sign-off command's antenna check reads the router's own model, and its DRC runs the kit's main
and extra rules but not the kit's antenna deck. Neither sees a long wire into an SRAM input, since
the SRAM's abstract carries no antenna values. The flow puts a diode beside each driven SRAM input
for that reason (``runs/route-first.rst``), but the GDS had not been run through an antenna deck.
Two decks were run in KLayout on the routed GDS of the closing run (clean clone of e52a0aa), at four
threads each:

- the kit's ``antenna.drc`` as installed;
- a stricter copy made at run time with ``sed``, in which a diode clears a gate only from the layer
  that joins it. The kit's deck clears a gate of every rule once any diode is on its net, even one
  that only a higher metal reaches.

Each run took about 13 minutes.

Results before the fix
----------------------

.. list-table::
   :header-rows: 1

   * - GDS
     - Kit's deck
     - Stricter copy
   * - Base, closing run
     - 16 markers: Ant.e on TopMetal1 and TopMetal2, 8 each, ratio up to 98,342
     - 0 markers
   * - Revision B, closing run
     - not run
     - 0 markers
   * - Base with its 621 antenna diodes taken out
     - 22 markers: the same 16, and Ant.b on Metal5, TopMetal1 and TopMetal2, 2 each, ratio 296.6
     - 36 markers: Ant.b on Metal3 to TopMetal2, ratio up to 895.1

The copy without diodes shows that both decks see the nets into the SRAM inputs, and that the
stricter copy finds more of them (Metal3 and Metal4 as well as the upper layers).

Cause of the 16 markers
-----------------------

The eight marked gates lie in three decap cells, ``FILLER_ANT_2`` and ``FILLER_ANT_4``
(``sg13g2_decap_4``) and ``FILLER_ANT_3`` (``sg13g2_decap_8``). A decap's gates are tied to the
supply, whose TopMetal1 straps give a ratio far above the limit, so the deck marks them although
the supply's diffusion protects them. The flow places plain fill cells only, since decap cells
break the kit's Metal1 spacing rule. The three decaps came from the detailed router, which inserted
two diodes of its own and refilled the gaps beside them with any spacer cell it found.

Fix
---

``flow/detail_route.tcl`` now removes every fill cell after the route, places them again from the
plain fill cells only, and stops if a decap cell remains (commit 6f602af). Fill cells carry only
the supply rails, so the routing stays as it was. On the rebuilt base:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Decap cells in ``final.def``
     - 3
     - 0
   * - Fill cells
     - 180,323
     - 180,321 (the router's two diodes stay)
   * - Flow's extracted slack, slow setup / fast hold
     - +2.291 / +0.074 ns
     - +2.291 / +0.074 ns (every FLOW timing line equal)
   * - Routing and antenna violations in the flow
     - 69 / 0
     - 69 / 0
   * - ECO runs (stall, flag, both)
     - 90, 133, 223 nets rerouted, 0 cells changed
     - the same
   * - Kit's deck / stricter copy on the base GDS
     - 16 / 0 markers
     - 0 / 0 markers

Check
-----

``make check-antenna-gds`` runs both decks at once on ``CHECK_GDS`` (the routed base unless given)
and fails on any marker, on a deck that defines fewer rules than expected, on a value that it
cannot read, or if the ``sed`` edits no longer match the installed deck. ``make signoff`` runs it on
both revisions. ``make check-antenna-gds-bad`` takes the diodes out of a copy and must fail in both
decks. The fixed base passed::

    ANTENNA PASS: 0 markers in 31 rules (build/checks/antenna/antenna_kit.lyrdb)
    ANTENNA PASS: 0 markers in 31 rules (build/checks/antenna/antenna_strict.lyrdb)

The copy without diodes failed in both, as it must (11 minutes)::

    ANTENNA FAIL: 6 markers in 3 rules (build/checks/antenna_bad/antenna_kit.lyrdb)
    ANTENNA FAIL: 36 markers in 5 rules (build/checks/antenna_bad/antenna_strict.lyrdb)

Its first run stopped at the report step instead, since the shell's exit-on-error ended the loop at
the first failing report. Each report's status is now kept (commit 658a3c7). In the closing run of
commit 65ce2a1 (``runs/signoff-close.rst``) both decks found no marker on the base's GDS and none on
revision B's.

Not checked
-----------

The decks were run on the block alone. Nets that the chip brings to the block's pins are the chip's
to check, with the antenna values in the block's LEF.
