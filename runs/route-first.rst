First routed block
==================

The current netlist (33,620 cells after synthesis, 661,630 um2) went through the whole flow
with ``make gds``: placement with the scan stitch fixed (``runs/route-congestion.rst``), the clock
trees, global and detailed routing on Metal2 to Metal5, fill cells, extraction and the GDS. The
stages from the clock tree on ran on 8 threads. The floorplan to the placement took 10 s, and the
clock tree to the GDS under a minute, 4 to 9 s of it in detailed routing.

The block was routed three times. The first run decided the size of the clock clusters. The
second met timing in the flow but failed sign-off's electrical check, which decided the port
buffers, the repair on global routes and the SRAM outputs. The third is the block as it stands.

Clock trees
-----------

The SRAM clock pins leave ``clk_acq`` while the tree is built. Afterwards each SRAM gets a buffer
beside its clock pin, fed from the tree net whose arrival puts the pin about 0.5 ns ahead of the
bank pipeline's registers (within 0.15 ns). Leaves drive at most eight sinks. In the first run,
sink clusters of at most 60 um took 4,210 buffers for ``clk_acq``, most of them driving two or
three sinks. With 120 um the tree took 2,535, with the same skew by the tree builder's own
measure (130 ps against 135 ps), so the flow uses 120 um.

``scripts/clock_report.tcl`` measures each clock at each corner in a session of its own, derates
included (``make clock-report``). Latency is the rising-edge arrival at the register clock pins,
and skew is the spread of the late arrivals, gated branches included. On the third run:

==============================  ==============  ==============  ==============  ==============
Clock, corner                   After tree      After tree      Routed          Routed
                                mean latency    skew            mean latency    skew
==============================  ==============  ==============  ==============  ==============
``clk_acq``, slow               1.927 ns        0.185 ns        1.742 ns        0.338 ns
``clk_acq``, fast               0.895 ns        0.112 ns        0.753 ns        0.133 ns
``clk_disp``, slow              0.627 ns        0.006 ns        0.551 ns        0.014 ns
``clk_disp``, fast              0.283 ns        0.015 ns        0.237 ns        0.003 ns
==============================  ==============  ==============  ==============  ==============

After the tree the wires are estimated from the placement, on the routed block they are
extracted. On the routed block each SRAM clock leads its bank registers by 0.478 to 0.543 ns at
the slow corner, and by 0.205 to 0.230 ns at the fast corner.

Sign-off's electrical check
---------------------------

On the second run the flow's own timing was met at both corners, and ``signoff run
--only slack,clocks,electrical`` was run. Slack and clocks passed, electrical failed:

- 9 flop outputs over their capacitance limit of 300 fF, the worst
  ``u_readout.pair_data[215]`` at 323.6 fF. These drive long wires of the read-return tree, and
  the flow had no design repair after the placement.
- 128 ports with no buffer between the port and the logic (``out_data[*]`` and others).

The fixes:

- The clock tree stage now buffers every port that switches before the tree is built (72 inputs,
  76 outputs).
- The global route stage runs a design repair on the global routes ahead of the timing repair.
  It added 219 buffers.
- All 512 SRAM outputs drove a buffer, not their capture flops. The SRAM's Liberty view gives
  ``A_DOUT`` a capacitance limit of 6.4e-14 (in pF), which no load meets, so the placement repair
  had buffered every output. The clock tree stage now takes these buffers out and keeps the
  output nets as they are, so each ``A_DOUT`` drives its capture flop alone (at most 40 um away),
  as the specification asks. These nets get no antenna diode.

Timing
------

Setup and hold per clock on the third run, worst slack over all endpoints (TNS 0 everywhere):

==================  ==========  ==========  ==========  ==========  ==========  ==========
Stage               acq setup   acq hold    acq hold    disp setup  disp hold   disp hold
                    slow        slow        fast        slow        slow        fast
==================  ==========  ==========  ==========  ==========  ==========  ==========
Placement, ideal    +1.592      -0.680      n/a         +3.409      n/a         n/a
Tree, no repair     +1.495      -0.365      -0.161      +2.980      +0.362      +0.103
Tree, repaired      +2.167      +0.203      +0.100      +3.706      +0.362      +0.103
Global route        +2.148      +0.193      +0.100      +3.774      +0.430      +0.137
Routed, extracted   +2.172      +0.181      +0.066      +3.784      +0.431      +0.138
==================  ==========  ==========  ==========  ==========  ==========  ==========

At the placement, with ideal clocks, hold is the worst over both corners. The worst setup path
is the SRAM read into ``dout``, as the specification expects. Taking the
buffers off the SRAM outputs gained 0.13 ns there (+2.041 ns on the second run). Hold repair
behind the tree, with a margin of 0.1 ns at both corners, added 3,166 buffers. Of the 3,265 hold
buffers on the routed block, 3,103 lie on chains into SRAM pins.

Sign-off (``signoff run --only slack,clocks,electrical,routing,antenna``) passed all five checks
on the third run, with a setup slack of 2.178 ns and a hold slack of 0.073 ns. No violation was
left after routing, so no ECO stage was needed.

Routing
-------

The global route ended with 3 tracks of overflow on 3 gcell edges (Metal2 and Metal4), at the
mouth of the top west channel (x 800 to 820 um, y about 2,200 um), which detailed routing
cleared. The tightest place asked for 96% of what detailed routing fills with ease.

========================  =========  =========  =========  =========
Layer                     Metal2     Metal3     Metal4     Metal5
========================  =========  =========  =========  =========
Global route usage        23.9%      20.0%      16.2%      10.0%
========================  =========  =========  =========  =========

Detailed routing left 69 markers, one at each pin on the two edges of the notch. The flow's
router counts the area outside the notch as an obstruction, and each pin touches it along its
outer edge (a marker of zero area). The pins were moved 5 nm inside as a trial, and the markers
became spacing markers against the same edge, so the pins were left where the floorplan places
them. Sign-off's routing check passed all its items on the second and third runs, so these
markers are the flow router's alone.

Antennas: each driven SRAM input got a diode (616). Global routing added 1 more, detailed routing
2 diodes and 155 metal bridges. The checker then found no violation, and sign-off's antenna check
passed. Signals stay on Metal2 to Metal5: the finish stage fails on any signal wire on TopMetal1
or TopMetal2 in the DEF, and found none.

Area
----

==================================  ============
Figure                              Value
==================================  ============
Standard cells, no fill             946,375 um2
Cells (no fill)                     49,693
Clock tree buffers                  2,556 (and 8 SRAM clock buffers)
Hold buffers                        3,265
Antenna diodes                      619
Fill cells                          178,254
Utilization, cells and SRAMs / L    55.1%
==================================  ============

Placement was at 53.8% by the same measure, so the ports, the tree, the repairs and the diodes
added 1.3 points.

Files
-----

``build/flow/final.odb``, ``final.def``, ``final.v`` (fill cells left out) and ``final.gds``, with
the timing of each stage in ``build/flow/*_timing.rpt`` and the clock reports in
``build/flow/clock_report_*.txt``. The GDS holds the kit's cell and SRAM layouts and the L outline.
``doc/layout.png`` is drawn from it.

Not checked
-----------

- DRC and LVS of the GDS were not run, nor the stricter antenna deck on the GDS.
- The flow's extraction has a single set of rules for both corners. Sign-off's own extraction
  gave hold slack 7 ps better than the flow's (0.073 against 0.066 ns).
- Three record inputs (``rec_data[16]``, ``rec_data[24]``, ``rec_data[48]``) drive nothing. Once
  port delays count from a register's clock pin, the flow's timer lists them as unconstrained
  endpoints, and the flow names and passes them. Sign-off's constrained and sdc checks passed on
  the third run.
- The final netlist has not been through the equivalence check.
