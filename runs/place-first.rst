First placement
===============

The depth-7 netlist of the first synthesis (33,533 cells, 8,731 registers, 660,917 um2 of
standard cells) was placed with ``make place check-floorplan``, on 4 threads. The flow ran from the
floorplan through the scan swap, the power grid, timing-driven global placement, the spares, the scan stitch,
placement repair and legalization in about a minute. Timing is at the slow corner (1.08 V, 125 C)
under the functional constraints, with their 5% derates and setup uncertainties, ideal clocks and
wires estimated from the placement.

Results
-------

====================================  ==============================================
Figure                                Value
====================================  ==============================================
Die bounding box                      2,750.40 x 2,750.40 um, northeast quarter cut out
L core (rows before macros cut them)  5,553,975 um2
Utilization at the floorplan          52.98% (scan flops and the spare estimate)
Utilization as placed                 54.16% (cells 896,383 um2, SRAMs 2,111,569 um2)
Spares                                314 groups, 42,849 um2, 4.78% of the cell area
Farthest cell from a spare group      87.6 um
Scan chains                           7 x 1,276 to 1,277 on clk_acq, 105 on clk_disp
clk_acq setup WNS / TNS               +0.997 ns / 0
clk_disp setup WNS / TNS              +3.337 ns / 0
Recovery (asynchronous) WNS           +4.699 ns
Hold WNS                              -0.701 ns (slow), -0.294 ns (fast)
Routing estimate                      27% of the die over the comfortable fill
====================================  ==============================================

The utilization rose by 1.2 points from the floorplan because the global placer's repair added
49,299 um2 (6.4%) and the repair after the stitch added 2,590 buffers and 1,668 tie cells. The
check allows 0.5 points below the 53% target and 1.5 above it.

The worst hold ends are the SRAM data inputs (``g_bank[2].u_bank.u_sram.u_macro/A_DIN[32]``), as
the specification expects before the early SRAM clock and the hold buffers of the clock-tree stage.

``make check-floorplan`` passed all nine rules. ``make check-floorplan-bad`` stitched the same
global placement with a 200 um spare lattice, and the check failed as it should::

    FAIL spare_coverage: 142 groups, 7167 of 44010 cells farther than 100 um from a group, farthest 140.8 um

``signoff run signoff/rast.toml --early build/flow/4_place.def`` passed lock, sdc, constrained and
exceptions (SIGNOFF PARTIAL), so the polygon die and the stitched scan ports read cleanly there.

Congestion
----------

The global route of a copy, with the layer adjustments of 0.65 (Metal2), 0.5 (Metal3) and 0.15
(Metal4, Metal5), reports::

    The tightest area, (345.6, 1468.8) (374.4, 1497.6) um, asks for 325% of what detailed routing
    fills with ease; 27% of the die asks for over 100%, and what passes 115% adds up to 74627
    tracks, 32098 gcell edges lack tracks.

The global placer's own estimate is milder (top 1% of bins at 0.98 of its target). The tightest
places lie over the SRAMs, next to their pin edges. On the previous synthesis (depth 6), placed from
the kit's own LEF before the move to the platform's copy, target densities of 0.35, 0.45 and 0.6,
with and without routability-driven placement, all gave 26% to 29% of the die by the same estimate.
Routing obstructions over the SRAMs on Metal2 to Metal4 left it at 26%. A full global route of that
placement reported 22% with these adjustments and 21% with a uniform adjustment of 0.3. The cause
is therefore not the placement density. The block has not been routed yet, so whether the detailed
router closes it is open.

Not checked
-----------

- No clock tree, routing or extraction: setup here is with ideal clocks and estimated wires.
- The placed netlist (``build/flow/4_place.v``) has not been run through the equivalence check.
- The spare cells are not yet used by any ECO script.

The picture of the placed block, ``doc/layout_placed.png``, is drawn by ``make doc/layout_placed.png``
from the placed DEF of the current flow (after the scan-stitch fix of ``runs/route-congestion.rst``).
