Power recovery of the base
==========================

The chip carries four instances of the base, ``rast``, so its workload power is the figure that the
chip's budget sees most. Release 1.3's base took 41.74 mW on the workload run at the typical corner
(the sign-off command's ``power_mw``, zero-delay activity). The base is laid out again here with the
same RTL, outline and pins, for at most 39.65 mW (5% less) and aiming at 38.40 mW (8% less). The
settings are in ``flow/base.mk``, which the Makefile reads when ``GRADE`` is empty. The grade's
settings file and every released default in ``flow/stages.mk`` are unchanged, and the grade's
levels keep release 1.3's routed DEFs (section The other levels).

Every power figure below is the command's ``power_mw`` from ``signoff run signoff/rast.toml --only
power`` with an ``--out`` of its own on a routed trial layout, unless it is named otherwise. Each
trial reached its routed database in under a minute on 8 threads, and each power-only run took about 4 minutes.
These figures rest on zero-delay activity and the typical Liberty, so they are estimates.

Where the power went in release 1.3
-----------------------------------

``make power-breakdown`` (``scripts/power_breakdown.py``) reads the power table and the activity
that the sign-off run left behind. The run here is the sixth closing run's ``rast``, on commit
629423f, whose DEF is release 1.3's. Its rows sum to ``power_mw`` with no gap (41.7421 mW, gap
0.000%).

.. list-table::
   :header-rows: 1
   :widths: 40 10 12 12 12 14

   * - Class (typical, workload)
     - Cells
     - Internal mW
     - Switching mW
     - Leakage mW
     - Total mW
   * - SRAM macros
     - 8
     - 22.851
     - 0.002
     - 0.006
     - 22.860
   * - Clock tree buffers
     - 580
     - 2.638
     - 2.695
     - 0.000
     - 5.332
   * - Clock tree inverters
     - 2,049
     - 0.179
     - 0.812
     - 0.001
     - 0.992
   * - Clock gates
     - 163
     - 0.306
     - 0.011
     - 0.000
     - 0.317
   * - Register clock pins (estimate)
     - 8,731
     - 7.692
     - 0
     - 0
     - 7.692
   * - Register data (estimate)
     - 8,731
     - 1.044
     - 0.221
     - 0.006
     - 1.271
   * - Combinational logic
     - 22,556
     - 0.230
     - 0.607
     - 0.003
     - 0.840
   * - Hold cells
     - 671
     - 0.006
     - 0.002
     - 0.000
     - 0.009
   * - Repair buffers (6,651 of them placement's rebuffers)
     - 7,447
     - 0.167
     - 0.908
     - 0.001
     - 1.076
   * - Spare flops
     - 309
     - 1.353
     - 0
     - 0.000
     - 1.353
   * - Spare gates and ties
     - 2,496
     - 0
     - 0
     - 0.000
     - 0.000
   * - Fill, tie cells, diodes
     - 182,609
     - 0
     - 0
     - 0.000
     - 0.000
   * - Total
     -
     - 36.467
     - 5.258
     - 0.018
     - 41.742

The tool gives power by instance, so a flop's share for its clock pin is an estimate: the clock
pin's Liberty energy, weighted by the state probabilities from the activity, times the pin's
toggle rate, capped at the flop's internal power. The script's notes give the method. On the 3,273
flops whose other pins hardly toggle, the estimate is 99.6% of the tool's figure (median).

By unit, the top level (the tree, repair buffers, ports and spares) took 8.76 mW, 72% of it clock.
Each bank took 3.27 to 3.49 mW, of which 2.72 to 2.91 mW is its SRAM. ``u_readout`` took 2.59 mW,
91% of it clock, ``u_ingest`` 1.20 mW (87% clock), ``u_fifo`` 0.75 mW and ``u_decimator`` 0.63 mW.

Of the 8,731 register clock pins, 7,262 (83.2%) sit behind the 163 clock gates and took 1.91 mW.
The 1,469 that the tree clocks directly took 5.78 mW, and 309 of those are the spare flops. The
gates' enables are on for under 1% of the time on 65 gates, 1 to 5% on 40, 5 to 10% on 26 and 10 to
25% on 32. The busiest is ``u_decimator.u_pipe_gate`` (176 flops, 22.5% of the clock's edges),
then the eight banks' write gates (74 flops each, about 20%). 2,368 clock pins behind 64 gates
never toggled on the workload.

The laypnr report of the workload's port test (``make power-profile``, ``tools/power_profile.tcl``)
gave 38.7 mW at zero delay for the whole run (22,823 ``clk_acq`` cycles) and 39.3 mW with gate
delays, glitches included. The latter replays 3,994 of the run's 79,872 clock edges, which the tool
picks, so it covers about 5% of the workload. Its zero-delay figure is 3.0 mW under the command's.
Most of that gap is in the registers (6.66 mW against 10.32 mW), and it fits a different weighting
of the clock pin's Liberty group that has no condition. This was read from the two tools' figures
and not traced further. Neither tool's figure decides anything here.

Expected savings
----------------

These estimates came from the breakdown and the Liberty before the trials:

- **Spare flops.** 309 flops at 4.38 uW each sit on leaves that run every cycle. One flop within
  200 um of each group, rather than one in each group, leaves 78 and saves about 1.0 mW, plus
  their share of the leaves, about 0.3 mW.
- **Clock cells.** A buffer's two stages cost 3 to 4 times an inverter's internal energy for the
  same drive (``sg13g2_buf_4`` 0.018 pJ a transition, ``sg13g2_inv_4`` 0.005 pJ, at a 0.02 ns
  slew), while an inverter's input takes 2 to 3 times the charge. A tree of inverters alone was
  expected to save 0.5 to 1.5 mW of the tree's 6.3 mW.
- **Power-aware sizing.** Setup had +2.3 ns at slow, but logic and repair buffers took only 1.9 mW
  together, so sizing on paths with slack was expected to give 0.3 to 0.5 mW at most.
- **Reset trees.** The resets hardly move on the workload, so no saving was expected; the trees
  are there for the reset's timing, as on the grade.
- **Hold cells.** 671 cells took 0.009 mW: nothing to recover.
- **SRAMs.** The macros' Liberty gives a fixed energy per enabled cycle (91.8 pJ read, 110.9 pJ
  write, 118.1 pJ both) and no dependence on slew or load, so no physical change moves their
  22.86 mW.

Trials
------

Each trial changed one thing from the one before it, unless named otherwise. The breakdown of each
run (``scripts/power_breakdown.py`` on its power folder) showed where each saving came from.

.. list-table::
   :header-rows: 1
   :widths: 38 12 12 38

   * - Trial
     - ``power_mw``
     - Change
     - Reading
   * - Release 1.3
     - 41.742
     -
     - clock tree cells 6.32 mW (SRAM clock buffers included), the builder's own mix of buffers and
       inverters
   * - r: reset trees (``FLOW_RESET_TREE``)
     - 42.029
     - +0.287
     - the tree builder picked buffers alone on this placement, and the tree took 6.59 mW; the reset
       trees' 120 buffers took under 0.001 mW
   * - s: spare flop within 200 um (``FLOW_SPARE_FLOP_REACH``)
     - 40.341
     - -1.688
     - 78 spare flops (0.341 mW, from 1.355); the tree fell to 5.94 mW
   * - c: inverters alone (``FLOW_CTS_BUFFERS``)
     - 39.936
     - -0.405
     - tree 5.51 mW: its internal power fell to 1.17 mW from release 1.3's 2.78 mW, but its switching
       rose to 4.32 mW from 3.50, and 68 trunk inverters of size 16 took 1.34 mW
   * - p: power recovery on c (``repair_timing -recover_power 100`` with a 1.5 ns margin after each
       repair)
     - 39.904
     - -0.032
     - 1,030 cells made smaller; dropped, since the saving is within a trial's noise and each round
       added hold repair
   * - l: ``sg13g2_inv_2`` at every leaf, on c
     - stopped
     -
     - 3,379 tree cells, since an ``inv_2`` leaf holds fewer sinks; bank 0's SRAM clock came 0.56 ns
       ahead against 0.8 +- 0.15; dropped
   * - m: slew aim 0.15 ns (``FLOW_CTS_MAX_SLEW``), on c
     - stopped
     -
     - bank 0's SRAM clock 0.56 ns ahead with taps within 800 um, bank 7's 0.58 ns within 2,000 um
   * - d200, d300: cluster diameter 200 and 300 um, on c
     - 39.883, 39.907
     - -0.05, -0.03
     - leaves fuller (590 and 706 of eight sinks, against 189), but the tree took 5.45 mW at 200 um;
       dropped. The breakdown script stopped on d300's netlist, whose repair had rebuilt a cell as
       ``remap11284``, a prefix that it has no class for, so d300 has its ``power_mw`` alone
   * - **m2: slew aim 0.25 ns and taps within 2,000 um, on c**
     - **38.558**
     - **-1.378**
     - tree 4.25 mW against 5.51; 103 ps at the clock pins at typical (limit 150); taken
   * - m3: slew aim 0.30 ns, on c
     - 38.533
     - -0.025 from m2
     - within noise, with less slew margin; not taken
   * - mb: slew aim 0.25 ns with the builder's own cells
     - 38.519
     - -0.039 from m2
     - the tree's estimate gave 248 ps at a register at slow, and 252 ``sg13g2_buf_1`` leaves; not
       taken, for the slew limit

The slew aim was the largest single saving, and it had not been estimated beforehand. With sharper
edges than the limit asks, the builder had sized every stage up. The inverter tree alone (c) gained
less than expected, since its larger input charge came back as switching power on the trunk. The
aim of 8% (38.40 mW) is missed by 0.16 mW. What is left above the SRAMs (22.86 mW) is mostly
register clock pins, which only RTL can gate further (section Proposals).

Timing and congestion were read at placement and global route of m2 before it was routed: setup at
slow +1.52 ns at placement (ideal clocks) and +2.20 ns after the global-route repair. Global routing
went from 7,159 tracks of overflow on its first routes to 3 tracks on Metal2 after its extra rounds,
with the tightest area at 95% of what detailed routing can fill; release 1.3's ended with none. The
detailed router cleared them and left only the notch's 69 markers, as in every layout of this
outline.

The new base
------------

``make final`` with ``flow/base.mk`` gives the layout of trial m2, DEF SHA-256 ``28ed6363...``.
Its settings, each with its reason in the file:

- ``FLOW_RESET_TREE := 1``: reset trees, as on the grade
- ``FLOW_SPARE_FLOP_REACH := 200``: a spare flop only where none stands within 200 um
- ``FLOW_CTS_BUFFERS := sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16``
- ``FLOW_CTS_MAX_SLEW := 0.25``
- ``FLOW_SRAM_TAP_REACH := 2000``: with the new tree, the taps within 800 um of some SRAMs come too
  late for the lead, as on the grade

The whole sign-off of this layout and its figures are in section Sign-off of the new base.

Sign-off of the new base
------------------------

``signoff run signoff/rast.toml -j 10 --record`` on the layout of commit 4db171d gave **SIGNOFF
PASS rast: 29 passed** (``record`` not compared, since the run wrote the figures into
``runs/signoff.csv``), in 36 minutes. ``power_mw`` is 38.558 mW, the power-only run's figure to
the digit: 7.6% below release 1.3, within the target of 5% and 0.16 mW short of the aim of 8%.

.. code-block:: text

   PASS  power        4 of 4 items passed, 616 s
   PASS  clocks       16 of 16 items passed, 720 s
   PASS  slack        39 of 39 items passed, 638 s
   PASS  electrical   19 of 19 items passed, 636 s
   PASS  drc          3 of 3 items passed, 2164 s
   figures: ... cell_area_um2=9.0849e+05 wire_length_um=3.1199e+06 power_mw=38.558 period_ns=10
     setup_slack_ns=2.2044 hold_slack_ns=0.073433 ...
   SIGNOFF PASS rast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's own checks on the new base passed: ``make check-floorplan`` (utilization 53.51%,
spares 3.08% of the cell area with every cell within 87.4 um of a group, eight chains of 1,243 to
1,244 flops and one of 105) and ``check-floorplan-bad`` failing on coverage, ``make check-scan``
(``SCAN PASS``, 8,809 flops), ``make check-reset-x`` (``XCHECK PASS`` on RTL and netlist, three
tests each), ``make check-antenna-gds`` (0 markers on both decks), ``make handoff`` ("views
consistent"), and ``make check-pins`` with ``check-pins-bad`` failing on the moved pin.
``scripts/lef_pins.py`` against release 1.3's base abstract also gave ``PINS PASS`` on the outline
and the 159 pins (229 shapes).

Before and after
----------------

Release 1.3's figures come from the sixth closing run on commit 629423f, the new base's from the
sign-off run above, both with ``make timing-classes`` and ``make clock-report`` on their own
databases and parasitics (``CLASS_SDC=constraints/rast_func.sdc``, 10.0 ns).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - New base
   * - Workload power, typical (``power_mw``, estimate)
     - 41.742 mW
     - 38.558 mW (-7.6%)
   * - Clock network: tree cells, clock gates, register clock pins (estimate)
     - 6.324, 0.317, 7.692 mW
     - 4.245, 0.316, 7.665 mW
   * - Spare flops
     - 309, 1.353 mW
     - 78, 0.338 mW
   * - Setup at slow / typical / fast
     - +2.306 / +4.069 / +4.636 ns
     - +2.204 / +4.074 / +4.634 ns
   * - Hold at slow / typical / fast
     - +0.234 / +0.132 / +0.064 ns
     - +0.216 / +0.138 / +0.073 ns
   * - Scan shift setup at slow, hold at fast
     - +28.885, +0.064 ns
     - +30.205, +0.073 ns
   * - ``clk_acq`` tree: late skew at slow, mean insertion slow / fast
     - 0.244 ns, 1.727 / 0.747 ns
     - 0.265 ns, 1.666 / 0.712 ns
   * - Clock slew at the pins, typical (limit 150 ps)
     - 61.6 ps
     - 102.8 ps
   * - Port-register skew at slow, ``clk_acq``
     - 0.075 ns
     - 0.139 ns
   * - SRAM clock lead over the bank registers, slow, extracted
     - 0.69 to 0.85 ns
     - 0.69 to 0.91 ns
   * - Reset tree ``clk_acq``: last pin after the mux, skew, slow
     - buffer chains: 4.101 ns, 3.197 ns
     - 104 buffers: 1.142 ns, 0.230 ns
   * - Reset tree ``clk_disp``: last pin, skew, slow
     - 1.571 ns, 1.157 ns
     - 16 buffers: 0.648 ns, 0.093 ns
   * - Recovery at slow, removal at fast
     - +4.642 ns, +0.386 ns
     - +7.364 ns, +0.448 ns
   * - Hold cells
     - 671
     - 1,130 (0.017 mW)
   * - Cell area (sign-off), placed cells
     - 924,352 um2, 47,290
     - 908,494 um2, 47,005
   * - Utilization over the L (``make check-floorplan``)
     - 53.81%
     - 53.51%
   * - Static drop VDD / VSS
     - 0.046% / 0.039%
     - 0.041% / 0.054%
   * - Wire length
     - 3,164,360 um
     - 3,119,919 um

The laypnr report of the port test (``make power-profile``) on the new base gave 36.1 mW at zero
delay and 36.7 mW with gate delays (glitches 1.5% of the replayed 3,994 edges), against 38.7 and
39.3 mW on release 1.3's base; its figures decide nothing here.

Hold cells rose by 459, since the slower clock edges and the inverter tree move the clock
arrivals at the fast corner; they cost 0.008 mW more. The tree's slew of 103 ps at typical keeps
47 ps from the limit.

Worst slack by class at 10.0 ns:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Class
     - Setup at slow, release 1.3 (ns)
     - Setup at slow, new base (ns)
     - Hold at fast, release 1.3 (ns)
     - Hold at fast, new base (ns)
   * - SRAM address
     - +3.912
     - +4.071
     - +0.239
     - +0.182
   * - SRAM control
     - +2.614
     - +2.808
     - +0.371
     - +0.284
   * - SRAM data
     - +8.472
     - +8.192
     - +0.064
     - +0.081
   * - SRAM read
     - +2.305
     - +2.204
     - +2.180
     - +2.149
   * - clock crossings (bound)
     - +7.676
     - +7.737
     - 
     - 
   * - clock-gate enables
     - +3.503
     - +3.643
     - +0.349
     - +0.387
   * - input ports
     - +3.132
     - +3.103
     - +0.099
     - +0.082
   * - logic: bank coalescers
     - +2.339
     - +2.224
     - +0.077
     - +0.086
   * - logic: banks
     - +2.399
     - +2.474
     - +0.091
     - +0.073
   * - logic: top level
     - +8.090
     - +7.467
     - +0.095
     - +0.116
   * - logic: u_acq_request
     - +12.072
     - +12.018
     - +0.182
     - +0.186
   * - logic: u_acq_reset
     - +8.948
     - +8.925
     - +0.177
     - +0.183
   * - logic: u_decimator
     - +2.795
     - +2.884
     - +0.115
     - +0.129
   * - logic: u_disp_reset
     - +12.088
     - +12.091
     - +0.172
     - +0.175
   * - logic: u_display_request
     - +8.961
     - +8.928
     - +0.169
     - +0.183
   * - logic: u_expander
     - +3.795
     - +3.877
     - +0.114
     - +0.120
   * - logic: u_fifo
     - +7.261
     - +7.275
     - +0.101
     - +0.107
   * - logic: u_ingest
     - +3.252
     - +3.032
     - +0.137
     - +0.136
   * - logic: u_readout
     - +3.196
     - +3.121
     - +0.119
     - +0.101
   * - logic: u_vector_fill
     - +5.875
     - +5.862
     - +0.111
     - +0.093
   * - output ports
     - +3.741
     - +3.786
     - +0.079
     - +0.148
   * - recovery and removal (reset trees)
     - +4.642
     - +7.364
     - +0.386
     - +0.448
   * - reset inputs (bound)
     - +3.250
     - +3.312
     - 
     - 

Every setup class keeps more than +1.0 ns at slow; the least is the SRAM read, +2.204 ns. Every
hold class is met at fast, the least by +0.073 ns (bank logic).

Timing views against release 1.3's
----------------------------------

``make handoff`` wrote the new base's views, and ``scripts/compare_models.py`` paired their arcs
with release 1.3's base views, from a clean build of commit 629423f (``compare_models.py RELEASE_1.3
build/handoff 400``). It ended with ``MODELS DONE``: each of the six views has the same 230 arcs.
The arcs that moved by more than 0.05 ns somewhere in their tables:

.. list-table::
   :header-rows: 1
   :widths: 16 10 12 62

   * - View
     - Over 0.05 ns
     - Largest
     - Arcs by kind
   * - func slow
     - 175
     - 0.354 ns
     - ``rec_data`` setup and hold 61 each (up to 0.29 ns), ``out_data`` clock to output 19 (0.19),
       ``scan_in`` setup and hold 7 each, ``scan_out`` clock to output 6 (0.35), ``rec_ready``
       clock to output (0.25), ``rst_disp_n`` setup (0.25), ``rst_acq_n`` setup (0.21), ``rec_valid``
       setup (0.19) and hold, ``clk_acq`` insertion max and min (0.17, 0.19)
   * - func typ
     - 170
     - 0.209 ns
     - the same kinds, smaller
   * - func fast
     - 163
     - 0.139 ns
     - the same kinds, smaller
   * - shift slow
     - 175
     - 2.475 ns
     - as func slow, and the reset setup arcs through the test-mode mux: ``rst_acq_n`` from
       0.84..4.40 ns to 0.20..1.93 ns, ``rst_disp_n`` from 1.88..2.85 ns to 0.67..1.66 ns
   * - shift typ
     - 170
     - 1.478 ns
     - as func typ, and the reset arcs (``rst_acq_n`` 1.48 ns less at most)
   * - shift fast
     - 163
     - 0.925 ns
     - as func fast, and the reset arcs

The views' clock-to-output range at slow is 0.027 to 4.838 ns in release 1.3 and 0.027 to
4.949 ns in the new base. The release 1.3 views were read from a build of that commit on this
machine; the comparison was run once by hand and is not a make target.

``make model-figures`` (the ``figures`` mode of ``scripts/compare_models.py``, added after commit
239fdb7) then read the figures of the hand-off table in ``doc/integration.rst`` (section Hand-off
views) from the views of the new base, its revision B and the grade, and the same script on release
1.3's base views gave the table's earlier base column figure for figure (33 of 33). The table now
has both base columns. ``make model-figures-bad`` failed as it should, on ``rec_ready``'s dropped
arcs.

Revision B on the new base
--------------------------

``make eco eco-eq-bad`` ran on the new base before it was taken. Both scripts ran through, the
three proofs gave ``EQUIVALENT`` and the stall's netlist against the unpatched RTL
``NOT-EQUIVALENT``. The first whole sign-off of ``rast_b`` then failed one group::

    FAIL  electrical   17 of 19 items passed, 480 s
      fail slew/func/slow_1p08V_125C: 2 pins over; worst spare_188_nand40/D 3.053 ns (at most 2.507),
        spare_92_nor41/Y 3.053 ns (at most 2.507)

The stall rule takes its three history flops one after another, each the free spare flop nearest
the one before, and its NOR of the held requests at their centre. With flops 200 um apart, the
chain wandered west (169, 227 and 220 um steps), and the NOR stood 971 um from the ready flop that
it feeds. A NOR4 of the smallest size cannot drive that wire within the slew limit. A trial with
flops within 150 um (130 flops) still put the NOR 840 um away, at 2.577 ns. The grade's revision B
has the same net at 838 um, at 2.398 ns on its sign-off parasitics, so it passes, by 0.11 ns.

``eco/stall.tcl`` now repeats that net with two spare inverters taken near the middle of the way,
where the NOR stands farther than ``ECO_REPEAT_DISTANCE`` from the ready flop: 600 um on the base
(``flow/base.mk``) and 0, as released, elsewhere. On the grade ``make eco-125`` gave the stall,
flag and revision B DEFs of release 1.3 again (``c959cffe...``, ``53017def...``, ``d344eeaf...``).
On the new base, ``signoff run signoff/rast_b.toml --only electrical,slack`` then passed both
groups, and the proofs passed again.

Spares used, from ``make spare-map`` and ``make handoff-b`` (71 of 2,343, with 0 cells added,
removed, resized or moved):

.. list-table::
   :header-rows: 1
   :widths: 20 40 12 14 14

   * - Change
     - Spares
     - Nets rerouted
     - Farthest from its point
     - Release 1.3
   * - Stall rule
     - 29 in 17 groups: 13 NOR4, 9 AND-OR-invert, 1 NAND4, 3 inverters, 3 flops
     - 92
     - 227 um
     - 27 spares, 189 um
   * - Saturation flag
     - 42 in the hub cluster: 41 gates and 1 flop
     - 133
     - 386 um
     - 42 spares, 390 um

Paths through the change at 10.0 ns, from ``make eco-paths`` on the sign-off parasitics of both
levels (6,369 setup and 6,368 hold endpoints through the nets on used spares):

.. list-table::
   :header-rows: 1
   :widths: 40 16 16 16

   * - Endpoint
     - Revision B
     - New base, same endpoint
     - Release 1.3's revision B
   * - ``u_ingest.rec_ready`` D, setup at slow
     - +2.848 ns
     - +3.228 ns
     - +2.920 ns
   * - flag register ``spare_hub_flops_flop3`` D, setup at slow
     - +3.996 ns
     - spare
     -
   * - ``u_ingest.flushed_sticky`` D, setup at slow
     - +4.156 ns
     - +4.939 ns
     - +4.297 ns
   * - ``u_readout.reply_word[8]`` D, setup at slow
     - +4.717 ns
     - +4.755 ns
     -
   * - worst hold through the change, ``spare_72_flop0`` SCD, fast
     - +0.164 ns
     - +0.163 ns
     - +0.157 ns (another path)
   * - ``u_ingest.rec_ready`` D, hold at fast
     - +0.350 ns
     - +0.296 ns
     -

Every setup endpoint through the change keeps more than the aim of +1.0 ns; the least is
``rec_ready`` at +2.848 ns.

Reset nets of revision B's spare flops
--------------------------------------

The new base has reset trees, so revision B meets the grade's case: a spare flop takes the
neighbouring register's reset net where its buffer has a load to spare, and otherwise the nearest
net of the same tree that has (``reset_net`` in ``eco/start.tcl``). From the ECO log and
``make eco-paths`` on both levels' sign-off parasitics:

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 15 15

   * - Spare flop
     - Reset net taken
     - Distance to its buffer
     - Recovery, slow
     - Removal, fast
   * - ``spare_116_flop0`` (stall)
     - ``reset_acq_1_28838``, second level
     - 156 um
     - +7.888 ns
     - +0.483 ns
   * - ``spare_72_flop0`` (stall)
     - ``reset_acq_1_68842``, second level
     - 351 um
     - +7.760 ns
     - +0.554 ns
   * - ``spare_114_flop0`` (stall)
     - ``reset_acq_2_08848``, first level
     - 312 um
     - +8.078 ns
     - +0.442 ns
   * - ``spare_hub_flops_flop3`` (flag register)
     - ``_05012_``, the root buffer's net
     - 242 um
     - +8.482 ns
     - +0.341 ns

In each case the neighbour's leaf already drove eight loads. As on the grade, the flag register
hangs on the net of the tree's root buffer, and its removal slack, +0.341 ns, is the least of the
reset class in revision B (the base's least is +0.448 ns). No other choice of net was tried: the
script is shared with the grade, whose revision B must keep release 1.3's DEF.

Proposals for a later all-layer revision
----------------------------------------

These savings need RTL and are not made, since the grade shares the RTL. Each estimate is read
from the new base's breakdown and activity, and assumes the enable named.

- **Clock gates on the readout's data registers.** ``u_readout`` has 589 flops on ungated clock
  leaves, which take 2.44 mW. Behind gates enabled as often as the banks' write gates (about 20%
  of cycles), they would take about 0.5 mW, a saving of about 1.9 mW with their leaves.
- **Clock gates on the ingest registers.** ``u_ingest`` has 255 ungated flops (the input and skid
  entries among them) at 1.14 mW. Gated on ``rec_valid`` (22% of cycles on the workload), about
  0.9 mW less.
- **Bank and FIFO registers.** The banks have 392 ungated flops (1.74 mW) and ``u_fifo`` 124
  (0.43 mW); gating the wide ones would save most of that, about 1.5 mW together.
- **Quieter SRAMs.** The SRAMs' Liberty charges 92 to 118 pJ for each cycle with ``A_MEN`` high,
  and nothing otherwise, so their 22.86 mW follows the enabled cycles alone (``A_MEN`` high 33% of
  cycles on bank 0). Each tenth fewer enabled cycles would save about 2.3 mW: a readout sweep that
  idles between frames, or skips the read-and-clear of words that no hit has touched since the last
  sweep.

With the first three, the workload power would fall to about 34 mW (estimate).

The other levels
----------------

The grade and its revision B are as released in 1.3. With every shared file of this work
(``flow/stages.mk``, ``flow/spares.tcl``, ``flow/cts.tcl``, ``flow/grades.mk``, ``eco/eco.mk``,
``eco/stall.tcl``), ``make GRADE=125 final`` and ``make eco-125`` gave the grade's routed DEF
``1ea2da6a46bb...`` and ``rast_125_b``'s ``d344eeaf8bd6...``, with stall and flag DEFs
``c959cffe3139...`` and ``53017defd592...``, byte for byte release 1.3's.

Sign-off of revision B
----------------------

``signoff run signoff/rast_b.toml -j 12 --record`` on the layout of commit 6c166a1 gave **SIGNOFF
PASS rast_b: 30 passed** in 38 minutes, with ``frozen`` 11 of 11 (0 changes in ports, placement,
base layers, pins, pin order, outline, clock tree, TopVia1, TopMetal1, TopVia2 and TopMetal2
against the new base's DEF), setup +2.206 ns at slow, hold +0.072 ns at fast, and ``power_mw``
38.572 mW. Its own checks passed: ``make check-scan`` and ``check-reset-x-netlist`` on its netlist,
``make check-xor`` (CLEAN below Metal1 on Activ, GatPoly, Cont, pSD and NWell, and on 5 other
layers) with ``check-xor-bad`` differing on 5 of 10 layers, both antenna decks (0 markers), and
``make handoff-b`` ("ports and 159 LEF pins as in build/handoff", "spares used by change: flag 42
stall 29", "views consistent") with ``handoff-b-check-bad`` failing on the moved flop's XOR.

Release runs
------------

From commit 239fdb7, whose clean ``make signoff`` gave SIGNOFF PASS on all four levels with every
project check, ``signoff run --release -j 14`` passed on ``rast`` (30 passed), ``rast_b`` (31),
``rast_125`` (30) and ``rast_125_b`` (31), one at a time, each with ``record`` 21 of 21
(``runs/signoff-close.rst``, seventh run). Release 1.4 is commit 239fdb7.

Not run
-------

- No other reset net was tried for revision B's flag register, and no layout with the spare flops
  placed by anything but their distance.
