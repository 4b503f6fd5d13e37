Coldwater-RAST plan
===================

Coldwater-RAST is the digital-phosphor rasterizer of one acquisition channel. It takes records of
eight 8-bit samples per beat at 100 MHz (800 MS/s), reduces each display column to a min/max span,
joins the span to the previous column's last sample, and adds one hit to every covered row of a
512 x 128 raster of 8-bit saturating counters held in eight 1024 x 64 SRAMs. A read-and-clear sweep
sends the raster out in the display clock domain. The chip carries four copies, one per input
channel. What is seen at the ports is given in ``doc/interface.rst``.

The block is one flat level, ``rast``, in IHP SG13G2. Flat timing across a hierarchy therefore does
not apply to it.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Module
     - Copies
     - Function
   * - ``rast``
     - 1
     - Top level: wiring, reset synchronizers, revision ties.
   * - ``rast_ingest``
     - 1
     - Input register and two-entry skid buffer, header decode, register file, the stall logic and
       the ``rec_ready`` flop.
   * - ``rast_decimator``
     - 1
     - Column boundaries, masked min/max over each column, two stages.
   * - ``rast_vector_fill``
     - 1
     - Joins each span to the previous column's last sample.
   * - ``rast_span_expander``
     - 1
     - Turns a span into one row-mask word per bank, keeps the credit count of each bank.
   * - ``rast_coalescer``
     - 8
     - Pending increments of one bank, merged by address.
   * - ``rast_bank``
     - 8
     - Read-modify-write pipeline of one bank, raster clear after reset, the sweep's bank port.
   * - ``rast_sram``
     - 8
     - Wrapper of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` with its test ports tied off.
   * - ``rast_readout``
     - 1
     - Sweep sequencer, FIFO room reservation, read-return tree, reply insertion, display-reset
       drain.
   * - ``rast_cdc_fifo``
     - 1
     - 16 x 66 asynchronous FIFO with Gray pointers, and the display output stage.
   * - ``rast_sync``, ``rast_reset_sync``
     - several
     - Two-stage synchronizers for levels and resets.
   * - ``rast_clock_gate``
     - several
     - Wrapper of ``sg13g2_slgcp_1``. The test enable is ``scan_en``.
   * - ``rast_tie``
     - 2
     - Tie cells for the revision field and the reserved status bit.

Pipeline
--------

All units but the FIFO's read side and the output stage run on ``clk_acq``.

Front end
~~~~~~~~~

Ingest registers each beat. ``rec_ready`` comes from a flop, so the two-entry skid buffer takes the
beats that arrive in the cycle after the stall is decided. Header beats are decoded here. Register
writes act at once, ``REG_READ`` builds the reply word and hands it to the readout, and
``RECORD_START`` travels down the pipeline in order with the sample beats, so that the decimator
drops the open column at the right point.

The decimation ratio is at least 16, so one beat holds at most one column boundary, and two
boundaries are at least two beats apart. The decimator counts samples within the column. The beat
that holds the column's N-th sample splits into a prefix of 1 to 8 samples, which closes the column,
and a suffix of 0 to 7, which opens the next. Two stages of masked 8-way min/max trees compute the
prefix's and the suffix's extremes. Vector fill then widens the closed column's span to the last
sample of the column before it.

Span expander
~~~~~~~~~~~~~

Row group g = row >> 3 (0 to 15) lives in bank g mod 8, at SRAM address {column[8:0], g[3]}. A word
carries the 8-bit row mask of its group, and lane *i* of the 64-bit increment is +1 where mask bit *i*
is set, so only the mask and the address cross the die. A span that covers at most eight
consecutive groups is sent in one cycle, one word per bank. A span over more groups needs two words
in some banks. The expander sends the lower group of every bank in one cycle and the upper groups in
the next, and the whole front end holds during the first of them. Words leave from one register
stage and reach every coalescer in the next cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Span
     - Row groups covered
     - Expander cycles
   * - 1 to 57 rows
     - 1 to 8
     - 1
   * - 58 to 64 rows
     - 8 or 9, by the span's first row
     - 1 or 2
   * - 65 to 128 rows
     - 9 to 16
     - 2

``rec_ready`` is a flop, so it falls one cycle behind a hold and stays low for two cycles, the second
while the skid buffer drains. Where the holds come close together the front end is the slower side
and a column costs its beats and the hold. Where they are further apart each hold costs the port both
cycles. While the banks' credits last, a column takes these cycles at the record port:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - N
     - Span of at most eight groups
     - Span of more than eight groups
   * - 16, 20
     - N/8 (2, 2.5)
     - Limited by credits (see below)
   * - 24, 28
     - N/8 (3, 3.5)
     - N/8 + 1 (4, 4.5)
   * - 32 and more
     - N/8
     - N/8 + 2 (6 at N = 32)

At N = 16 and 20 the front end would pass a column of more than eight groups every 3 or 3.5 cycles,
which brings up to two words to a bank faster than the bank retires them, so a burst of them ends
up waiting for credits (see Flow control). From N = 24 on a bank gets at most two words in four
cycles, and at ``COALESCER_DEPTH`` 7 the credits last for any length of record. The ``tall_spans``
run checks the figures at N = 24 and N = 32. The others come from scratch runs of the same record
(``runs/bench-ratios.rst``).

Coalescer and bank
~~~~~~~~~~~~~~~~~~

Each bank has a coalescer of ``COALESCER_DEPTH`` entries. An entry holds a valid bit, the address,
eight lane counts and an in-flight flag. A word that matches a valid entry's address adds its mask
to that entry's lanes, with saturation, in one cycle. Otherwise it takes a free entry. An entry
stays valid and keeps merging from allocation until its write has been issued. Its counts are taken
when its read is issued, and increments merged after that form a residual count, which is issued
again after the write. The merge window therefore covers the whole read-to-write time, and no read
sees an unfinished write.

The bank does one read-modify-write every two cycles. A read is sampled on an even slot at edge t,
DOUT is registered at t+1 by flops at the SRAM pins with no logic in front of them, the saturating
sum is registered at t+2, and the write is sampled at t+3 (read-to-write 3 cycles, limit 5). No read
is issued to an address with a write in flight, for coalescer and readout operations alike. The
readout's read-and-clear has priority over coalescer entries.

Readout
~~~~~~~

A sweep issues read-and-clear operations in raster order, one per cycle at most, through each
bank's port. It issues only against reserved FIFO room: every word issued and not yet written into
the FIFO counts against the free slots, because a cleared word cannot be read again. A register reply
claims a slot from the same reservation and takes an issue slot of its own, so it never meets a
raster word at the hub. Read data returns over a registered tree that follows the floorplan (two
banks per channel, then channels to the hub), with the same number of stages on every bank's path.
The issue-to-FIFO latency is one constant, and words arrive in issue order.

Internal interfaces
~~~~~~~~~~~~~~~~~~~

These signals join units written separately. All are on ``clk_acq`` and active high.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Signal
     - From, to
     - Meaning
   * - ``span_valid``, ``span_ready``, ``span_column[8:0]``, ``span_lo[6:0]``, ``span_hi[6:0]``
     - vector fill, expander
     - One closed column's span. The front end holds while ``span_valid`` and not ``span_ready``.
   * - ``credit_count[7:0][3:0]``
     - expander, ingest
     - Free entries of each bank not yet claimed by words in flight (0 to ``COALESCER_DEPTH``).
   * - ``clear_request``, ``clear_addr[9:0]``
     - readout, bank
     - A read-and-clear is wanted at this address in this cycle.
   * - ``clear_grant``
     - bank, readout
     - Same cycle: the read is sampled by the SRAM at the end of this cycle.
   * - ``clear_data[63:0]``
     - bank, readout
     - The bank's DOUT register. It holds the granted word in the second cycle after the grant
       cycle.
   * - ``init_done``
     - bank, ingest
     - The bank has cleared its SRAM after reset.
   * - ``sweep_start``
     - ingest, readout
     - One-cycle request to start a sweep.
   * - ``reply_valid``, ``reply_ready``, ``reply_data[63:0]``
     - ingest, readout
     - A formatted reply word. ``reply_ready`` means a FIFO slot is reserved for it.
   * - ``readout_running``
     - readout, ingest
     - The FIFO runs and the display domain is out of reset.
   * - ``sweep_active``, ``sweep_aborted``, ``fifo_flushed``
     - readout, ingest
     - Status: level, one-cycle pulse, one-cycle pulse.

Flow control
------------

The expander holds a credit counter per bank. It counts the free entries not yet claimed by words
in flight, and this is what "free entries" means in the stall rules. ``rec_ready`` drops, registered,
when any bank's count is zero or the front pipeline is holding a beat. The RTL writes the zero test
of each count and the OR that forms the stall as plain logic next to the ready flop, for the B
stepping. Synthesis merged them into the rest of the ready logic, so the B stepping gates the ready
flop's input instead (see B stepping).

The credit loop L runs from the edge that sends a word and takes its credit to the first edge at
which a send can reuse it:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Send: the expander's word register loads and takes the credit
     - 1
   * - Compare and merge in the transit cycle, entry written
     - 0
   * - Entry to read (plus 1 on an odd slot)
     - 1 or 2
   * - Read to sum, where an entry with no residual is closed and its credit flop set
     - 2
   * - Credit counted at the write edge, entry freed
     - 1
   * - Count to the next send
     - 1
   * - L
     - 6 or 7

A word that merges into an open entry returns its credit one cycle after arrival. A credit counted
at an edge can be used by a send at that same edge, so at one word every two cycles a bank has at
most floor(L/2) = 3 credits out, and its count never falls below D - 3. The base zero test
therefore stays quiet from D = 4, and the B stepping's rule (drop at one free entry) from D = 5.
The loop is one cycle shorter than first planned (7 or 8), because the coalescer has no input
register and the credit is counted at the write edge. Of the depths that stream under both rules
(5 to 8), depth 7 gives the logic-cell count nearest the planned 31,000, so ``COALESCER_DEPTH`` is 7.

Size
~~~~

The first synthesis (``runs/synth-first.rst``) gives 31,829 logic cells at depth 7, and 33,533
cells with buffers and ties, 660,917 um2 of standard cells before scan. Each step of depth moves
about 2,000 cells and 624 registers. The planned size of about 31,000 cells holds within 3%.

The specification's limit of 62,000 synthesized cells is a ceiling, not the plan. It stands at twice
the estimate because synthesis settings alone can move the count by half, and the size check allows
1.5 times it. The estimate of about 31,000 cells is what the design is sized and floorplanned for,
and the measured count is reported against it.

A ``SWEEP_START`` waits at the head of ingest until the front end is empty and every credit count
is back at D, so that all hits of columns closed before it are in the raster when the sweep reads
them. ``rec_ready`` is low while it waits.

Memories
--------

Each SRAM is 784.48 x 336.46 um, blocks Metal1 to Metal4, and has all signal pins on Metal2 along its
bottom edge. Read access at the slow corner is 7.27 to 7.44 ns after the clock, so DOUT drives only
the capture flops. The SRAM clock pins are taken off the tree 0.8 ns (slow corner) ahead of the
registers that drive their data inputs, and 1.05 ns ahead in the 125 MHz grade, where the read has
two nanoseconds less. Those registers sit behind the bank's write clock gate and
drive the pins with no logic between, so their hold sets the lead. The input hold is 0.77 to 0.94 ns
at the slow corner and 0.34 to 0.37 ns at the fast one, where the same lead is only 0.3 ns, so
each data input still needs about one delay cell. Hold repair may use delay cells, and setup repair
may not. The BIST inputs are tied off, ``A_BIST_EN`` = 0, ``A_BM`` all ones and ``A_DLY`` = 1.

After ``rst_acq_n`` is released, every bank writes zero to all 1,024 words, one per cycle, and
``rec_ready`` stays low until all banks are done.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``clk_acq``
     - 10.0 ns
     - About 6,000 flops and eight SRAMs across the L.
   * - ``clk_disp``
     - 13.333 ns
     - About 100 flops at the readout hub.
   * - both, mode ``shift``
     - 40 ns
     - Scan chains, ``scan_en`` = 1, ``scan_mode`` = 1.

The 125 MHz grade, ``rast_125``, runs ``clk_acq`` at 8.0 ns on the same RTL, floorplan, pins and
port budgets. It differs from the base in its layout plan alone: synthesis at 8.0 ns, SRAM clocks
1.05 ns ahead of their bank registers, and a buffer tree for each reset (``runs/grade-125.rst``).

The only crossings are the FIFO pointers and rows, the display-reset request, the acquisition-reset
request and the reset synchronizers. Their paths and the reset inputs are bounded by
``set_max_delay`` to the faster clock's period, 10.0 ns in the base and 8.0 ns in the grade, with
clock latency left out. A pointer then changes one bit per step and every bit lands within one
cycle of either clock, and a FIFO row is stable for at least one cycle before its pointer can be
seen through two synchronizer stages. The testbench checks the FIFO's order and the release figures
at ``clk_acq`` 8.0 and 10.0 ns (``make bench-ratios``).

- The FIFO resets as one unit from either reset. ``rst_acq_n`` is brought into ``clk_disp`` and
  ``rst_disp_n`` into ``clk_acq``, each through its own synchronizer, and each FIFO side holds its
  pointer at zero until both domains are out of reset.
- In ``clk_acq`` the display reset is a synchronous request: the sweep stops issuing, operations
  already issued finish their writes, their returning words are dropped, and only then does the
  FIFO write side reset.
- In ``clk_disp`` the acquisition reset is a synchronous request as well: pops stop before the cleared
  write pointer can arrive, a beat already offered stays until it is taken, and an end marker closes
  a frame that was cut.
- ``scan_mode`` bypasses the reset synchronizers. Clock gates (``rast_clock_gate``, test enable
  ``scan_en``) gate coalescer entries, bank pipeline data, FIFO rows, configuration registers and the
  front pipeline's hold. Mux-D scan flops are swapped in after the floorplan and stitched by location
  after global placement: chains 0 to 6 on ``clk_acq``, chain 7 on ``clk_disp``, none ending on a
  synchronizer's first stage.

B stepping
----------

The B stepping is metal-only, on the routed base. Nothing of the base is added, moved or resized.
Spare cells are rewired, and each change is a script on the routed database, proved equal to the
patched RTL in ``eco/`` and signed off to the base limits with ``signoff/rast_b.toml``. Two patches
describe it, ``eco/stall.patch`` and ``eco/flag.patch`` (which also carries ``REVISION``), and each
applies alone or after the other. ``eco/stall.tcl`` and ``eco/flag.tcl`` make the same changes on
the routed database.

Stall rule
~~~~~~~~~~

``rec_ready`` also drops when any bank has one free entry or none, or while the readout holds a
bank port. A wait for FIFO room is not a hold, so records resume while the display link stops a
sweep. Both terms join the base stall ahead of the ready flop, so ``rec_ready`` follows each of
them one cycle later.

- Credit term. ``credit_count`` of some bank is 1 or 0 (the base tests 0 alone).
- Hold term. The readout holds a port from the cycle in which its request register holds a
  read-and-clear (the issue) to the cycle at whose end the SRAM samples the cleared word's write.
  The bank grants the read on a read slot, and the write follows three cycles after the grant
  (read, DOUT, sum, write). The readout keeps the request line and a three-stage history of it, and
  the hold is their OR. A request that the display reset withdraws before its grant therefore also
  holds for three cycles after it falls.

In the table, I is the first cycle in which ``clear_request`` holds the read-and-clear, G the cycle
in which ``clear_grant`` is high (G is I or later, later on an odd slot or behind a write in flight
to the same word), W the cycle at whose end a display reset withdraws a request that was never
granted, and C a cycle of the credit count. All are ``clk_acq`` cycles, and a cycle ends at the edge
that starts the next one.

.. list-table:: Stall terms of revision B
   :header-rows: 1
   :widths: 34 33 33

   * - Event
     - Term high in cycles
     - ``rec_ready`` low in cycles
   * - Some bank's count is 0 or 1 in cycle C
     - C
     - C + 1
   * - A read-and-clear issued in I and granted in G
     - I to G + 3 (SRAM write sampled at the end of G + 3)
     - I + 1 to G + 4
   * - The next request loads at the end of G
     - stays high, the next hold starts at G + 1
     - stays low
   * - A request withdrawn at the end of W
     - I to W + 3
     - I + 1 to W + 4
   * - The sweep waits for FIFO room, no request loaded
     - low from the cycle after the last hold
     - high from G + 5 of the last granted read, if nothing else holds

With N of 16 or more and spans of up to 57 rows, the credit term stays quiet at depth 7, since a
bank has at most three credits out. The cycle model's stream searches and the bench's short-record
runs on the patched RTL (``runs/eco-rtl-bench.rst``) agree. During a sweep
that issues every cycle the hold term is high throughout, and records stream only in the gaps that
the display link leaves.

Saturation flag
~~~~~~~~~~~~~~~

A raster word in the hub register (``hub_valid`` and not ``hub_reply``) with 255 in any lane sets
the flag at the end of that cycle H, which is G + 5 for a word granted in G. The flag is a spare scan
flop on ``clk_acq`` in the hub cluster, cleared by ``rst_acq_n`` and not by ``rst_disp_n``. A word that
a display reset drops at the hub has still set it. A ``REG_READ`` of ``STATUS`` whose reply is taken
in cycle R reads the flag as it stands in R, and the flag is cleared at the end of R unless a word
sets it in R. A counter that saturates stays at 255 until it is swept, so no saturation is missed.
The flag is read in ``STATUS`` bit 8, which the base drives from a tie cell so that its read path
survives synthesis. ``REVISION`` bit 4 moves from a tie-low to a tie-high net, which turns 0xA0 into
0xB0.

Spare cells
~~~~~~~~~~~

The plan kept the zero test of each credit count as plain logic beside the ready flop, but synthesis
merged the zero tests and the stall OR into the rest of the ready logic, so no gate of the base
computes them alone. The ECO therefore leaves the base stall as it is and gates the ready flop's
input with the new terms. A count of 0 also satisfies the credit term, so the result is the patched
RTL's stall.

.. list-table:: Spares of each change (``runs/eco-stall.rst``, ``runs/eco-flag.rst``)
   :header-rows: 1
   :widths: 18 52 30

   * - Change
     - Logic
     - Spares, nearest to the logic they join
   * - Credit term
     - per bank a NOR4 of count bit 3 and the OR of bits 2 and 1, which reset to one and are held as
       their complement, so an AND-OR-invert used as a NAND2 gives their OR; two NOR4 over the banks
     - 10 NOR4 and 8 AND-OR-invert from the groups around the credit counters
   * - Hold term
     - two NOR4 and an AND-OR-invert as NAND2 over the request lines, three spare flops on
       ``clk_acq`` for the history, reset with the request register, and a NOR4 over line and history
     - 3 NOR4, 1 AND-OR-invert and 3 flops of the groups beside the request register
   * - Ready input
     - NAND4 of the old input and the three clear terms, and an inverter
     - 1 NAND4 and 1 inverter beside the ready flop
   * - Saturation flag
     - lanes 0 to 4 two NAND4 each, lanes 5 and 6 four AND-OR-inverts as NAND2, lane 7 two of those
       and two AND-ORs as AND2 behind inverters; a NOR4 per lane, two NOR4 and two inverters over
       the lanes, AND-ORs that qualify the hit with ``hub_valid`` and not ``hub_reply`` and keep the
       flag until a ``STATUS`` read
     - the hub cluster: 10 NAND4, 10 AND-OR-invert, 10 NOR4, 6 AND-OR, 5 inverters and one of its
       ``clk_acq`` flops
   * - ``REVISION``
     - bit 4's read gate moves from a tie-low to a tie-high net of the same field
     - no cell

The stall takes 27 cells of 15 lattice groups that lie between the request register and the ready
flop, and the flag 42 cells of the hub cluster, which leaves it four AND-ORs, five inverters and five
flops.

Floorplan
---------

The die is an L: a square bounding box with its northeast quarter cut out, where the acquisition
controller sits. Utilization counts standard cells and SRAMs over the L core, as the placer does.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - SRAM area, eight macros
     - 2,111,569 um2
     - 784.48 x 336.46 um each
   * - Standard cells after the scan swap
     - 787,836 um2
     - depth-7 netlist, flops counted as their scan twins
   * - Spare cells
     - 43,331 um2
     - 5.5% of the cells, from the first placement's 120 um lattice
   * - L core at 53%
     - 5,552,332 um2
     - (cells + spares + SRAMs) / 0.53
   * - Bounding box
     - 2,750.40 x 2,750.40 um
     - side S from (S - 2 mx)(S - 2 my) - S^2/4 = core, with a margin of 21 sites and 3 rows
   * - Notch
     - 1,375.2 x 1,375.2 um
     - northeast quarter

The floorplan stage prints these figures (``build/flow/1_floorplan.log``), and
``scripts/check_floorplan.tcl`` holds the placed design to 53% (0.5 points below to 1.5 above,
since placement repair adds buffers after the core is sized).

SRAMs and channels
~~~~~~~~~~~~~~~~~~

All SRAMs stand in facing pairs, the lower one flipped (FS) and the upper one upright (N), so that
both pin edges face a channel of 181 um (the 180 um plan rounded up to the row grid). The channel
holds the two banks' pipelines and coalescers. No SRAM is rotated.

- Pair 0 (banks 0 and 1) stands at the south end of the west column, pairs 2 and 3 above it. The
  three pairs take 2,592 um of the 2,728 um core height. Their channels open east onto the logic
  band.
- Pair 1 (banks 2 and 3) stands in the southeast arm against the east edge, with its channel
  opening west. The return tree joins pairs 0 and 1, and pairs 2 and 3, before the hub, so the
  pairs that share a tree level are placed near each other and near the hub.
- The backs of stacked pairs face each other across a strip that no pin reaches. It is blocked for
  placement.
- The logic band runs along the notch's west edge and down the middle of the south half. The front
  end sits at the inner corner beside the record pins, and the readout hub, FIFO and ``clk_disp``
  logic at the middle of the south edge.

Pins
~~~~

``rec_*``, ``clk_acq`` and ``rst_acq_n`` take the two inner edges of the notch, outward from the
inner corner. ``out_*``, ``clk_disp``, ``rst_disp_n`` and ``scan_*`` take the south edge around its
middle. Pins are six tracks apart.

Power grid
~~~~~~~~~~

Metal1 rails run under TopMetal1 straps (2.2 um wide, 75.6 um pitch), which are the block's supply
pins. Over each SRAM, Metal5 straps (2.0 um at 20 um pitch) cross its Metal4 supply pins ``VDD!``,
``VDDARRAY!`` and ``VSS!``. ``VDD!`` reaches only 38.8 um in from the pin edge, so the 20 um pitch
puts a VDD strap over it in either orientation. TopMetal2 is left to the chip.

Read path
~~~~~~~~~

The SRAM's read access at the slow corner is at most 7.44 ns. With the 5% late derate (7.81 ns),
0.3 ns of setup uncertainty and about 0.1 ns of capture setup, DOUT reaches its capture flops with
about 1.8 ns to spare, and the SRAM clock taken 0.5 ns early adds to that. The capture flops stand
at the pin edge, so the wire is short.

Spare cells
~~~~~~~~~~~

Spare groups (4-input NAND and NOR, AND-OR, inverters and one scan flop, inputs tied) lie on a
lattice of 120 um over the standard-cell rows. The farthest point of a square of the lattice is
120 / sqrt(2) = 84.9 um from a group, which leaves about 15 um for legalization against the 100 um
rule. The first placement measured 87.6 um at worst (``runs/place-first.rst``). A cluster of at
least 70 gate equivalents and six flops stands beside the readout hub for the saturation flag of the
B stepping. Spares come to 4.8% of the standard-cell area, inside the 53%. Since release 1.4 the
base gives a group a flop only where no spare flop stands within 200 um, since each unused spare
flop is clocked on every cycle: 79 flops remain, spares come to 3.1%, and the 125 MHz grade keeps a
flop in every group (``runs/base-power.rst``).

We read the spare rule as two parts. Spare gates and ties make the groups, and every standard cell
must have a group within 100 um. Spare scan flops are part of the spares, on clock leaves and scan
chains, but a group need not hold one. The base and the derivative place a flop where no spare flop
on the same clock stands within 200 um, and the grade places one in every group. ``make
spare-reach`` gives, for every register and every other cell, the distance to the nearest spare
flop on its own clock (for a cell other than a register, the clock of the registers that its output
reaches):

.. list-table::
   :header-rows: 1

   * - Layout
     - ``clk_acq`` spare flops
     - Farthest ``clk_acq`` register
     - ``clk_disp`` spare flops
     - Farthest ``clk_disp`` register
   * - Base
     - 77
     - 198.2 um
     - 2
     - 343.0 um
   * - 125 MHz grade
     - 307
     - 85.3 um
     - 2
     - 306.3 um
   * - Small-outline derivative
     - 61
     - 220.5 um
     - 2
     - 257.8 um

The two ``clk_disp`` flops stand in the hub cluster for the saturation flag. Among cells other than
registers, ties and the reset and scan-enable buffers reach registers of both clocks, and the
farthest of them lies 954 um (base), 917 um (grade) and 1,032 um (derivative) from a ``clk_disp``
spare flop. A change on ``clk_disp`` far from the hub would need a flop brought from the hub.

Small-outline derivative
~~~~~~~~~~~~~~~~~~~~~~~~

``rast_s`` is the base's netlist, constraints, pins and targets on the outline of a cost-reduced
chip, a square slot of 2,500 um with its northeast quarter taken. The side is fixed in
``flow/small.mk`` at 2,499.84 um, the largest multiple of two sites within the slot, and the
utilization follows from it.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Base
     - Derivative
   * - Bounding box
     - 2,750.40 um, fixed (``flow/base.mk``)
     - 2,499.84 um, fixed
   * - L core
     - 5,553,975 um2
     - 4,580,290 um2
   * - Utilization at the floorplan, spares at 5.5%
     - 52.98% (aim 53%)
     - 64.24%, held to 64.3% (63.8 to 65.8% placed)
   * - West column channels
     - 181 um
     - 136 um
   * - Southeast channel
     - 181 um
     - 181 um

Three facing pairs with 181 um channels would need 2,626 um of west column against a core height of
2,477 um. Each quadrant of the L holds one pair, so the fourth pair goes into the west column either
upright, with narrower channels, or turned on its side. The west channels narrow to 136 um, the
widest that three pairs and their two back strips allow. Pair 1 stays against the east edge of the
southeast arm with a channel of 181 um, and the logic band, pins and hub stand as in the base. With
the west pairs turned R90 and R270 around a vertical channel, global routing overflowed more, the
return tree grew by 13,000 um and the output ports lost 0.65 ns, so the upright column was kept
(``runs/small-outline.rst``).

The pins keep the base's names, layers, edges and order, measured from the inner corner and from the
middle of the south edge. Their offsets move by 0.12 um at most, where the row and track grids fall
differently on the smaller box.
