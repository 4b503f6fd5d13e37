First whole sign-off
====================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran in a fresh clone of commit e1ad1df, with an
empty ``build/``. It synthesized the RTL, took the netlist through the whole flow to the routed
GDS in about a minute of layout time, ran the sign-off command with every check in both modes and
at every corner, and then the project's own checks on the routed netlist. The whole make took
32 minutes, 31 of them in the sign-off command, and its DRC took 31 minutes of that.

An earlier whole run on a snapshot of the second routed layout had failed the electrical check (9
flop outputs over 300 fF, 128 ports without a buffer). Those were mended in the flow before this
run (``runs/route-first.rst``).

Verdict
-------

::

    SIGNOFF OPEN rast (not signed off): 27 passed; open: mutants; not applicable: lock, frozen,
    rebuilt, levels, faults, record

The lock check is not applicable in a bare clone, which has no locked files beside it. The
project's own copy of the lock passes in the working tree and in CI. ``record`` wrote
``runs/signoff.csv`` on this run.

Excerpt of the report::

    PASS  equiv        6 of 6 items passed, 71 s
    PASS  rtl          6 of 6 items passed, 394 s
    PASS  electrical   19 of 19 items passed, 474 s
    PASS  slack        39 of 39 items passed, 475 s
    PASS  clocks       16 of 16 items passed, 586 s
    PASS  routing      6 of 6 items passed, 669 s
    PASS  gatesim      22 of 22 items passed, 673 s
    PASS  lvs          10 of 10 items passed, 698 s
    PASS  ir           2 of 2 items passed, 775 s
    OPEN  mutants      1 of 2 items passed, 960 s
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  drc          3 of 3 items passed, 1856 s
    PASS  goals        2 of 2 items passed, 0 s

Figures
-------

==============================================  =====================
Figure                                          Value
==============================================  =====================
Setup slack, func, slow / typical / fast        2.178 / 4.053 / 4.595 ns
Hold slack, func, slow / typical / fast         0.219 / 0.129 / 0.073 ns
Setup slack, shift, slow                        27.741 ns
``clk_acq`` mean latency and skew, slow         1.766 ns, 0.311 ns
Port skew at port registers, slow               0.111 ns
Clock slew at registers, typical                63 ps
Power on the workload run, typical              42.43 mW (SRAMs 22.86, clock 7.33)
Static drop, VDD / VSS                          0.042% / 0.042% (0.51 mV)
Routed wire                                     3.19 m, 393,179 vias, 0 router violations
DRC markers (main and extra rules)              0
Cells placed, cell area                         49,691, 946,360 um2
Synthesized cells, logic cells, registers       33,612, 31,950, 8,731
Lines, branches covered                         100%, 99.6%
Mutants caught, all / control                   83.3%, 85%
``stall_cycles``, ``sustained_columns``         0, 2,048
==============================================  =====================

The command counts utilization over the bounding box of the core (41.1%). Over the L, as the
floorplan counts it, the placed design is at 53.8% (``make check-floorplan``) and the routed one at
55.1% with the clock tree, hold buffers and port buffers.

Project checks on the routed netlist
------------------------------------

::

    PASS utilization: 53.82% (target 53%, -0.5 to +1.5 points)
    PASS spare_coverage: 314 groups, 0 of 43577 cells farther than 100 um from a group, farthest 88.3 um
    PASS spare_cells: 42849 um2, 4.88% of the standard-cell area; hub cluster of 72 gate equivalents and 6 flops
    SCAN PASS: 8 chains, lengths 1276 1276 1277 1276 1277 1276 1277 105, 9040 flops, 220.4 us simulated
    XCHECK PASS: test both / acq / disp, on the RTL and on the routed netlist

After this run the floorplan check also holds each spare flop to a clock leaf and a scan chain. On
the placed design it passes. On a copy whose ``spare_200_flop0`` takes its scan input from a tie
cell it fails, as it should::

    FAIL spare_cells: ... spare_200_flop0 is not on a scan chain

Open
----

- Mutants: 25 of 30 in the general draw, one short of the bar. The five survivors change nothing
  that the specification lets the ports show (``tb/README.rst``), and stay listed in
  ``signoff/pending``.
- The drop analysis assumes the chip's TopMetal2 pitch (``doc/integration.rst``).
- Density rules were not run (the command's note: density was not checked).
