Routing congestion of the first placement
==========================================

The routing estimate of the first placement (``runs/place-first.rst``) put 27% of the die over
the comfortable fill. A full global route of that placement ran on Metal2 to Metal5, with the
tracks of the floorplan (0.48 um by 0.42 um) and the layer adjustments of 0.65 (Metal2), 0.5
(Metal3) and 0.15 (Metal4, Metal5), on 8 threads. It ended with heavy overflow:

====================  ==========  ==========  =========  ==================
Layer                 Resource    Demand      Usage      Overflow (tracks)
====================  ==========  ==========  =========  ==================
Metal2 (vertical)     315,384     354,987     112.6%     172,076
Metal3 (horizontal)   549,776     326,847     59.5%      33,975
Metal4 (vertical)     913,204     524,562     57.4%      47,118
Metal5 (horizontal)   1,340,332   439,078     32.8%      7,436
Total                 3,118,696   1,645,474   52.8%      260,605
====================  ==========  ==========  =========  ==================

The router put 21.9% of the die above 100% of what detailed routing can fill, 350% at the worst
place, near (245, 1886) um, and reported 14.19 m of wire for 44,659 nets.

Where and what
--------------

The gcells that overflow were binned into squares of 240 um. Nearly all of them lie in the logic
band east of the west SRAM column, x from 720 to 1,440 um and y from 480 to 2,160 um, and most
are vertical. The SRAMs themselves, the channels between facing SRAMs, the pin edges and the
notch corner carry almost none. The Metal5 straps over the SRAMs (2 um every 20 um) were not
involved, since Metal5 stayed at a third of its capacity.

The nets that cross horizontal cut lines through the band were then counted, by the bounding box
of their pins. Nets named ``net*`` (buffers added by the placement repair) and the coalescer
registers dominated every cut, with 2,083 nets across y = 1,800 um. 1,888 two-pin nets spanned
over 600 um vertically, up to 1.9 mm. Each of them joined a repair buffer to the scan input
(SCD) of a flop at the other end of the die, for example a bank 0 ``dout`` flop at y = 359 um fed
from bank 7's channel at y = 2,233 um. These are scan chain links.

Cause
-----

The scan stitch orders each domain's flops into a serpentine of stripes 30 um high. It sorted by
stripe first and then by x, with two stable sorts in the wrong order, so the last sort (by x)
won. Every chain therefore ran west to east over the whole height of the die, and consecutive
flops were often 2 mm apart. The repair after the stitch then added 2,590 buffers on these
links. This is also why earlier trials with other placement densities and with routing
obstructions over the SRAMs changed the estimate so little.

Fix
---

``flow/scan_stitch.tcl`` now sorts by x first and by stripe last, so chains follow the stripes.
The same global placement was stitched again and routed globally with the same settings:

================================  ==============  ==============
Figure                            x order (bug)   stripe order
================================  ==============  ==============
Overflow (tracks)                 260,605         0
Die above 100% of easy fill       21.9%           0.0%
Worst place                       350%            82%
Wire length                       14.19 m         3.97 m
Metal2 usage                      112.6%          21.4%
Buffers added after the stitch    2,590           504
clk_acq setup WNS (placement)     +0.997 ns       +1.584 ns
================================  ==============  ==============

No other fix was needed. The SRAM tie-offs were already one tie cell per pin, 15 to 26 um below
the pin, so they were left as they are. The placement density, the strap pitch over the SRAMs
and the channels were left unchanged as well.

What was not checked
--------------------

- The heat maps of both routes were drawn from the router's congestion reports by a script in
  the build folder, not by the flow.
- The check of the placed design against the floorplan was not run again on the restitched
  placement here.
