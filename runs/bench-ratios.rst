Testbench at other clock periods
================================

The next speed grade runs ``clk_acq`` at 8.0 ns (125 MHz) with ``clk_disp`` still at 13.333 ns. The
bench of commit 84a4717 ran with a copy of ``design.json`` at ``clk_acq`` 8.0 ns
(``signoff run ... --only design,bench``). Eight runs passed, with ``stall_cycles`` 0 over 2,048
columns and ``tall_burst_stall_cycles`` 6, and three failed on release figures that the interface
document gave at the nominal clocks only::

    test=acq_reset,seed=4   out_valid for the first REG_READ's reply rose at edge 624 after the release, outside 779 to 781
    test=both_reset,seed=6  out_valid for the first REG_READ's reply rose at edge 624 after the release, outside 779 to 781
    test=disp_reset,seed=5  out_valid for the held REG_READ's reply rose at edge 11 after the release, outside 12 to 12

The design was right and the figures were not a specification of an asynchronous block: each counted
edges of one clock along a path that starts in the other.

Bounds
------

Each path was followed through the RTL (reset synchronizers, the two-stage request synchronizers,
the FIFO's Gray pointers), and its release figure was written as a range over every phase between
the clocks, in both periods (``doc/interface.rst``, Release). With T\ :sub:`acq` and T\ :sub:`disp` the
periods:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Edge
   * - ``rec_ready`` after ``rst_acq_n``
     - ``clk_acq`` 1,027, exact
   * - Reply after ``rst_acq_n`` (alone or with ``rst_disp_n``)
     - ``clk_disp`` floor(1,034 T\ :sub:`acq`/T\ :sub:`disp`) + 4 to ceil(1,035 T\ :sub:`acq`/T\ :sub:`disp`) + 4
   * - ``rec_ready`` after ``rst_disp_n``, behind a held ``REG_READ``
     - ``clk_acq`` floor(T\ :sub:`disp`/T\ :sub:`acq`) + 4 to ceil(2 T\ :sub:`disp`/T\ :sub:`acq`) + 4
   * - Its reply
     - ``clk_disp`` floor(8 T\ :sub:`acq`/T\ :sub:`disp`) + 6 to floor(9 T\ :sub:`acq`/T\ :sub:`disp`) + 6

In silicon each crossing may add one edge of its receiving clock to the upper bound, which the
document gives as well. The bounds hold for T\ :sub:`acq` 8.0 to 10.0 ns and T\ :sub:`disp` 11.111
to 15.0 ns. The upper end of T\ :sub:`disp` comes from the sweep rate (T\ :sub:`disp` below
2 T\ :sub:`acq`, 16.0 ns at 125 MHz).

At the nominal clocks the bounds give the old windows exactly (779 to 781, 5 to 7, 12). The old
special case, a reply at edge 11 when the FIFO write fell less than 0.05 ns before ``clk_disp``
edge 8, came from the simulators running 13.333 ns as 13.334 ns (Verilator at 1 ps) or 13.34 ns
(the four-state simulator, which took 10 ps from the cell models). At 13.34 ns the bound itself
allows edge 11, so the case is gone.

Bench
-----

- The bench sets its own precision of 1 ps and makes each clock's rising edges exactly one period
  apart (high for half the period rounded down, low for the rest). It measures both periods at the
  start of each run. ``+disp_period_ns`` sets ``clk_disp`` (13.333 ns unless given).
- The release windows are the bounds above, in whole picoseconds.
- Every other window, margin, wait and limit that stood in ns, or in cycles of the other clock, is
  now counted in cycles of the clock that paces it, with the same value at the nominal clocks.
  Reset phases are stepped over the common period of the two clocks, 40 steps (40, 100, 30, 200,
  40 and 120 ns at the six pairs below). Watchdogs scale with the slower clock. ``disp_reset``'s
  grew from 4 to 5 ms and ``random``'s from 3 to 4 ms at the nominal clocks, since they used
  3.7 and 2.65 ms.
- The revision B bench patch applies again. Its ``sweep_stream`` failed at ``clk_disp``
  11.111 ns ("1 SWEEP_START ignored, 2 planned"), because a ``REG_READ`` queued ahead of the
  mid-sweep ``SWEEP_START`` waited for FIFO room during the display stall and held the port. The
  ``SWEEP_START`` now goes to the head of the queue. Its display reset after a ``wait_acq(10)`` had
  been 310 to 320 ns long and now waits out the whole 320 ns.

Windows and the edges seen, from ``make bench-ratios`` on commit 483e475 (base; revision B gave the
same)::

    clk_acq/clk_disp   reply after rst_acq_n   rec_ready after rst_disp_n   reply after rst_disp_n
    10.0/11.111        934-936 (934-936)       5-7 (5-6)                    13-14 (13-14)
    10.0/13.333        779-781 (779-781)       5-7 (5-7)                    12 (12)
    10.0/15.0          693-694 (693-694)       5-7 (5-7)                    11-12 (11)
    8.0/11.111         748-750 (748-750)       5-7 (5-7)                    11-12 (11-12)
    8.0/13.333         624-626 (624-625)       5-8 (5-7)                    10-11 (10-11)
    8.0/15.0           555-556 (555-556)       5-8 (6-8)                    10 (10)

Some ends of the windows were not reached by the 40 trials (626, and 8 at 8.0/13.333 ns; 12 at
10.0/15.0 ns).

Span expander
-------------

The plan said that a span over 57 rows takes the expander two cycles. It does, but the front end
holds for one of them, and ``rec_ready`` is a flop that falls behind the hold for two cycles, the
second while the skid buffer drains. A first version of the new check expected one low cycle per
column at N = 32 and failed on every pair with 1,020. Scratch runs of 512 full-height columns from
an idle block, ``rec_valid`` high, gave these cycles per column at the record port:

.. list-table::
   :header-rows: 1

   * - N
     - Full height
     - Rows 0 to 64
   * - 16, 20
     - 4 (credits run out)
     -
   * - 24
     - 4 (1 low)
     - 4
   * - 28
     - 4.5 (1 low)
     - 4.5
   * - 32, 40, 48, 64
     - 6, 7, 8, 10 (2 low)
     - the same

Spans of 50 to 57 rows at N = 32 gave no low cycle. The plan's table now gives these figures
(``doc/plan.rst``, Span expander), and ``tall_spans`` checks N = 24 (510 cycles low over 512
columns, since the last two columns' holds come after the last beat) and N = 32 (1,020), at every
pair of periods.

Clock-pair runs
---------------

``make bench-ratios`` runs the 11 base runs and the 12 revision B runs at ``clk_acq`` 10.0 and
8.0 ns against ``clk_disp`` 11.111, 13.333 and 15.0 ns, 138 runs, six at a time in 80 s. On commit
483e475 all passed::

    run (clk_acq ns / clk_disp ns)             10.0/11.111    10.0/13.333    10.0/15.0      8.0/11.111     8.0/13.333     8.0/15.0
    base (11 runs)                             pass           pass           pass           pass           pass           pass
    rev_b (12 runs)                            pass           pass           pass           pass           pass           pass
    bench ratios: 138 passed, 0 failed, of 138 runs

The table prints each run on its own row. ``make bench-ratios-bad`` gives the display reset
synchronizer of a copy of the RTL a third stage, and must fail. It did, on ``disp_reset`` at every
pair and on nothing else::

    bad test=disp_reset,seed=5    FAIL           FAIL           FAIL           FAIL           FAIL           FAIL
    10.0/11.111: out_valid for the held REG_READ's reply rose at edge 15 after the release, outside 13 to 14
    10.0/13.333: rec_ready behind the held REG_READ rose at edge 8 after the release, outside 5 to 7
    8.0/13.333:  rec_ready behind the held REG_READ rose at edge 9 after the release, outside 5 to 8
    bench ratios: 60 passed, 6 failed, of 66 runs

Sign-off checks with the new bench
----------------------------------

In a fresh clone of commit 483e475 with an empty ``build/`` (synthesis, the flow to GDS, both ECOs
and revision B's synthesis rebuilt first),
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants,gatesim --record -j 6``
ran on ``rast`` and then on ``rast_b``::

    PASS  coverage     3 of 3 items passed, 332 s
    PASS  bench        15 of 15 items passed, 337 s
    PASS  gatesim      22 of 22 items passed, 428 s
    PASS  mutants      2 of 2 items passed, 668 s
    SIGNOFF PARTIAL rast (not signed off): 6 passed; not applicable: record; not run: ...
    PASS  coverage     3 of 3 items passed, 685 s
    PASS  bench        16 of 16 items passed, 686 s
    PASS  gatesim      24 of 24 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 1105 s
    SIGNOFF PARTIAL rast_b (not signed off): 6 passed; not applicable: record; not run: ...

The bench check reads ``clk_disp`` as applied at 13.33 ns, and all runs together took 17.4 s
(base) and 16.1 s (revision B) of simulation. ``--record`` moved one figure on each revision,
``bench_sweep_ns`` from 163,808 to 163,823 ns. The sweep's time from its first word to its last is
a whole number of ``clk_disp`` periods, 12,285 periods of 13.334 ns before and 12,287 of 13.333 ns
now. The other five bench figures did not move.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, bench of 84a4717
     - Base, bench of 483e475
     - Revision B, bench of 84a4717
     - Revision B, bench of 483e475
   * - Lines, branches covered
     - 100% (502), 100% (241)
     - 100% (502), 100% (241)
     - 100% (512), 100% (245)
     - 100% (512), 100% (245)
   * - Mutants caught, all
     - 27 of 30
     - 27 of 30
     - 27 of 30
     - 27 of 30
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
     - 17 of 20
     - 16 of 20 (17 of 20 at d6772dc)
   * - Survivors
     - 2, 3, 11, 95, 106
     - 2, 3, 11, 95, 106
     - 2, 3, 11, 95, 105, 110
     - 2, 3, 11, 92, 95, 105, 110 (92 caught at d6772dc)

The last column's figures in parentheses come from the rerun on commit d6772dc below.

Mutant 8, the display reset synchronizer whose first stage is not reset, is still caught on both
revisions, by ``disp_reset`` on the new windows::

    BENCH FAIL at 3641224.101 ns (clk_acq cycle 364122, clk_disp cycle 273099): out_valid for the held REG_READ's reply rose at edge 11 after the release, outside 12 to 12

Mutant 92 on revision B
~~~~~~~~~~~~~~~~~~~~~~~

Mutant 92 makes bank 5 hold off a read-and-clear while any read is in flight, not only one to the
same word. On the base the sweep beside records catches it by the sweep rate. On revision B the
hold term keeps records out while the sweep issues, so bank 5 has no read in flight when the sweep
reaches it. With the bench of 84a4717 it was caught only by the bench's own complaint in
``sweep_stream`` ("1 SWEEP_START ignored, 2 planned"), the stimulus fault that the rebased patch
fixed, so no check of the specification had caught it.

A read-and-clear goes ahead of the coalescer's reads to other words (``doc/interface.rst``, Sweep
rate), so those reads may not stretch the readout's hold of a port, which the plan's stall rule
bounds at 4 or 5 cycles of ``rec_ready`` low. ``stepping_b`` now takes sixteen single words from a
stopped sweep, one for each row group, while a record of 57-row spans at N = 16, a quarter of the
raster ahead of the sweep, keeps every coalescer reading other words (commits 80baa78 and d6772dc).
Each word must lower ``rec_ready`` once for 4 or 5 cycles. On the patched RTL every word did so at
all six pairs of periods. On a scratch copy with the mutant's change in bank 5 the run failed at all
six pairs::

    one word taken from a stopped sweep beside records to other columns: rec_ready low for 7 cycles, once for 4 or 5 expected

With the change in every bank, all sixteen words failed. The sign-off mutant check on revision B
(``--only design,bench,mutants``) then caught 27 of 30 and 17 of 20, mutant 92 by ``stepping_b``,
with survivors 2, 3, 11, 95, 105 and 110 as before the bench change. ``make bench-ratios`` passed
138 of 138 runs with the new check.

``signoff run signoff/rast_b.toml --only lock,design,bench,coverage,mutants,gatesim
--record -j 6`` ran again on commit d6772dc in the same clone and build::

    PASS  bench        16 of 16 items passed, 700 s
    PASS  coverage     3 of 3 items passed, 701 s
    PASS  gatesim      24 of 24 items passed, 1075 s
    PASS  mutants      2 of 2 items passed, 1167 s
    all | 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 2 set aside)
    control | 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    92,control,caught,"test=stepping_b,revision=B"

Coverage stayed at 100% of 512 lines and 245 branches, and ``--record`` left ``runs/signoff.csv``
as it was.

Release check after the record
------------------------------

In a fresh clone of commit 80baa78, whose base RTL, bench and constraints are those of the final
commit, ``signoff run signoff/rast.toml --release -j 6`` compared the renewed record and passed in
19 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, rebuilt, levels, faults

In a clone of commit fe12211 (revision B's bench of d6772dc with its README text), with revision
B's layout, synthesis and bench copy rebuilt, ``signoff run signoff/rast_b.toml --release -j 6``
passed as well, in 29 minutes::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS rast_b: 31 passed; not applicable: rebuilt, levels, faults

``power_mw`` read 41.742 mW on the base and 41.757 mW on revision B, against 41.744 and 41.759 mW
before the bench change, since the workload's ``clk_disp`` now runs at 13.333 ns exactly.

CI
--

``.ci/run`` in a fresh clone of commit d6772dc with an empty ``HOME`` ended with
``ci: 13 passed, 0 failed`` in 20 minutes, while other runs shared the machine. It ran
``make bench-ratios`` (138 of 138 passed) and ``make bench-ratios-bad`` (60 passed, 6 failed, all
six ``disp_reset``, as required).

Not run
-------

- The layout is not timed at any period but the nominal ones.
- The release windows are met at the six pairs of periods above, but the 40 trials of a run do not
  reach every end of every window (listed under Bench).
- ``both_reset`` puts the two resets at most 2.1 ``clk_acq`` cycles apart, less than the time the
  acquisition reset takes to reach the display side, so a display reset that comes after the
  display side has seen the acquisition reset is not among its cases.
