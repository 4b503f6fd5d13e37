Saturation flag and REVISION 0xB0 as a metal-only ECO
=====================================================

``eco/flag.tcl`` ran twice with ``make eco-flag eco-b eco-eq``, on 4 threads: on the routed base
alone (``build/eco/flag``), and on the result of the stall ECO (``build/eco/b``, revision B). As in
``runs/eco-stall.rst``, the base predates the current RTL only in the reset bypass, and make took it
as it stands. Each layout stage took about 9 s, each GDS about 7 s and each proof 15 to 18 s.

The script builds the 255 test of the eight lanes of the hub register (``fifo_write_data``) from the
hub cluster, qualifies it with ``hub_valid`` and not ``hub_reply``, and sets a spare flop on
``clk_acq`` that keeps its value until a ``STATUS`` read. The clear is the net that the two sticky
status bits already share: the script takes it from the AND-OR in front of ``aborted_sticky`` and
checks that ``flushed_sticky``'s AND-OR has the same one. The read-path pins of ``STATUS`` bit 8 and
``REVISION`` bit 4 are found by tracing each tie's loads forward to the reply register bit they
reach. On this base one tie-low drives seven bits of the two registers, and on the current
synthesis each bit has its own tie, so the trace serves both.

Result
------

All gates came from the hub cluster, ten sets at (1311 to 1333, 417 to 452) um, and the flag is
``spare_hub_flops_flop2`` at (1311, 414) um:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Logic
     - Cells
   * - Lanes 0 to 4
     - 10 NAND4 (``spare_hub_0`` to ``_9``), 5 NOR4
   * - Lanes 5 to 7
     - 10 AND-OR-invert as NAND2, 2 AND-OR as AND2 with 2 inverters, 3 NOR4
   * - Over the lanes
     - 2 NOR4 and 2 inverters
   * - Raster word and set
     - 1 inverter, 3 AND-OR
   * - Flag
     - 1 AND-OR, ``spare_hub_flops_flop2`` with the reset net of ``hub_valid``
   * - Read path
     - ``STATUS`` bit 8 from the tie to the flag, ``REVISION`` bit 4 to the tie-high of bit 5

The cluster keeps 4 AND-ORs, 5 inverters and 5 flops. Both runs end::

    ECO: cells added 0, removed 0, resized 0, moved 0, nets rerouted 133
    ECO: routing violations 69 before, 69 after
    ECO: antenna violations 0 before, 0 after

The router cured one antenna violation on a new net with a metal jumper. The wires from the hub
register to the cluster run about 250 to 370 um. The worst paths through the new nets:

===============================  ===========  ===========
Path                             Flag alone   Revision B
===============================  ===========  ===========
slow setup, to the flag's D      3.989 ns     3.940 ns
fast setup, to the flag's D      7.362 ns     7.359 ns
slow hold                        0.883 ns     0.847 ns
fast hold                        0.312 ns     0.297 ns
===============================  ===========  ===========

The hold paths are scan paths through the flag's output net. Block timing, extracted:

==================================  ============  ============  ============
Check                               Base          Flag alone    Revision B
==================================  ============  ============  ============
slow ``clk_acq`` setup WNS          2.172 ns      2.172 ns      2.172 ns
slow ``clk_disp`` setup WNS         3.784 ns      3.789 ns      3.788 ns
slow asynchronous hold WNS          0.773 ns      0.775 ns      0.775 ns
fast ``clk_acq`` hold WNS           0.066 ns      0.066 ns      0.066 ns
fast ``clk_disp`` hold WNS          0.138 ns      0.138 ns      0.138 ns
TNS, every group and corner         0             0             0
==================================  ============  ============  ============

Both netlists were proved equal to their patched RTL (``build/eco/rtl_flag``, and ``rtl_b`` with both
patches) with ``scan_en`` and ``scan_mode`` at 0: ``Verdict: EQUIVALENT (exit 0)``.

A KLayout XOR of ``build/eco/b/final.gds`` against the base's GDS on every layer below Metal1 (Activ,
GatPoly, Cont, NWell, pSD and the others, ten layers) found no difference. It took 6 min 44 s and
was a scratch run, not a make target.

Not checked
-----------

- Sign-off of either result.
- A gate-level simulation of the flag. The bench has no revision B run yet.
