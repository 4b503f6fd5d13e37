Revision B stall rule as a metal-only ECO
========================================

``eco/stall.tcl`` ran on the routed base (``build/flow/final.odb``) with ``make eco-stall eco-eq``
on 4 threads. The base on this machine was routed from the RTL one step before the current one,
which differs only in the reset synchronizer's test-mode bypass, so make was told to take the
base as it stands (``-o build/flow/final.odb``). In functional mode, with ``scan_mode`` at 0, the
two RTLs are the same circuit.

The script finds every object by query: the registers by their RTL names, the spares by group name
and distance, the clock of each spare flop through the timer. It adds the credit and hold terms to
the ready flop's input and routes only the nets whose pins changed. The layout stage took 8 s, the
GDS 7 s and the equivalence proof about 15 s.

First attempt
-------------

The first script fed each bank's NOR with the outputs of count bits 3 to 1. The proof against
``build/eco/rtl_stall`` failed::

    the designs differ at rec_ready in frame 2102; suspect cell spare_187_nand40 (sg13g2_nand4_1)

A credit count resets to 7, and synthesis builds a register that resets to one as a reset flop that
holds its complement (suffix ``$_DFFE_PP1P_``, output net ``_00016_`` rather than the register's
name). Bits 2 and 1 therefore reach the NOR inverted. The script now reads the reset value from the
suffix. Complemented bits go through an AND-OR-invert used as a NAND2, whose output is the OR of the
true bits, and every other register that the ECOs read is checked to hold its true value.

Result
------

Spares, all from the 120 um lattice (group centres in um):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term
     - Cells
   * - Credit, per bank
     - NOR4 and AND-OR-invert of groups 139 (1131, 902), 162 (1249, 903), 163 (1248, 1022),
       140 (1129, 1019), 141 and 164 (1127 and 1249, 1140), 117 (1009, 1017), 161 and 138
       (1255 and 1134, 781)
   * - Credit, over the banks
     - NOR4 of groups 186 (1364, 1019) and 118 (1005, 1140)
   * - Hold
     - NOR4 of 138 and 116 (1006, 902) over the request lines, AND-OR-invert of 115 (1014, 781), the
       flops of 115, 138 and 161 in that order, NOR4 of 115
   * - Ready input
     - NAND4 of 187 (1362, 1144), inverter of 165 (1256, 1253)

That is 13 NOR4, 9 AND-OR-invert, 1 NAND4, 1 inverter and 3 flops. The log ends::

    ECO: cells added 0, removed 0, resized 0, moved 0, nets rerouted 88
    ECO: routing violations 69 before, 69 after
    ECO: antenna violations 0 before, 0 after
    ECO: slow setup slack 2.850 ns through the changed nets, to u_ingest.rec_ready$_DFF_PP0_/D
    ECO: fast hold slack 0.165 ns through the changed nets, to g_bank[1].u_bank.u_coalescer.g_data[0].lanes_q[40]$_DFF_P_/SCD

The detailed router found one antenna violation on a new net and cured it with one metal jumper.
The 69 routing violations are the base's, between the record pins and the notch edge, and the
report is the same file before and after. Timing at both corners, extracted:

==================================  ============  ============
Check                               Base          Stall ECO
==================================  ============  ============
slow ``clk_acq`` setup WNS          2.172 ns      2.172 ns
slow ``clk_acq`` hold WNS           0.181 ns      0.181 ns
slow asynchronous setup WNS         3.031 ns      3.030 ns
fast ``clk_acq`` hold WNS           0.066 ns      0.066 ns
fast ``clk_disp`` hold WNS          0.138 ns      0.138 ns
TNS, every group and corner         0             0
==================================  ============  ============

The ``clk_acq`` endpoints grow from 18,343 to 18,346 (the three history flops), and the recovery
checks by three.

The proof of ``build/eco/stall/final.v`` against ``build/eco/rtl_stall`` with ``scan_en`` and
``scan_mode`` at 0 passed::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

``make eco-eq-bad`` proves the same netlist against the unpatched RTL, which must fail, and it did:
``Verdict: NOT-EQUIVALENT (exit 1)``, found at ``rec_ready``.

Not checked
-----------

- The sign-off command has not been run on the result, and ``signoff/rast_b.toml`` does not exist
  yet.
- The scripts ran on this base only. The base that is routed from the current RTL has a different
  placement, and on that netlist only the queries' targets were checked (register names and
  suffixes, the sticky bits' AND-OR), not a run.
