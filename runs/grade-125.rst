The 125 MHz grade: layout and closure
=====================================

``rast_125`` is revision A's RTL with ``clk_acq`` at 8.0 ns, on the base's outline, pins,
floorplan, grid and spares. The baseline (``runs/grade-125-baseline.rst``) showed that the routed
base already meets 8.0 ns, with three classes under the aim of 0.4 ns. Four settings of
the layout (``flow/grade_125.mk``) were changed, and reset trees were added. Every run below is
``make GRADE=125 gds`` on 8 threads from the same RTL, and each took under two minutes from synthesis to GDS.

Runs
----

First run. Synthesis at 8.0 ns gave 33,510 cells (32,077 logic cells, 660,942 um2), against
33,645 cells and 661,254 um2 at 10.0 ns, with an estimated slack of -0.022 ns. The floorplan came
out at the base's die, 2,750.40 um on a side, at 52.98% with spares. The clock tree stage stopped::

    FLOW: g_bank\[0\].u_bank.u_sram.u_macro clock 0.822 ns ahead of its bank registers, from clknet_4_5_0_clk_acq
    FLOW-ERROR: g_bank\[0\].u_bank.u_sram.u_macro clock lead is off by more than 0.15 ns

Bank 0 stands at the southwest corner, and within the base's tap reach of 800 um the earliest tap
of the tree left it 0.82 ns ahead. The tree stage was tried alone on the same placement at 1,400 um
and then at 2,000 um. At 1,400 um every SRAM found a tap on this placement but not on the next one,
where bank 0 was again at 0.85 ns. At 2,000 um bank 0 takes a first-level tap and every SRAM lies
between 1.01 and 1.10 ns (the flow's estimate), so the grade uses 2,000 um.

Second run, at 1,400 um. The reset trees were built, but the placement repair and the later timing repairs
resized their buffers, added 49 more and put leaf buffers behind one another, so that the last
``clk_acq`` reset pin saw the release 5.27 ns after the mux, with 4.2 ns of skew. The trees'
buffers and nets are now set dont_touch once built, with a ``buf_16`` root beside each mux. The
next run, with the trees kept, stopped behind the tree with bank 0 at 0.85 ns.

Third run, at 2,000 um: the layout that the grade signs off. It was judged at each stage before routing. At
placement, with ideal clocks and the synthesized netlist unrepaired, ``clk_acq`` read -0.448 ns.
Behind the tree it read -0.616 ns before the repair and +0.523 ns after it, and at global route
+0.486 ns. The flow report after extraction::

    FLOW: slow  clk_acq       setup WNS   0.545 ns  TNS     0.000 ns  endpoints 18343
    FLOW: slow  asynchronous  setup WNS   0.978 ns  TNS     0.000 ns  endpoints 812
    FLOW: fast  clk_acq       hold  WNS   0.075 ns  TNS     0.000 ns  endpoints 18343
    FLOW: 69 routing violations

The 69 are the markers at the notch pins (``runs/notch-markers.rst``). Global routing ended with 5
tracks of overflow on 5 gcell edges, which detailed routing cleared, against 4 in the base. The
sign-off command's timing checks on it gave setup +0.571 ns and hold +0.063 ns, both at the
corners where they bind.

Setup by class
--------------

Worst path of each class, from ``make timing-classes`` on the command's parasitics. Setup and
recovery are at the slow corner, hold and removal at the fast one. The base column is the routed
base timed at 8.0 ns.

=====================================  ==========  ==========  ==========  ==========
Class                                  Base setup  Grade       Base hold   Grade hold
=====================================  ==========  ==========  ==========  ==========
SRAM read                              +0.305      +0.570      +2.180      +2.063
SRAM address                           +1.912      +2.339      +0.239      +0.414
SRAM data                              +6.472      +6.515      +0.064      +0.106
SRAM control                           +0.614      +0.930      +0.371      +0.449
Logic: bank coalescers                 +0.339      +0.736      +0.077      +0.076
Logic: banks                           +0.399      +0.684      +0.091      +0.075
Logic: decimator                       +0.795      +1.335      +0.115      +0.063
Logic: readout                         +1.196      +1.435      +0.119      +0.109
Logic: ingest                          +1.252      +1.954      +0.137      +0.130
Logic: span expander                   +1.795      +2.070      +0.114      +0.093
Logic: FIFO write side                 +5.261      +4.249      +0.101      +0.088
Clock-gate enables                     +1.503      +1.795      +0.349      +0.364
Input ports                            +1.132      +1.528      +0.099      +0.092
Output ports                           +1.741      +1.600      +0.079      +0.074
Recovery and removal, reset trees      +2.642      +5.369      +0.386      +0.454
Reset inputs, 8.0 ns bound             +1.250      +0.830
Clock crossings, 8.0 ns bound          +5.676      +6.213
=====================================  ==========  ==========  ==========  ==========

Every class of the grade has 0.57 ns or more at slow, over the aim of 0.4 ns. The SRAM read still
sets the margin. The reset inputs lost 0.42 ns. Their input delay counts from the mean arrival of
``clk_acq`` at the registers, which is 0.36 ns later in the grade (2.143 against 1.780 ns on this
path), while the 8.0 ns bound counts from zero.

SRAM clocks
-----------

======================================  ====================  ====================
Figure                                  Base                  Grade
======================================  ====================  ====================
Lead aimed at, tolerance, tap reach     0.8 ns, 0.15 ns,      1.05 ns, 0.15 ns,
                                        800 um                2,000 um
Lead over the data registers, slow      0.69 to 0.85 ns       1.01 to 1.16 ns
Lead over the data registers, fast      0.29 to 0.35 ns       0.42 to 0.46 ns
Hold cells, total                       671                   679
Hold cells into ``A_DIN``               603                   379
Hold cells into scan inputs (``SCD``)   59                    299
Delay cells among them                  478                   104
``clk_acq`` skew, slow, extracted       0.244 ns              0.292 ns
``clk_acq`` mean insertion, slow        1.679 ns              1.945 ns
======================================  ====================  ====================

The leads and the tree figures are those of ``make clock-report``. Hold cells were counted by
following each hold cell's output to the first pin that is not another hold cell. The larger lead
takes 224 hold cells off the SRAM data inputs. The scan inputs took 240 more. The grade's tree has
more skew, and a scan link has no logic to absorb it, but those paths were not traced one by one.

Reset trees
-----------

``flow/reset_tree.tcl`` splits each reset's loads by place into clusters of at most eight, puts a
buffer at each cluster's centre and clusters the buffers again, with a root beside the mux.

======================================  ========================  ========================
Figure (slow / fast)                    Base, repair's buffers    Grade, trees
======================================  ========================  ========================
``clk_acq`` reset: pins, buffers        709, 188                  709, 104 (3 levels)
Latest pin after the mux                4.101 / 1.614 ns          1.124 / 0.481 ns
Skew between pins                       3.197 / 1.253 ns          0.188 / 0.101 ns
``clk_disp`` reset: pins, buffers       101, 22                   101, 16 (2 levels)
Latest pin after the mux                1.571 / 0.603 ns          0.647 / 0.264 ns
Skew between pins                       1.157 / 0.443 ns          0.072 / 0.025 ns
Recovery, slow / removal, fast          +2.642 / +0.386 ns        +5.369 / +0.454 ns
======================================  ========================  ========================

Floorplan, spares and scan
--------------------------

``make check-floorplan`` on the grade: 9 passed, 0 failed, utilization 53.86% placed (base
53.81%), spares 42,849 um2 or 4.87% of the standard-cell area (base 4.89%) in 314 groups, the
farthest cell 88.4 um from a group (base 86.6 um). The 2,805 spares are the base's cells in the
base's lattice, none used (``doc/spares.rst``). ``make check-scan``: 8 chains of 1276 1276 1277 1276
1277 1276 1277 105 flops, the base's. ``make check-reset-x`` passed on the RTL and the routed
netlist. ``make check-pins`` found the base's outline and all 159 pins in the grade's abstract.

Not run here
------------

The layout is timed at ``clk_disp`` 13.333 ns only. No ECO was needed. Nothing was tried on the RTL,
which stays revision A's.
