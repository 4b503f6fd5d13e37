FIFO_FLUSHED and a reply written just before the flush decision
================================================================

A display reset could discard a register reply and leave ``FIFO_FLUSHED`` clear, against
``doc/interface.rst`` (Resets, ``rst_disp_n`` alone: ``FIFO_FLUSHED`` is set if any word or reply
was discarded). This record gives the case, the mend, the bench runs before and after it, and the
new layouts of all six levels that the mend needs.

The case
--------

A lone ``REG_READ`` is taken at ``clk_acq`` edge t0 with ``out_ready`` high and nothing else
running, and ``rst_disp_n`` falls between edges t0 + 5 and t0 + 6. The reply counts in the
readout's ``in_flight`` until the hub writes it into the FIFO, at edge t0 + 7. At that edge
``in_flight`` drops to zero and the FIFO's write pointer rises, and ``display_running`` falls, so
the flush decision is taken in the cycle from t0 + 7 to t0 + 8. The decision read the FIFO fill
through a register, ``fifo_holding``, which still held the empty FIFO of the cycle before. No term
counted the reply, the flag stayed clear and the FIFO write side was then cleared with the reply in
it.

The mend
--------

``rtl/rast_readout.sv`` decides ``fifo_flushed`` from the FIFO fill of the same cycle,
``fifo_used != 0``, and the register ``fifo_holding`` is gone. In the cycle of the decision the
release pointer behind ``fifo_used`` still dates from before the reset, since the FIFO's third
release stage holds the cleared pointer back one edge behind the reset request, so the flag can only
err towards "discarded". No other decision in the RTL reads a registered copy of a count: the other
registered comparisons of counts (``rast_ingest.sv``'s skid count, ``rast_coalescer.sv``'s owed
credits) compute next-state values, not decisions on a count of the cycle before. The revision B
patches apply to the mended RTL with no fuzz, at new offsets.

Bench runs
----------

The locked testbench adds ``disp_read_trial`` at the end of the ``disp_reset`` run: 48 trials, a
lone ``REG_READ`` taken 0 to 15 ``clk_acq`` edges before the fall, the fall 0.1, 0.5 or 0.9 of a
cycle after an edge, each wanting the reply or ``FIFO_FLUSHED``. ``make bench
BENCH_RUNS="+test=disp_reset,+seed=5"`` in the simulator at zero delay:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Trials
     - Before the mend (commit 355bb5f's RTL)
     - After
   * - Base, fall 1.0 ns after an edge
     - Edges 0 to 13 discarded with ``STATUS`` 0x4, except edge 5: discarded with ``STATUS`` 0x0.
       Edges 14 and 15 sent.
     - Edges 0 to 13 discarded with 0x4, 14 and 15 sent with 0x0
   * - Base, fall 5.0 ns after an edge
     - Edge 5 discarded with 0x0. Edge 13 sent with 0x4.
     - Edges 0 to 12 discarded with 0x4, 13 to 15 sent with 0x0
   * - Base, fall 9.0 ns after an edge
     - Edge 5 discarded with 0x0. Edges 12 and 13 sent with 0x4.
     - Edges 0 to 11 discarded with 0x4, edge 12 sent with 0x4, 13 to 15 sent with 0x0
   * - Verdict
     - ``BENCH FAIL 3 errors``, one at edge 5 at each phase, on the base and on revision B
       (``+revision=B`` on the patched RTL and bench)
     - ``BENCH PASS``

A reply sent with ``FIFO_FLUSHED`` set is the case where the link took the reply less than two
``clk_acq`` periods before the fall: the acquisition domain still counts it in the FIFO, since the
release pointer crosses back through three stages and the reset clears it (``doc/interface.rst``,
Resets). The mend moves the decision one cycle earlier against the pointer, so that window shrinks by
one cycle: the unmended RTL flagged edges 12 and 13 at 9.0 ns and edge 13 at 5.0 ns, the mended only
edge 12 at 9.0 ns.

With the mend, ``make bench`` (the eleven base runs) and ``make bench-b`` (the twelve runs of
revision B) pass, each ending ``BENCH PASS``.

Layouts
-------

The mend is in the RTL that every level shares, so all six levels are laid out again: the base, the
125 MHz grade and the small-outline derivative by new runs of the flow, and each revision B by the
same two ECO scripts on its new base. Synthesis of the mended RTL gives 33,589 cells, 31,835 of them
logic (release 1.5: 33,637 and 31,875), which the base and the derivative share, and 33,442 and
32,081 at 8.0 ns for the grade (33,502 and 32,077).

Three faults of the flow showed on the way, each in a run of its own. Each run was judged by its
CTS log, the flow's timing report and ``signoff run --only slack,electrical``.

1. **No tap early enough.** The base's first run stopped in CTS: bank 6's SRAM clock came 0.620 ns
   ahead of its bank registers, outside 0.8 +/- 0.15 ns. Its ranked taps showed why: the one tap
   early enough, the net of the tree's first inverter pair (``clknet_1_0_0_clk_acq``), lay 2,121 um
   from bank 6's driver and 2,282 um from bank 7's, beyond ``FLOW_SRAM_TAP_REACH`` of 2,000 um. A
   run with a reach of 2,400 um routed, with all eight SRAM drivers on that one net, whose driver then
   had ten sinks: sign-off's ``electrical`` check failed on fanout (10, at most 8) at every corner of
   both modes.
2. **Taps of either polarity.** ``flow/cts.tcl`` now takes taps with an odd count of inversions
   too, through an inverter in place of the buffer, and takes no tap whose net has eight sinks.
   The base routed with +2.308 ns of setup at slow in the flow's report and passed ``--only
   slack,electrical`` (+2.328 / +0.081 ns), and so did the derivative (+2.115 / +0.061 ns).
3. **The outline.** Against release 1.5's abstract, ``scripts/lef_pins.py`` found 161
   differences in the base's and the grade's: without a fixed box, the floorplan takes the side from
   the cell area, and the smaller netlist gave 2,749.44 um against 2,750.40, which moved the outline
   and every pin. ``flow/base.mk`` and ``flow/grade_125.mk`` now fix the side at 2,750.40 um
   (``FLOW_DIE_SIDE``), which gives 52.98% and 52.96% at the floorplan against the aim of 53%. The
   derivative's box was fixed already, and its abstract equals release 1.5's.
4. **A weak tap.** On the fixed box the base routed with +1.436 ns at slow, on bank 0's SRAM read:
   its SRAM clock came at 1.541 ns and its read flops' at 1.287 ns. Bank 0's driver hung on a net
   driven by an ``inv_2`` above the bank's own write clock gate, and its wire raised that net's slew to
   0.58 ns, so the write registers, which the lead follows, came 0.6 ns later and drew the SRAM clock
   behind the read flops. A probe of the hanging step alone, with the read margin (read-flop clock
   less SRAM clock) of each SRAM, gave -0.142 ns at worst with the change of point 2, and +0.049 ns
   with release 1.5's rule. Where ``FLOW_CTS_MAX_SLEW`` aims the tree at a slew, the hanging step now
   prefers trials that keep the tap's own slew within it, and keeps another only where none comes
   within the tolerance. The worst read margin became +0.643 ns on the base and +0.601 ns on the
   derivative, every lead within tolerance, and the base gave the same hanging with a reach of 2,000
   um as with 2,400, so the reach stays at 2,000 um.

The grade's tree has no slew aim, so the slew rule leaves it alone. On its new layout every SRAM
hangs on a buffer, 0.99 to 1.16 ns ahead of its bank registers, within 1.05 +/- 0.15 ns.

Revision B on the new layouts
-----------------------------

Both ECO scripts ran on each new routed layout, alone and together, with 0 cells added, removed,
resized or moved, and their proofs against the patched RTL are EQUIVALENT (the bad input of the grade
and the derivative NOT-EQUIVALENT). The spares used and the paths through the change (``make
eco-paths`` on the sign-off parasitics):

.. list-table::
   :header-rows: 1

   * - Level
     - Spares used
     - Setup at slow through the change
     - Hold at fast through the change
   * - ``rast_b``
     - 71; the stall rule's 29 in 16 groups, two inverters repeating its 737 um wire
     - +3.296 ns (``u_readout.in_flight[4]``), ``rec_ready`` +4.089 ns
     - +0.155 ns
   * - ``rast_125_b``
     - 69; the stall rule's 27 in 15 groups
     - +1.309 ns (``rec_ready``)
     - +0.142 ns
   * - ``rast_s_b``
     - 71; the stall rule's 29 in 17 groups, two inverters repeating its 846 um wire
     - +2.601 ns (``u_ingest.aborted_sticky``), ``rec_ready`` +3.076 ns
     - +0.140 ns

Sign-off
--------

Each level's figures were recorded on the working build (``signoff run --record --only``, commit
a874609), and ``make signoff`` with ``--release`` then passed on all six levels in a clean clone of
commit 64da0a0 (``runs/signoff-close.rst``, ninth run):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup at slow
     - Hold at fast
     - ``power_mw`` (estimate)
     - Release 1.5
   * - ``rast``
     - +2.249 ns
     - +0.078 ns
     - 38.573
     - +2.204 / +0.073 / 38.558
   * - ``rast_b``
     - +2.250 ns
     - +0.078 ns
     - 38.587
     - +2.206 / +0.072 / 38.572
   * - ``rast_125``
     - +0.565 ns
     - +0.074 ns
     - 52.277
     - +0.571 / +0.063 / 52.570
   * - ``rast_125_b``
     - +0.565 ns
     - +0.074 ns
     - 52.298
     - +0.571 / +0.063 / 52.588
   * - ``rast_s``
     - +2.051 ns
     - +0.013 ns
     - 38.735
     - +2.328 / +0.064 / 38.259
   * - ``rast_s_b``
     - +2.050 ns
     - +0.013 ns
     - 38.751
     - +2.329 / +0.063 / 38.275

The derivative's worst hold is bank 4's SRAM data inputs at fast, where the SRAM clock leads the
write registers by 0.21 ns and the SRAM's hold time is 0.39 ns; its worst setup class is now the
bank logic (+2.050 ns), the SRAM read following at +2.152 ns. Every mutant survivor is the one named
in ``tb/README.rst``, and the bench's coverage is 100% of 497 lines and 239 branches on the base (the
register ``fifo_holding`` and its branch are gone). ``make bench-ratios`` passed 138 of 138 runs of
both revisions at the six pairs of periods.

Timing views against release 1.5
--------------------------------

Release 1.5 was built again from commit 355bb5f in a clone of its own; its six routed DEFs equalled
release 1.5's recorded checksums. ``scripts/lef_pins.py`` found each new abstract equal to release
1.5's of the same level, and ``scripts/compare_models.py OLD NEW over=0.05`` found the same 230 arcs
in every view, 227 to 230 of them moved on the base and revision B, 59 to 146 on the grade and its
revision B, and 225 to 227 on the derivative and its revision B. ``doc/integration.rst`` (sections
Release 1.6 and Hand-off views) gives the figures that the chip sees change.
