Integration notes
=================

These notes are for the chip team that places four copies of ``rast``, one per input channel.
The figures come from the routed block of ``runs/route-first.rst`` unless another run is named.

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

Power
-----

The block's supply pins are its TopMetal1 straps, 2.2 um wide at a 75.6 um pitch, running north to
south, ``VDD`` and ``VSS`` alternating. The chip's TopMetal2 grid must cross them and drop via
stacks at each crossing of the same net.

The drop analysis of the block is fed at those crossings, not over whole straps, so that it shows
the drop the block will see in the chip. We assume TopMetal2 straps east to west at a 150 um pitch,
the first at 75 um from the block's south edge (``POWER_FEED_PITCH`` and ``POWER_FEED_OFFSET`` in
the Makefile). That gives 486 feed points on each net. A coarser chip grid needs the analysis to
be run again with its pitch. The limit of 3% static drop per rail applies to the block alone here.
In the chip, the drop of the chip grid adds to it, and the chip team must budget the two together.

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
     - 1.742 ns
     - 0.753 ns
     - 0.338 ns
   * - ``clk_disp``
     - 13.333 ns
     - 0.551 ns
     - 0.237 ns
     - 0.014 ns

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
- Chains 0 to 6 are clocked by ``clk_acq`` and hold 1,276 or 1,277 flops each. Chain 7 is clocked
  by ``clk_disp`` and holds 105. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``. The flow
  writes the chain order to ``build/flow/scan_chains.txt``.
- The SRAMs' BIST ports are tied off. The SRAMs are tested through the functional path.

Spare cells
-----------

Spare groups lie on a 120 um lattice over the standard-cell rows, with a cluster of at least 70
gate equivalents and six flops beside the readout hub. Every standard cell has a group within
100 um. The flow writes the spare-cell map, one cell a line with its place, to
``build/flow/spare_map.txt``.

Hand-off views
--------------

``make handoff`` writes the views of the routed block to ``build/handoff/`` and checks that the LEF's
pins equal the netlist's ports and that every timing model lists every port.

.. list-table::
   :header-rows: 1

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
     - ``rast_slow.lib``, ``rast_typ.lib``, ``rast_fast.lib``
     - Functional mode only, clock insertion included. Early and late arcs differ by about 1 ps,
       so the chip must apply its own 5% derates to the block.
   * - Parasitics
     - ``rast_slow.spef``, ``rast_typ.spef``, ``rast_fast.spef``
     - The platform's RC rules hold one nominal model. As in sign-off, the slow view carries
       1.12 times its capacitance and the fast view 0.88 times, and each timing model is written
       on its own corner's parasitics.
   * - Constraints
     - ``rast_func.sdc``, ``rast_shift.sdc``
     - The project's constraints with their sourced parts inlined. They still source the
       sign-off command's SDC procedures for ``at_mean_arrival``.

The figures below were taken from the models written on nominal parasitics at every corner,
before the corner scaling. The scaling moves the slow ``rec_ready`` by about 70 ps and the fast
``rec_data[0]`` hold by about 20 ps, by a trial on this layout.

.. list-table:: Timing model figures (10 fF load, ns)
   :header-rows: 1

   * - Figure
     - slow
     - typ
     - fast
   * - ``rec_ready`` clock to output, rise
     - 2.152
     - 1.379
     - 0.936
   * - ``out_valid`` clock to output, rise
     - 1.492
     - 0.942
     - 0.624
   * - ``rec_data[0]`` hold
     - 0.942
     - 0.625
     - 0.433
   * - ``clk_acq`` latency, max and min
     - 1.654, 1.030
     - 1.062, 0.662
     - 0.718, 0.456

The spread of ``clk_acq`` latency comes from the SRAM clocks, which lead the bank registers by
about 0.5 ns at the slow corner on purpose.
