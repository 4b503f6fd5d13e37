Router markers at the notch pins
================================

Detailed routing of every layout leaves 69 markers, one at each record pin on the two inner edges of
the notch: 35 on Metal3 along the notch's west edge (x = 1,375.20 um) and 34 on Metal2 along its
south edge (y = 1,375.20 um). The 160 pins on the die's outer edges, placed the same way, have none.
The sign-off command's routing and DRC checks pass with them. The cause was sought, together with a way
to remove it in the 125 MHz grade without moving a pin.

Cause
-----

``detailed_route -check_only`` on a copy of the base's routed database gives the 69 markers, all
shorts between a pin and an obstruction, each of zero area along the pin's outer edge. The router
treats the cut-away quarter of a polygon die as an obstruction on every routing layer, with the
layer's full spacing, and gives pins no exemption from it. The router's own message for them reads
"violations lie between ports or fixed metal and a notch of the die, which counts as an
obstruction ... No wire mends them", and it spends no repair round on them. Its pin placer warns
the same way (PPL-0305, "pin(s) stand at a notch of the die, where check_drc marks them") when it
puts pins where ``flow/floorplan.tcl`` puts them. Outer edges fall under the edge-spacing rule,
under which pins are exempt.

Trials
------

A small L-shaped test case was built with the block's site, tracks and pin sizes: a 100.8 um die with
its northeast quarter cut, five buffers, two Metal3 pins on the notch's west edge, two Metal2 pins
on its south edge and six on the outer edges, routed on Metal2 to Metal5. Each trial takes a fraction
of a second.

=================================================================  ============================
Trial                                                              Markers at the 4 notch pins
=================================================================  ============================
As built                                                           4 shorts
Pins 5 nm, 0.105 um or 0.2 um inside the edge                      4 spacing
Pins 0.21 um or 0.22 um inside the edge                            0
Edge spacing off, or counted                                       4 shorts
Pins placed or fixed differently, drawn as one or two boxes        4 shorts
Tracks shifted by half a pitch, pins off track, via in pin         4 shorts
The same L given in another vertex order or with extra vertices    4 shorts
Obstruction drawn over the notch on Metal2 to Metal5               4 shorts (8 with a width)
Rectangular die                                                    0
Rectangular die and an obstruction over the notch                  4 shorts, 7 more from routes
=================================================================  ============================

Conclusion
----------

A pin on a notch edge touches the notch, which is a short of zero area, and a pin closer than
0.21 um (the Metal2 and Metal3 spacing) is a spacing fault. Only two changes clear them: moving each
notch pin 0.21 um into the die, or giving up the notch in the router's outline. The grade keeps the
base's pin positions and its L outline, so neither is open to it, and it keeps the 69 markers. A
future revision that may move pins could set the notch pins' outer edges 0.21 um inside the notch
edges, and the chip's wires would then reach them over that gap.

Not run: a reroute of the whole block with any of these trials, since none kept the pins and cleared
the markers on the test case.
