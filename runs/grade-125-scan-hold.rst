Hold cells on the scan inputs of the 125 MHz grade
==================================================

The routed grade carries 299 hold cells in front of scan inputs (``SCD`` of the
``sg13g2_sdfrbpq`` flops), against 59 in the base, while its hold cells in total stayed
near the base's (679 against 671, ``runs/grade-125.rst``). Both layouts have the same
RTL, the same eight chains and the same stitching rule (serpentine by place after the
first global placement), so the extra cells were traced link by link.

What was run
------------

``make scan-hold`` runs ``scripts/scan_hold.tcl`` on ``build/flow/final.odb`` and on
``build/flow_125/final.odb``, each in one session at the fast corner with its own
sign-off parasitics (``fast_1p32V_m40C.spef``) and functional constraints. The script
traces every ``SCD`` pin back through buffers and delay cells to the flop before it on
the chain and stops with an error where that flop differs from ``scan_chains.txt``. For
each link with hold cells it writes the cells, the early clock arrival at both ``CLK``
pins, the skew (capture minus launch), the leaf that drives each ``CLK`` net, whether
both ends sit behind the same clock gate, the distance between the ends and the hold
slack at ``SCD``. The tables are ``build/scan_hold/base/scan_hold.txt`` and
``build/scan_hold/grade/scan_hold.txt``. ``make scan-hold-bad`` runs the script on the
base with the parasitics file missing. It ended with exit 1 and::

    SCANHOLD-ERROR: build/scan_hold/bad/fast_1p32V_m40C.spef is missing or empty

A missing database or chain file gave the same error when the script was run by hand.
Nothing was rebuilt, and sign-off was not run.

Results
-------

The trace found every link where the chain file puts it. It counted 57 hold cells on
flop-to-flop links and 2 behind ``scan_in`` ports in the base (59), and 299 and 0 in the
grade, matching the counts of the closure run.

=============================================  ===============  ===============
Figure, fast corner (``make scan-hold``)       Base             Grade
=============================================  ===============  ===============
Flop-to-flop links                             9,032            9,032
Links with hold cells                          56               286
Hold cells on them                             57               299
Links with cells on a shared leaf              0                0
All links on different leaves                  74.2%            73.1%
All links behind different clock gates         63.0%            60.1%
Skew at links with cells, mean / median        14 / 8 ps        49 / 48 ps
Skew at links with cells, max                  46 ps            112 ps
All links with skew 50 ps or more              4                148
Skew spread (std. dev.) across gates, all      14 ps            23 ps
Skew spread behind one gate, all               5 ps             7 ps
Distance between ends, median (cells / all)    16.6 / 16.1 um   16.6 / 16.6 um
Worst hold slack at links with cells           +0.115 ns        +0.075 ns
=============================================  ===============  ===============

Skew at the links with cells, by bin (ps)::

    base:  <0 0-25 25-50 50-75 75-100 >=100:  4  39  13   0  0  0
    grade: <0 0-25 25-50 50-75 75-100 >=100:  5  15 146  98 21  1

The worst links of the grade by hold slack, with early clock arrivals in ns:

=====  ====  ======================  ==========================================  ======  =======  =====  ======
Chain  Link  Launch                  Capture                                     Launch  Capture  Skew   Slack
=====  ====  ======================  ==========================================  ======  =======  =====  ======
2      318   ``spare_14_flop0``      ``g_bank[2].u_bank.increment[45]``          0.738   0.813    0.075  +0.075
3      1107  ``spare_245_flop0``     ``g_bank[3].u_bank.u_coalescer``            0.700   0.812    0.112  +0.076
                                     ``.g_data[1].lanes_q[18]``
2      316   ``spare_15_flop0``      ``g_bank[2].u_bank.increment[57]``          0.718   0.813    0.095  +0.078
=====  ====  ======================  ==========================================  ======  =======  =====  ======

The first has one ``buf_1``, the second one ``dlygate4sd1_1`` and the third one ``buf_2``.
In each, the launch flop is a spare on a leaf of the ungated tree and the capture flop
sits behind a bank's clock gate, 25 to 132 um away. The base's worst link,
``spare_9_flop0`` to ``g_bank[1].u_bank.sum[29]``, has a skew of 32 ps and +0.115 ns
with one ``buf_1``. Of the grade's 286 links with cells, 270 cross from one clock-gate
branch to another (base: 52 of 56). The 51 links that took a delay cell average 64 ps of
skew, the 235 that took buffers 45 ps.

Cause
-----

The grade's clock tree offsets its clock-gate branches from one another, and from the
ungated leaves, by more than the base's tree. The chains did not change in kind. The
same share of links lands on different leaves and behind different gates, at the same
distances. Between gate branches, however, the skew of neighbouring flops spreads by
23 ps against 14 ps, and 148 links have 50 ps or more against 4. The whole tree's skew
at the fast corner is the same in both (0.102 and 0.103 ns in the reports of an earlier
``make clock-report``, not rerun here), so
the offsets are local, between neighbouring branches. A scan link has only the launch
flop's clock-to-output delay and a short wire, so at the fast corner, with 50 ps of
hold uncertainty and the repair's 0.1 ns margin, the chance of a hold cell grows with
the skew:

===================  ==============  ==============
Skew of the link     Base            Grade
===================  ==============  ==============
Below 25 ps          43 of 8,759     20 of 8,393
25 to 50 ps          13 of 269       146 of 491
50 ps or more        0 of 4          120 of 148
===================  ==============  ==============

Every link with cells has its ends on different leaves, in both layouts.

The tree stages differ in three ways that could set these offsets. In the base the tree
builder tried skew on purpose and found nothing to gain, while in the grade, with setup
at -0.616 ns behind the tree, its log (``build/flow_125/5_cts.log``) reports the reserve
for later growth taking up the whole 0.15 ns limit. The grade's tree is also shallower
(path depth 9 to 11 against 11 to 13). Its SRAM clocks hang on taps of the first and
second level (``clknet_1_1_0_clk_acq``, ``clknet_2_0_0_clk_acq``,
``clknet_2_2_0_clk_acq``) against the fourth and fifth in the base. Which of these sets
each gate branch's offset was not separated.

For a later layout
------------------

The released grade layout is not changed for this. Its scan links meet hold with at least
+0.063 ns at the fast corner, and 240 more small buffers and delay cells cost little area. A
later layout of the grade could order each chain after the tree, grouping neighbours by
clock gate and leaf within each stripe of the serpentine. Only about a quarter of the
links share a leaf today, and with leaves of up to eight flops most could. The chain list
and ``make check-scan`` would then be redone. Bounding the tree's skew on purpose below
0.15 ns would also narrow the offsets, at a cost to setup that was not measured.

Not checked
-----------

The hold cells were inserted by the repair behind the tree and at global routing, on
estimated wires. The tables use the extracted arrivals of the final layouts, so the skew
that each repair saw was not read, nor the stage at which each cell was added. The
slow corner was not traced. The skew is taken between early arrivals, without the
derates and pessimism removal that the hold slack includes.
