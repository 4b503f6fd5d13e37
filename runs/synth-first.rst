First synthesis
===============

The first synthesis of the full RTL ran as soon as every file that ``design.json`` lists was in
the working tree. The RTL of those runs is the one committed as 08484f5, which gives the same
netlist. The commands were ``make synth``, ``make eq`` and ``make early``, and
``make synth DEPTH=N`` for the other coalescer depths. Synthesis runs at the slow corner (1.08 V,
125 C) with the SRAM's slow view and the kit's LEF, under the functional-mode constraints.

Results
-------

The default depth is 6. Cells count every instance of the netlist, and logic cells leave out
buffers and ties. The slack is the synthesis tool's estimate of the layout, with a late derate of
10% on cells in place of the constraints' 5%. All figures are estimates before layout.

=====  ======  ===========  =========  ==================  ===============  ==================
Depth  Cells   Logic cells  Registers  Cell area (um2)     SRAM area (um2)  Estimate slack (ns)
=====  ======  ===========  =========  ==================  ===============  ==================
4      26,036  24,636       6,835      514,062             2,111,569        0.04
5      28,994  27,559       7,483      566,158             2,111,569        0.02
6      30,943  29,286       8,107      612,225             2,111,569        0.01
7      33,533  31,829       8,731      660,917             2,111,569        0.006
8      35,500  33,612       9,355      706,610             2,111,569        0.03
=====  ======  ===========  =========  ==================  ===============  ==================

Each depth step adds about 2,000 cells and 624 registers (78 for each of the eight coalescers). At
depth 6 the netlist holds 1,638 buffers, 11 ties, 147 instantiated clock gates and the eight SRAMs,
and the total area is 2,723,794 um2.

Timing
------

Every depth meets 10 ns by the estimate with almost nothing to spare, because synthesis trades
spare time for area. The latest paths at every depth run from a coalescer's entry state through
its compare-and-merge into the lane counts. At depth 6 the worst starts at
``g_bank[3].u_bank.u_coalescer.entry_valid[1]``, ends at ``g_data[4].lanes_q[42]`` of the same
coalescer, and arrives at 9.510 ns against a required 9.525 ns, through 31 gates.

Timed with ideal clocks, wires by fan-out and no buffering of the 66 high-fanout nets that are left
to layout, the same netlist has a worst setup slack of -1.229 ns and a total of -822.6 ns, on the
same coalescer paths. That figure is pessimistic by construction, but it shows that the merge logic
is the path to watch after placement.

The synthesis derate was kept at 10%. On the same RTL, a build at the constraints' own 5% gave
31,096 cells, the same cell area within 0.01%, and -1.756 ns by the same report, so the margin
costs nothing measurable here.

Checks
------

- ``make eq`` proves the depth-6 netlist equal to the RTL in about 6 s, and the depth-4 and depth-8
  netlists as well. The reference holds unknown values (the coalescers' ``issue_addr`` and
  ``issue_increment``), so the check lets the netlist take any value there.
- ``make early`` passes lock, sdc, constrained and exceptions in both modes on the depth-6 netlist
  (SIGNOFF PARTIAL, the best verdict of an early run).

Open
----

- Nothing here is laid out. Slack after placement, the clock tree and extraction is still unknown.
- Synthesis warns that a choice in front of a clear or of a synchronizer's first stage is built of
  gates, since the kit has no AO222 cell. Which one has not yet been found.
- Earlier edits of the RTL on the way to that commit gave 30,854 to 31,377 cells at depth 6, so the
  counts move by some hundred cells with small changes of the text.

Depth choice
------------

The raster side's unit runs showed that a bank's credit count never falls below D - 3 with a word
every two cycles, so depths 4 and up stream under the base stall rule and depths 5 and up under the
B stepping's rule as well. Of depths 5 to 8, depth 7 has the logic-cell count nearest the planned
31,000 (31,829, against 29,286 at depth 6), so ``COALESCER_DEPTH`` defaults to 7. Rebuilt at depth 7,
``make synth`` gives 33,533 cells, 31,829 logic cells, 8,731 registers and 660,917 um2 of standard
cells, with 0.006 ns of estimated slack. The workload run at depth 7 is recorded with the bench.
