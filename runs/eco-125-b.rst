Revision B on the 125 MHz grade
===============================

``rast_125_b`` carries revision B's two changes, the stricter stall rule and the sticky saturation
flag, on the grade's routed layout (``build/flow_125/final.odb``). The grade's DEF is the one of
release 1.2. The same scripts that make revision B of the base (``eco/stall.tcl``,
``eco/flag.tcl``) run on it with ``make eco-125``, which is ``make GRADE=125 eco eco-eq-bad``, into
``build/eco_125/``. They find registers and spares by query, so nothing in them names the grade.
Each layout stage took under 20 s on 4 threads, and each proof about 15 s.

First run: a reset-tree leaf over its fanout
--------------------------------------------

The stall change and the flag change each proved equivalent to their patched RTL, and so did both
together. The sign-off run (``signoff run signoff/rast_125_b.toml -j 8 --record``) then failed in
one group::

    FAIL  electrical   13 of 19 items passed, 900 s
        fail fanout/func/slow_1p08V_125C: 2 pins over; worst reset_acq_0_99343/X 11 (at most 8),
          reset_acq_0_109344/X 9 (at most 8)

The spare flops take their reset from the register beside them. In the base that net belongs to a
repair chain with loads to spare. In the grade it is a leaf of the reset tree
(``flow/reset_tree.tcl``), which clusters the reset pins at the library's fanout limit of eight, so
the three history flops of the stall rule raised one leaf to 11 and the flag register raised
another to 9.

``eco/start.tcl`` now has ``reset_net``. It keeps the neighbour's net where its buffer drives
fewer than eight loads, and otherwise takes the nearest net of the same buffer tree that does,
measured to its driving buffer. The base's three ECO databases came out with the same DEF
SHA-256 as before (``3a0bac98...`` revision B, ``50bad349...`` flag, ``bc31943d...`` stall), so
the base's revision B is unchanged. On the grade the log reads::

    ECO: reset of spare_138_flop0 from reset_acq_1_29426, 98 um away, since reset_acq_0_99344 drives 8 loads
    ECO: reset of spare_115_flop0 from reset_acq_2_09436, 284 um away, since reset_acq_0_99344 drives 8 loads
    ECO: reset of spare_92_flop0 from reset_acq_1_69430, 376 um away, since reset_acq_0_99344 drives 8 loads
    ECO: reset of spare_hub_flops_flop2 from _05571_, 214 um away, since reset_acq_0_109345 drives 8 loads

``_05571_`` is the root net of the acquisition reset tree. All three proofs passed again, and the
stall's netlist against the unpatched RTL was found not equivalent, as it must be
(``make eco-125``).

Result
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Stall rule
     - Saturation flag
   * - Spares used
     - 27 (13 NOR4, 9 AND-OR-invert, 1 NAND4, 1 inverter, 3 flops) in 15 groups
     - 42, in the hub cluster
   * - Nets rerouted
     - 90
     - 133
   * - Farthest spare from the logic it joins
     - 188 um
     - 370 um
   * - Wire added: spare outputs / branches of input nets
     - 4,239 / 6,505 um
     - 1,248 / 15,245 um
   * - Router markers before and after
     - 69 / 69
     - 69 / 69

Every change log ends with ``cells added 0, removed 0, resized 0, moved 0`` and ``antenna
violations 0 before, 0 after``. The 69 markers are the notch pins' (``runs/notch-markers.rst``).
The spare-use table, one row per cell with its group, the distance from the point that it joins and
the wire that it added, is ``build/eco_125/paths/paths_slow.txt`` (``make GRADE=125 eco-paths``);
the spare map is ``doc/spares_125.rst``.

Paths through the change
------------------------

``make GRADE=125 eco-paths`` times every endpoint reached through a net on a used spare, setup at
slow and hold at fast, on the sign-off parasitics of ``rast_125_b``, and the same endpoint on the
grade with ``rast_125``'s parasitics. The changed nets include the inputs that the new logic taps,
so 6,419 setup and 6,348 hold endpoints are listed. No endpoint through the change is below the
aim of 0.4 ns at setup. The named endpoints:

.. list-table::
   :header-rows: 1
   :widths: 42 19 19 20

   * - Endpoint
     - Revision B, ns
     - Grade, ns
     - What limits it
   * - ``u_ingest.rec_ready`` D, setup slow
     - +1.618
     - +2.078
     - Credit terms through two spare levels from ``u_readout.clear_request``
   * - ``u_ingest.flushed_sticky`` D, setup slow
     - +1.828
     - +2.700
     - Extra load on ``clear_request``, the largest loss (0.872 ns)
   * - Saturation flag (``spare_hub_flops_flop2``) D, setup slow
     - +1.716
     - (spare)
     - NAND4 and NOR4 tree over the hub's lanes, spares up to 370 um from them
   * - ``u_readout.reply_word[8]`` D, setup slow
     - +2.928
     - +2.943
     - STATUS bit 8 read path
   * - Saturation flag ``RESET_B``, removal fast
     - +0.334
     - (spare)
     - Taken from the reset tree's root, the earliest reset arrival
   * - ``u_ingest.rec_ready`` D, hold fast
     - +0.369
     - +0.310
     -
   * - Worst hold through the change, ``g_bank[1].u_bank.read_addr_q[4]`` SCD
     - +0.137
     - +0.137
     - Scan link, unchanged

By class (``make timing-classes`` on both databases with their sign-off parasitics), every setup
class keeps its grade figure within 5 ps except four: ``u_ingest`` 1.954 to 1.618 ns, ``u_fifo``
4.249 to 3.723 ns, the top level 5.757 to 1.716 ns (the flag register) and ``u_readout`` 1.435 to
1.420 ns. The worst class is still the SRAM read at +0.570 ns. At hold every class is within 2 ps
except recovery and removal, +0.454 to +0.334 ns, at the flag register. Hanging the flag register
on the root net also widens the acquisition reset tree's spread at slow from 0.188 to 0.876 ns;
recovery stays at +5.327 ns. A later ECO could prefer nets of the same tree level as the leaf that
was full.

Sign-off and own checks
-----------------------

``signoff run signoff/rast_125_b.toml -j 12 --record`` on the layout of commit 1ba57f8 ended::

    PASS  frozen       11 of 11 items passed, 182 s
    PASS  electrical   19 of 19 items passed, 925 s
    PASS  slack        39 of 39 items passed, 930 s
    PASS  ir           2 of 2 items passed, 1269 s
    SIGNOFF PASS rast_125_b: 30 passed; not applicable: rebuilt, levels, faults, record

Each kept item of the frozen table (ports, placement, base layers, pins, pin order, outline, clock
tree, TopVia1, TopMetal1, TopVia2, TopMetal2) reads ``0 changes`` against the grade's routed DEF,
with 0 cells added, removed, resized or moved and 231 nets rerouted as the command counts them. The
run wrote 19 figures to ``runs/signoff.csv``; the rows of ``rast``, ``rast_b`` and ``rast_125``
were left as they were.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Grade (``rast_125``)
     - Revision B on the grade
   * - Setup, slow / typical / fast
     - +0.571 / +2.047 / +2.642 ns
     - +0.571 / +2.046 / +2.643 ns
   * - Hold, slow / typical / fast
     - +0.239 / +0.133 / +0.063 ns
     - +0.239 / +0.134 / +0.063 ns
   * - Scan shift setup, slow
     - +30.046 ns
     - +30.000 ns
   * - Power, workload run at 125 MHz (estimate)
     - 52.57 mW
     - 52.59 mW
   * - Static drop, VDD / VSS
     - 0.056% / 0.052%
     - 0.056% / 0.052%
   * - Synthesized cells
     - 33,502
     - 33,532 (patched RTL)
   * - Wire length
     - 3,194,455 um
     - 3,218,558 um
   * - Coverage, lines and branches
     - 100%, 100%
     - 100%, 100%
   * - Mutants, general and control
     - 27 of 30, 18 of 20
     - 27 of 30, 17 of 20 (revision B's survivors 2, 3, 11, 95, 105, 110)

Power rests on zero-delay activity and is an estimate. The drop figures are equal to the last digit,
since the change adds only a few gates' current and does not touch the straps.

The project's checks on the revision's netlist and GDS, with ``GRADE=125``,
``CHECK_BUILD=build/checks_125_b`` and ``CHECK_REVISION=b0``, all passed::

    XOR: CLEAN below Metal1 on 5 front-end layers (Activ.drawing GatPoly.drawing Cont.drawing
      pSD.drawing NWell.drawing) and 5 other layers
    SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops, 220.4 us simulated
    XCHECK PASS: test both, outputs known at 9 changes from 100.0 ns to 21874.4 ns
    ANTENNA PASS: 0 markers in 31 rules (antenna_kit.lyrdb), and the same for antenna_strict.lyrdb
    PINS PASS: build/handoff_125_b/rast.lef has the outline (2750.4 BY 2750.4, 1 OVERLAP shape) and
      the 159 pins (229 shapes) of build/handoff_125/rast.lef, each on the same layers and places

The XOR compares with the grade's GDS, whose DEF is release 1.2's. ``make GRADE=125
check-xor-bad`` moved one scan flop of the revision's GDS by a site and failed as it must
(``XOR: DIFFERS on 5 of the 10 layers below Metal1``), and ``make check-pins-125-b-bad`` failed on
the moved pin ``rec_valid``. ``make handoff-125-b`` wrote the views and its check ended::

    HANDOFF: ports and 159 LEF pins as in build/handoff_125
    HANDOFF: spares used by change: flag 42 stall 27
    HANDOFF: views consistent

Timing views against the grade's
--------------------------------

``make compare-models-125-b`` (``scripts/compare_models.py``) read the twelve timing views that
``make handoff-125`` and ``make handoff-125-b`` wrote in the working build (functional and shift
mode, slow, typical and fast) and paired their arcs. Each view of either level has the same 230
arcs. The largest changes, the same in both modes:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Arc
     - Slow
     - Typical
     - Fast
   * - ``clk_disp`` minimum period
     - 5.029 to 5.119 ns
     - 3.210 to 3.253 ns
     - 2.210 to 2.230 ns
   * - ``out_ready`` setup to ``clk_disp``, largest table value
     - 3.620 to 3.664 ns
     - 2.245 to 2.270 ns
     - 1.459 to 1.473 ns
   * - ``clk_disp`` to ``out_data[33]``, largest table value
     - 3.250 to 3.287 ns
     - 2.070 to 2.091 ns
     - 1.351 to 1.363 ns

Every other arc moved by 0.032 ns or less at slow. ``rec_ready``'s clock-to-output moved by under
0.001 ns. The three largest changes are arcs of the display clock; which paths inside the block
moved them was not traced. The clock-to-output range over the 76 output arcs is 0.025 to 4.995 ns at slow and
0.010 to 2.020 ns at fast in both levels, so each fast view carries fast delays. The views are
written one corner a session (``flow/handoff.tcl``). The base's revision B against the base, read
the same way, moves by up to 0.051 ns (``out_data[13]`` at slow). The comparison is a report; it
ends with ``MODELS-ERROR`` and exit 1 where a view is missing or an arc is on one side only, and
``make compare-models-125-b-bad``, with ``rec_ready``'s arcs dropped from one view, failed so.

Release run
-----------

``signoff run signoff/rast_125_b.toml -j 12 --release --out build/signoff-release/rast_125_b`` from
commit cd65e56, in the same build, took 21 min::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_125_b: 31 passed; not applicable: rebuilt, levels, faults

From commit da53786 in the same build, ``signoff run --release -j 14`` passed on ``rast_125`` (30
passed, 14 min) and ``rast`` (30 passed, 14 min), record 21 of 21 on each.

The clean ``make signoff`` of all four levels from an empty ``build/`` and the release runs of all
four levels from commit 629423f followed (``runs/signoff-close.rst``, sixth run and Release 1.3):
each level passed, and the base's and the grade's routed DEFs rebuilt byte for byte as release
1.2's (SHA-256 ``91ab9282...`` and ``1ea2da6a...``), with this level's DEF as in the working build
(``d344eeaf...``).
