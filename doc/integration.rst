Integration notes
=================

These notes are for the chip team that places four copies of ``rast``, one per input channel. The
block is delivered in two revisions, the base and the metal-only revision B, and the base also in a
125 MHz grade, ``rast_125`` (section The 125 MHz grade). All three have the same outline, pins and
port budgets. A small-outline derivative for a cost-reduced chip, ``rast_s``, and its revision B have
a smaller L with the same pins and budgets (section The small-outline derivative). The figures come from the routed block of ``runs/route-first.rst`` unless another run
is named.

Outline and placement
---------------------

The block is an L. Its bounding box is 2,750.40 x 2,750.40 um, and the northeast quarter
(1,375.20 x 1,375.20 um) is cut out for the acquisition controller. The die area of the L is
5,673,525 um2. The outline is a polygon in the DEF, the LEF and the GDS.

- The record pins sit on the two inner edges of the notch, outward from the inner corner: the west
  edge of the notch on Metal3, its south edge on Metal2. ``clk_acq`` and ``rst_acq_n`` sit with
  them. The acquisition controller should sit in the notch, so that these wires stay short.
- The readout pins, ``clk_disp``, ``rst_disp_n`` and the scan pins sit on Metal2 on the south
  edge, around its middle, toward the display link.
- Signals use Metal2 to Metal5. TopMetal1 carries the block's supply straps, and TopMetal2 is left
  free for the chip.

Four copies
-----------

The chip carries one copy for each input channel. All four are the same block, so the chip uses one
revision for all of them. Each copy needs its own connections:

- An acquisition controller in its notch, on the record pins, with ``clk_acq`` and ``rst_acq_n``.
- A display link on its south edge, with ``clk_disp`` and ``rst_disp_n``.
- Its own eight scan chains (``scan_in[7:0]``, ``scan_out[7:0]``), ``scan_en`` and ``scan_mode``.
  The chip may chain copies together, but each copy's chain 7 runs on ``clk_disp``.
- Its own feed from the chip's TopMetal2 grid, described below.

Firmware tells the revisions apart by ``REVISION``, which each copy answers on its own readout
stream.

Release 1.6
-----------

Release 1.6 mends the flush status and lays every level out again: the base, revision B, the
125 MHz grade, its revision B, the small-outline derivative and its revision B
(``runs/flush-status.rst``). What the chip sees change:

- **Behaviour.** A display reset that discards a register reply written into the FIFO in the cycle
  before the flush decision now sets ``FIFO_FLUSHED``. Earlier releases left it clear in that case,
  so firmware that waits for a reply unless ``FIFO_FLUSHED`` reports it lost could hang. Nothing
  else changes at the ports or in the registers.
- **Abstracts.** Unchanged on all six levels: each level's outline and all 159 pins equal release
  1.5's abstract of the same level on layer and place (``scripts/lef_pins.py`` against a build of
  release 1.5), and so do the supply straps and their feed points.
- **Timing models.** Every layout is new, and so are its views. Each view keeps the same 230 arcs,
  and most of them move by more than 0.05 ns somewhere in their tables: 227 to 230 a view on the
  base and revision B, 225 to 227 on the derivative and its revision B, and 59 to 146 on the grade
  and its revision B, fewer at the faster corners. On the base at slow, ``clk_acq`` insertion is
  0.506 to 1.568 ns against 0.659 to 1.580 ns, the ``clk_disp`` tree is 0.2 ns longer (0.479
  against 0.283 ns), ``out_valid`` leaves 1.498 ns after the clock against 1.133 ns, and the hold of
  ``rec_data[0]`` and ``scan_in[0]`` falls from 0.893 and 0.845 ns to 0.410 and 0.384 ns. The table
  of section Hand-off views gives the figures. The chip must time each level with release 1.6's
  views.
- **Scan chains.** Chains 0 to 6 hold 1,243 or 1,244 flops in the base, 1,276 or 1,277 in the
  grade and 1,241 or 1,242 in the derivative, and chain 7 holds 105 in each. Test patterns must be
  made again from each level's new ``scan_chains.txt``.
- **Masks.** Every level's front-end masks are new. Each revision B keeps the front-end masks of its
  new base.
- **Spares.** Each revision B uses 69 to 71 spares of its own layout (``doc/spares.rst``).

The base of release 1.4
-----------------------

Release 1.4 lays the base out again for power, with the same RTL, outline and pins
(``runs/base-power.rst``). What the chip sees change:

- **Power.** 38.56 mW on the workload run at the typical corner, against 41.74 mW in release 1.3,
  so about 12.7 mW less for the four copies (estimates: zero-delay activity and typical Liberty).
- **Abstract.** Unchanged: the outline and all 159 pins (229 shapes) equal release 1.3's abstract
  on layer and place (``scripts/lef_pins.py`` against release 1.3's ``rast.lef``, and
  ``make check-pins`` against the grade's, which is release 1.3's), and so do the supply straps and
  their feed points.
- **Timing models.** The same 230 arcs in each of the six views. Between 163 and 175 arcs a view
  moved by more than 0.05 ns somewhere in their tables, since the clock tree is new: ``clk_acq``
  insertion, the ``rec_data``, ``rec_valid`` and ``scan_in`` setup and hold windows (up to 0.29 ns
  at slow), ``rec_ready``, ``out_data`` and ``scan_out`` clock to output (up to 0.25, 0.19 and
  0.35 ns at slow), and the reset arcs. ``runs/base-power.rst`` (section Timing views against
  release 1.3's) lists them by kind, and the table of section Hand-off views gives both bases'
  figures. The chip must time the block with release 1.4's views.
- **Resets at the pins.** What each reset does is unchanged, and so is its synchronizer. The base
  now has reset trees, as the grade has. In shift mode, where a reset reaches the flops through the
  test-mode mux, the setup arc of ``rst_acq_n`` falls from up to 4.40 ns to up to 1.93 ns at slow,
  and that of ``rst_disp_n`` from 2.85 ns to 1.66 ns. In functional mode the reset arcs move by up
  to 0.25 ns.
- **Scan chains.** The base keeps 78 of its 309 spare flops, so chains 0 to 6 hold 1,243 or 1,244
  flops each and chain 7 holds 105, 8,809 scan flops in all. Test patterns must be made again from
  the new ``build/flow/scan_chains.txt``.
- **Masks.** The base's layout is new, so are its front-end masks. Revision B of release 1.4 is
  made on the new base, and its B stepping keeps the new base's front-end masks, not release
  1.3's.
- **Spares.** Every group keeps its gates, but a group has a flop only where no spare flop stands
  within 200 um. Revision B uses 71 spares, two of them inverters that repeat a long wire of the
  stall rule (``doc/spares.rst``).

Revisions
---------

Revision B changes only metal and vias. Its ports, pins, LEF, timing budgets and scan chains are
those of the base, and its GDS equals the base's on every layer below Metal1. The chip's B stepping
can therefore keep every front-end mask of the base.

.. list-table::
   :header-rows: 1
   :widths: 24 34 42

   * - Item
     - Base
     - Revision B
   * - ``REVISION`` register
     - 0x000000A0
     - 0x000000B0
   * - ``STATUS`` bit 8
     - Reads zero
     - ``SATURATED``, sticky, cleared by a read of ``STATUS``
   * - ``rec_ready``
     - Falls when a bank has no free entry
     - Also falls when a bank has one free entry, and while the readout holds a bank port
   * - Ports and pins
     - 157 ports
     - The same, checked against the base's views by ``make handoff-b``
   * - GDS below Metal1
     - The reference
     - Equal to the base (``make check-xor``)

What the chip must do for each change:

- Stall rule. The acquisition controller must accept ``rec_ready`` falling more often than in the
  base. The port's timing and its valid/ready handshake are unchanged. The controller's owners
  approve this rule only after base silicon, so a chip that carries revision B must be built with
  a controller that has been checked against it.
- Saturation flag. Nothing at the chip's level. Display firmware reads ``STATUS`` bit 8, which
  reads zero in the base.
- Revision field. Firmware that must behave differently on the two revisions reads ``REVISION``.

``doc/interface.rst`` gives the behaviour of revision B at the ports and registers, and
``doc/spares.rst`` the spare cells that it uses.

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, running north to
south, ``VDD`` and ``VSS`` alternating. The chip's TopMetal2 grid must cross them and drop via
stacks at each crossing of the same net.

The drop analysis of the block is fed at those crossings, not over whole straps, so that it shows
the drop the block will see in the chip. The analysis assumes TopMetal2 straps east to west at a 150 um pitch,
the first at 75 um from the block's south edge (``POWER_FEED_PITCH`` and ``POWER_FEED_OFFSET`` in
the Makefile). That gives 486 feed points on each net. A coarser chip grid needs the analysis to
be run again with its pitch. The limit of 3% static drop per rail applies to the block alone here.
In the chip, the drop of the chip grid adds to it, and the chip team must budget the two together.
Revision B keeps the base's straps and its feed points, since the change does not touch TopVia1 or
TopMetal1.

Fill and density
----------------

The block's rows are closed with filler cells, but the block carries no metal, active or poly
fill, and the kit's density rules have not been run on it. The chip fills the whole die, the block
included, and checks density there.

Fill inside the block's outline must be the same in both steppings on every layer below Metal1
(active and poly fill), or the chip's B stepping would need new front-end masks. The chip should
keep its front-end fill of the base and fill only metal again for revision B.

Antennas
--------

Each revision's GDS passes the kit's antenna deck and a stricter copy of it, in which a diode
protects a gate only from the layer that joins it (``runs/antenna-gds.rst``). The block's nets
end inside the block, so the chip's nets to the block's pins are the chip's to check. The LEF
gives the gate area behind each input pin and the diffusion area behind each output for that.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean insertion, slow
     - Mean insertion, fast
     - Skew, slow
   * - ``clk_acq``
     - 10.0 ns
     - 1.666 ns
     - 0.712 ns
     - 0.265 ns
   * - ``clk_disp``
     - 13.333 ns
     - 0.467 ns
     - 0.215 ns
     - 0.021 ns

The insertion is the sign-off command's mean clock arrival and the skew the late skew of
``make clock-report``, both of the base of release 1.4 (``runs/base-power.rst``). Release 1.3's were
1.727 and 0.747 ns of insertion and 0.244 ns of skew for ``clk_acq``, and 0.443, 0.191 and 0.020 ns
for ``clk_disp``.
The released views are timed at these periods only. The block's function is specified for
``clk_acq`` from 8.0 to 10.0 ns and ``clk_disp`` from 11.111 to 15.0 ns (``doc/interface.rst``,
Range of periods), and the testbench passes at both ends and the middle of that range.

The two clocks are asynchronous to each other. Each port's budget counts from the mean arrival at
the block's registers, so the chip's clock tree should deliver each clock to the block's pin early
by the insertion above, or budget the difference.

.. list-table:: Port budgets (functional mode)
   :header-rows: 1

   * - Ports
     - Input delay
     - Output delay
   * - ``rec_valid``, ``rec_header``, ``rec_data``
     - 4.0 ns of ``clk_acq``
     -
   * - ``rec_ready``
     -
     - 4.5 ns of ``clk_acq``
   * - ``out_ready``
     - 6.0 ns of ``clk_disp``
     -
   * - ``out_valid``, ``out_data``, ``out_reply``, ``out_last``
     -
     - 6.7 ns of ``clk_disp``

Both resets assert asynchronously and must stay low for at least 320 ns with both clocks running.
Either may be applied alone. ``doc/interface.rst`` gives what each does.

Test
----

- Scan shift runs at 25 MHz with ``scan_mode`` = 1 and ``scan_en`` = 1. ``scan_mode`` hands the
  resets straight from the pins to the flops and keeps the clock gates open.
- Chains 0 to 6 are clocked by ``clk_acq`` and hold 1,243 or 1,244 flops each in the base (1,276
  or 1,277 in the grade). Chain 7 is clocked by ``clk_disp`` and holds 105. Chain *i* runs from
  ``scan_in[i]`` to ``scan_out[i]``. The flow writes the chain order to
  ``build/flow/scan_chains.txt``. Revision B rewires spare flops that sit
  on the chains, but keeps every chain's order and length.
- The SRAMs' BIST ports are tied off. The SRAMs are tested through the functional path.

The chip times scan shift with the shift-mode models (``rast_shift_*.lib``) and capture and normal
operation with the functional ones (``rast_func_*.lib``). The two are written from the two modes'
constraints, one session per corner, and differ in the reset inputs. In both models each reset has
a setup arc to its own clock only. In shift mode it reaches that clock's flops directly through the
test-mode mux, and in functional mode it reaches only its synchronizer, so the arcs differ in size.
The scan-in and scan-out arcs come out the same in both models, although functional mode holds
``scan_en`` low.

``scan_en`` and ``scan_mode`` have no arcs in either model, because each mode holds them constant.
The chip must let them settle before the first clock edge of the mode that follows, as a tester
does with a dead cycle between shift and capture.

Spare cells
-----------

Spare groups lie on a 120 um lattice over the standard-cell rows, with a cluster of at least 70
gate equivalents and six flops beside the readout hub. Every standard cell has a group within
100 um. In the base, a group has a spare flop only where no other stands within 200 um. ``doc/spares.rst`` maps every group, the cells that revision B uses and what is left, from
the routed databases. The hand-off of revision B carries the same map, one cell a line.

The 125 MHz grade
-----------------

``rast_125`` is the base's function, revision A, for an acquisition board that streams one
gigasample per second, eight samples a beat at 125 MHz. It drops into the same four channel slots.

- Same as the base: the L outline, every pin at the same place, layer and size (``make check-pins``
  compares the two abstracts), the supply straps and their feed, the port budgets in nanoseconds,
  ``clk_disp`` at 13.333 ns, scan shift at 25 MHz with the same chains, the registers and
  ``REVISION`` = 0x000000A0.
- Different: ``clk_acq`` at 8.0 ns, and the layout behind the pins. The grade is placed and routed
  on its own, so its GDS, netlist, timing models and spare cells are its own. Revision B is made
  on it again from its own spares (section Revision B of the 125 MHz grade).

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Base
     - 125 MHz grade
   * - ``clk_acq`` period
     - 10.0 ns
     - 8.0 ns
   * - Setup slack at slow, worst class
     - +2.249 ns (SRAM read)
     - +0.565 ns (SRAM read)
   * - ``clk_acq`` mean insertion, slow / fast
     - 1.538 / 0.675 ns
     - 1.987 / 0.869 ns
   * - ``clk_acq`` skew, slow
     - 0.543 ns
     - 0.313 ns
   * - Power, workload run, typical corner (estimate)
     - 38.57 mW at 100 MHz
     - 52.28 mW at 125 MHz
   * - Static drop, VDD / VSS
     - 0.069% / 0.068%
     - 0.060% / 0.075%

Both columns are release 1.6's sign-off runs (``runs/signoff-close.rst``, ninth run); skew is that of
``make clock-report``. Power rests on zero-delay activity and is an estimate. Against release 1.3's
base (41.74 mW) the grade's rose with the clock by 25% for 25% more cycles a second. The grade keeps
the layout settings of release 1.3 (``flow/grade_125.mk``), so it has none of the base's power
recovery.

What the chip must change to take the grade:

- Clock ``clk_acq`` at 125 MHz, and deliver it to the pin earlier by the grade's insertion, which is
  0.45 ns later than the base's at the slow corner.
- The acquisition controller keeps the same budgets in nanoseconds, 4.0 ns to drive ``rec_valid``,
  ``rec_header`` and ``rec_data`` and 4.5 ns to take ``rec_ready``, now out of a cycle of 8.0 ns.
- Use the grade's views from ``make handoff-125`` (``build/handoff_125/``), whose functional SDC
  has ``clk_acq`` at 8.0 ns. The abstract equals the base's in outline and pins, so the chip's
  floorplan and routing to the block stay as they are.
- The crossing and reset-input bounds of the SDC become 8.0 ns. The release figures at the ports
  are given in both periods in ``doc/interface.rst`` and hold at 8.0 ns.

Revision B of the 125 MHz grade
-------------------------------

``rast_125_b`` is revision B on the grade. The same ECO scripts rewire the grade's own spares,
Metal1 and up only, so the grade's B stepping keeps every front-end mask of the grade (not of the
base) and its GDS equals the grade's below Metal1 (``make GRADE=125 check-xor``).

- What firmware sees is revision B's, as in the table of section Revisions: ``REVISION`` reads
  0x000000B0, ``STATUS`` bit 8 is the sticky ``SATURATED`` flag, and ``rec_ready`` follows the
  stricter stall rule. ``doc/interface.rst`` gives the behaviour.
- What the chip sees is the grade's: the same outline and pins (``make check-pins-125-b``
  compares the abstract with the grade's), ``clk_acq`` at 8.0 ns, the same port budgets, supply
  straps and feed points, and scan chains.
- The views come from ``make handoff-125-b`` (``build/handoff_125_b/``), whose check holds the
  ports and LEF pins to the grade's views, wants a clean XOR and lists the spares used.
- The timing models are written from the revision's own database, and the chip times the grade's
  revision B with them. ``make compare-models-125-b`` compared them arc by arc with the grade's:
  the same 230 arcs, and on the layouts of release 1.6 no arc moves by more than 0.09 ns at slow
  (0.03 ns in the functional views).

The grade's revision B cannot be made from the base's revision B masks, and the base's revision B
cannot be made from the grade's, because their front ends differ.

The small-outline derivative
----------------------------

``rast_s`` serves the cost-reduced chip, whose channel slots are squares of 2,500 um with the
acquisition controller in the northeast quarter. It is the base's RTL, netlist, constraints,
registers and port budgets on a smaller L, laid out on its own. Its revision B, ``rast_s_b``, is
made from its own spares by the same ECO scripts.

- **Outline.** A square box of 2,499.84 x 2,499.84 um with the northeast quarter of 1,249.92 x
  1,249.92 um cut out, 4,686,900 um2 of L. The inner corner stands at (1,249.92, 1,249.92).
- **Pins.** The same 159 pins, names and layers as the base, on the same edges in the same order:
  the record pins, ``clk_acq`` and ``rst_acq_n`` on the notch's inner edges outward from the inner
  corner, the rest on the south edge around its middle. Each pin's offset from the inner corner or
  from the south edge's middle is the base's within 0.12 um (``make check-pins-s``). The absolute
  positions follow the smaller box, so the chip routes to the derivative's own abstract.
- **Supply.** TopMetal1 straps at the base's pitch, fed by the chip's TopMetal2 straps every 150
  um as on the base. The feed points are listed in ``signoff/rast_s_power.toml``.
- **Timing views.** The same 230 arcs as the base's, of which 225 move by more than 0.05 ns at
  slow (``make compare-models-s`` lists every one). Most are the ``rec_data`` setup and hold windows
  (122 arcs, up to 1.74 ns on ``rec_data[25]``) and the ``out_data`` clock to output (59 arcs), the
  rest the scan, control and reset pins. ``clk_acq`` insertion is 0.36 to 0.62 ns longer at slow.
- **Power.** 38.73 mW on the workload at typical (estimate), against the base's 38.57 mW.
- **Scan chains.** 63 spare flops, so chains 0 to 6 hold 1,241 or 1,242 flops and chain 7 holds 105,
  8,793 scan flops in all. Test patterns are made from ``build/flow_s/scan_chains.txt``.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure, slow corner unless named
     - Base
     - Derivative
   * - ``rec_ready`` clock to output
     - 2.230 ns
     - 2.413 ns
   * - ``rec_valid`` setup
     - 0.915 ns
     - 1.171 ns
   * - ``rec_data[0]`` hold
     - 0.410 ns
     - 1.385 ns
   * - ``scan_out[0]`` clock to output
     - 2.822 ns
     - 2.991 ns
   * - ``clk_acq`` latency, min / max
     - 0.506 / 1.568 ns
     - 0.861 / 2.190 ns
   * - ``clk_acq`` skew (``make clock-report``)
     - 0.543 ns
     - 0.541 ns
   * - Setup slack, worst class
     - +2.249 ns (SRAM read)
     - +2.050 ns (bank logic)
   * - Hold slack at fast
     - +0.078 ns
     - +0.013 ns (SRAM data inputs)
   * - Static drop, VDD / VSS
     - 0.069% / 0.068%
     - 0.051% / 0.055%

The figures are those of ``make model-figures`` on the views of release 1.6, and of its sign-off
runs (``runs/signoff-close.rst``, ninth run). The views come from ``make handoff-s``
(``build/handoff_s/``) and ``make handoff-s-b`` (``build/handoff_s_b/``). Revision B of the
derivative keeps the derivative's front-end masks, not the base's, and its abstract equals the
derivative's (``make check-pins-s-b``).

Hand-off views
--------------

``make handoff`` writes the views of the routed base to ``build/handoff/``, ``make handoff-b``
those of revision B to ``build/handoff_b/``, and ``make handoff-125`` those of the 125 MHz grade to
``build/handoff_125/``, with the grade's spare map (``make spare-map-125``), and ``make handoff-125-b``
those of the grade's revision B to ``build/handoff_125_b/``. ``make handoff-s`` and ``make handoff-s-b`` write
those of the small-outline derivative and its revision B to ``build/handoff_s/`` and
``build/handoff_s_b/``. Each check holds the LEF's pins to the netlist's ports
and makes sure that every timing model lists every port. The check of each revision B also holds its
ports and LEF pins to those of its layout, the base or the grade, and wants a clean XOR and a spare
map with used cells.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Notes
   * - Layout
     - ``rast.gds``
     - The flow's stream, with the kit's cells and the SRAMs.
   * - Abstract
     - ``rast.lef``
     - Bounding box with an OVERLAP polygon of the L. The notch is free on every layer.
       Signal pins: 122 on Metal2, 35 on Metal3.
   * - Netlist
     - ``rast.v``
     - Routed netlist without fill cells and without supply pins.
   * - Timing models
     - ``rast_func_slow.lib``, ``rast_func_typ.lib``, ``rast_func_fast.lib``,
       ``rast_shift_slow.lib``, ``rast_shift_typ.lib``, ``rast_shift_fast.lib``
     - One per mode and corner, clock insertion included. Early and late arcs differ by about
       1 ps, so the chip must apply its own 5% derates to the block.
   * - Parasitics
     - ``rast_slow.spef``, ``rast_typ.spef``, ``rast_fast.spef``
     - The platform's RC rules hold one nominal model. As in sign-off, the slow view carries
       1.12 times its capacitance and the fast view 0.88 times, and each timing model is written
       on its own corner's parasitics.
   * - Constraints
     - ``rast_func.sdc``, ``rast_shift.sdc``
     - The project's constraints with their sourced parts inlined. They still source the
       sign-off command's SDC procedures for ``at_mean_arrival``. Both revisions use the same
       constraints.
   * - Spare map
     - ``rast_spares.txt``
     - Revision B only. Every spare cell with its place and the change that used it.
   * - XOR result
     - ``rast_xor.txt``
     - Revision B only. The comparison with the base below Metal1.

The figures below come from ``make model-figures`` (``scripts/compare_models.py figures``), which
reads them from the models that ``make handoff``, ``make handoff-b`` and ``make handoff-125`` write,
the functional models unless the row names shift. It read the layouts of release 1.6. The column of
releases 1.4 and 1.5 was read by the same script from a build of release 1.5 (the base's routed DEF
``28ed636375a6...``), and that of releases 1.1 to 1.3 from a build of release 1.3's base. A clock-to-output figure is the late
rising arc at an input transition of 0, interpolated to a load of 10 fF. Setup and hold figures are
the rising constraint at a transition of 0 on both pins, and the latencies are the models' longest
and shortest clock tree paths at a transition of 0. Each corner's view is written in a session of
its own, so the fast figures are the fast corner's own: at fast, ``rec_ready`` leaves 0.844 ns after
the clock against 2.230 ns at slow. ``make model-figures-bad`` drops ``rec_ready``'s arcs from the
base's slow functional view, and the script then fails.

.. list-table:: Timing model figures, slow / typical / fast (ns)
   :header-rows: 1

   * - Figure
     - Base, release 1.6
     - Base, releases 1.4 and 1.5
     - Base, releases 1.1 to 1.3
     - Revision B, release 1.6
     - 125 MHz grade, release 1.6
   * - ``rec_ready`` clock to output, rise
     - 2.230 / 1.340 / 0.844
     - 2.170 / 1.321 / 0.848
     - 2.181 / 1.340 / 0.874
     - 2.230 / 1.341 / 0.844
     - 2.449 / 1.520 / 1.002
   * - ``out_valid`` clock to output, rise
     - 1.498 / 0.909 / 0.583
     - 1.133 / 0.699 / 0.458
     - 1.118 / 0.684 / 0.442
     - 1.499 / 0.909 / 0.583
     - 1.644 / 0.994 / 0.632
   * - ``scan_out[0]`` clock to output, rise
     - 2.822 / 1.699 / 1.066
     - 2.677 / 1.574 / 0.973
     - 2.587 / 1.586 / 1.028
     - 2.823 / 1.699 / 1.066
     - 2.748 / 1.696 / 1.109
   * - ``rec_valid`` setup
     - 0.915 / 0.529 / 0.321
     - 1.075 / 0.687 / 0.427
     - 0.873 / 0.543 / 0.327
     - 0.913 / 0.528 / 0.321
     - 0.518 / 0.307 / 0.180
   * - ``rec_data[0]`` hold
     - 0.410 / 0.294 / 0.220
     - 0.893 / 0.545 / 0.350
     - 1.080 / 0.673 / 0.442
     - 0.412 / 0.295 / 0.221
     - 1.217 / 0.774 / 0.519
   * - ``scan_in[0]`` hold
     - 0.384 / 0.288 / 0.221
     - 0.845 / 0.547 / 0.374
     - 1.058 / 0.677 / 0.454
     - 0.386 / 0.289 / 0.221
     - 1.146 / 0.758 / 0.527
   * - ``clk_acq`` latency, max
     - 1.568 / 0.939 / 0.594
     - 1.580 / 0.967 / 0.633
     - 1.758 / 1.084 / 0.707
     - 1.569 / 0.939 / 0.594
     - 1.962 / 1.212 / 0.794
   * - ``clk_acq`` latency, min
     - 0.506 / 0.338 / 0.232
     - 0.659 / 0.401 / 0.267
     - 0.864 / 0.537 / 0.354
     - 0.507 / 0.339 / 0.233
     - 0.747 / 0.473 / 0.319
   * - ``clk_disp`` latency, max
     - 0.479 / 0.296 / 0.201
     - 0.283 / 0.185 / 0.134
     - 0.282 / 0.180 / 0.125
     - 0.480 / 0.296 / 0.201
     - 0.428 / 0.270 / 0.182
   * - ``rst_acq_n`` setup to ``clk_acq``, functional
     - 0.020 / -0.025 / -0.042
     - -0.561 / -0.328 / -0.197
     - -0.598 / -0.389 / -0.260
     - 0.019 / -0.026 / -0.042
     - -0.581 / -0.397 / -0.283
   * - ``rst_acq_n`` setup to ``clk_acq``, shift
     - 1.495 / 0.933 / 0.612
     - 1.298 / 0.816 / 0.528
     - 3.774 / 2.295 / 1.454
     - 1.526 / 0.953 / 0.624
     - 1.279 / 0.770 / 0.486

The spread of ``clk_acq`` latency comes from the SRAM clocks, which lead the bank registers on
purpose, by 0.66 to 0.85 ns in the base of release 1.6 (0.69 to 0.91 ns in releases 1.4 and 1.5,
0.69 to 0.85 ns in releases 1.1 to 1.3) and 0.99 to 1.16 ns in the grade at the slow corner. Since
release 1.4 the shift-mode reset arc of the base is about as short as the grade's, since both have
reset trees: in release 1.4 the last ``clk_acq`` reset pin was 1.14 ns after the test-mode mux in the
base and 1.12 ns in the grade, where the buffer chains of releases 1.1 to 1.3 took up to 4.1 ns.
