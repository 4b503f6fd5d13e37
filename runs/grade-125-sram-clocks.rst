SRAM clock nets of the 125 MHz grade
====================================

The grade's clock tree stage hangs each SRAM on a tap of the register tree up to 2,000 um away, so
that its clock pin leads its bank registers by 1.05 ns (800 um and 0.8 ns in the base). This record
gives, for each of the eight ``A_CLK`` pins of the released grade layout
(``build/flow_125/final.odb``) and of the base (``build/flow/final.odb``), the driver, the routed
wire, the loads, the slew against its limit and the lead, at the slow corner.

Commands and sources
--------------------

The figures come from a section added to ``scripts/clock_report.tcl``, which now also writes the
SRAM clock nets after its SRAM table. Its earlier lines are unchanged. Both runs read the routed
databases only, and no stage of either layout was rebuilt::

    make GRADE=125 clock-report
    make clock-report

Each corner is one session of about 4 s. The tables below are from
``build/flow_125/clock_report_final_slow.txt`` and ``build/flow/clock_report_final_slow.txt``.

* Wire is the sum of the routed segments of the net, read from the database's wires. It leaves out
  vias and patches. For ``clknet_1_1_0_clk_acq`` the sum is 2,134.0 um and the database's own
  length of the wire is 2,137.2 um.
* Run is the shortest routed path from the driver's output pin to the named input pin, on the same
  wires.
* Slews come from the timer on the report's own extraction (``extract_parasitics`` with the kit's
  rules), not from the sign-off SPEF. Each is the timer's max slew check at that pin (the worse of
  rise and fall).
* The limit at ``A_CLK`` is the pin's Liberty ``max_transition``, 0.5952 ns at slow. The buffer
  inputs have no pin limit, so the timer applies the cell library's ``default_max_transition`` of
  2.5074 ns. The constraints set no transition limit.
* Level counts the buffers between the ``clk_acq`` port and the driver, with the tree's root
  buffer at level 0.
* Lead is the bank registers' mean late clock arrival minus the ``A_CLK`` arrival, as in the
  report's ``bank lead`` column.

Structure
---------

No ``A_CLK`` pin is driven over a long wire. The tree stage gives every SRAM a buffer of its own
(``sram_clock_buffer_N``) within 25 um of the pin. That buffer alone loads the pin, and every pin
net is 13 to 23 um long with one load. The long wire lies ahead of the buffer, on the tree net that
it taps, and that net also feeds buffers of the register tree.

Grade, slow corner
------------------

.. list-table::
   :header-rows: 1

   * - Bank
     - Pin driver
     - Pin wire, um
     - Pin slew / limit, ns
     - Lead, ns
     - Tap driver (level)
     - Tap net wire, um (loads)
     - Run to the SRAM buffer, um
     - Buffer input slew / limit, ns
   * - 0
     - ``buf_4``, level 2
     - 17.6
     - 0.065 / 0.595
     - 1.117
     - ``clkbuf_1_1_0`` ``buf_8`` (1)
     - 2,134.0 (4)
     - 1,887.5
     - 0.265 / 2.507
   * - 1
     - ``buf_4``, level 2
     - 13.3
     - 0.064 / 0.595
     - 1.138
     - ``clkbuf_1_1_0`` ``buf_8`` (1)
     - 2,134.0 (4)
     - 1,736.1
     - 0.264 / 2.507
   * - 2
     - ``buf_4``, level 3
     - 13.8
     - 0.051 / 0.595
     - 1.040
     - ``clkbuf_2_2_0`` ``buf_16`` (2)
     - 1,685.0 (5)
     - 434.0
     - 0.096 / 2.507
   * - 3
     - ``buf_4``, level 3
     - 14.8
     - 0.051 / 0.595
     - 1.049
     - ``clkbuf_2_2_0`` ``buf_16`` (2)
     - 1,685.0 (5)
     - 498.6
     - 0.096 / 2.507
   * - 4
     - ``buf_4``, level 3
     - 16.6
     - 0.055 / 0.595
     - 1.078
     - ``clkbuf_2_0_0`` ``buf_16`` (2)
     - 2,551.4 (6)
     - 817.7
     - 0.141 / 2.507
   * - 5
     - ``buf_4``, level 3
     - 22.4
     - 0.058 / 0.595
     - 1.066
     - ``clkbuf_2_0_0`` ``buf_16`` (2)
     - 2,551.4 (6)
     - 723.6
     - 0.140 / 2.507
   * - 6
     - ``buf_1``, level 3
     - 15.2
     - 0.073 / 0.595
     - 1.019
     - ``clkbuf_2_0_0`` ``buf_16`` (2)
     - 2,551.4 (6)
     - 1,613.3
     - 0.186 / 2.507
   * - 7
     - ``buf_1``, level 3
     - 16.7
     - 0.072 / 0.595
     - 1.002
     - ``clkbuf_2_0_0`` ``buf_16`` (2)
     - 2,551.4 (6)
     - 1,632.4
     - 0.186 / 2.507

Every pin driver is the bank's ``sram_clock_buffer_N``, and every pin net has one load. Tap names
stand for ``clkbuf_*_clk_acq``.

Base, slow corner
-----------------

.. list-table::
   :header-rows: 1

   * - Bank
     - Pin driver
     - Pin wire, um
     - Pin slew / limit, ns
     - Lead, ns
     - Tap driver (level)
     - Tap net wire, um (loads)
     - Run to the SRAM buffer, um
     - Buffer input slew / limit, ns
   * - 0
     - ``buf_8``, level 6
     - 16.4
     - 0.038 / 0.595
     - 0.712
     - ``clkbuf_5_7__f`` ``buf_16`` (5)
     - 993.5 (4)
     - 361.0
     - 0.075 / 2.507
   * - 1
     - ``buf_8``, level 6
     - 20.1
     - 0.038 / 0.595
     - 0.734
     - ``clkbuf_5_7__f`` ``buf_16`` (5)
     - 993.5 (4)
     - 334.0
     - 0.075 / 2.507
   * - 2
     - ``buf_4``, level 5
     - 18.0
     - 0.054 / 0.595
     - 0.832
     - ``clkbuf_4_2_0`` ``buf_16`` (4)
     - 1,542.7 (5)
     - 787.3
     - 0.122 / 2.507
   * - 3
     - ``buf_8``, level 6
     - 20.4
     - 0.039 / 0.595
     - 0.708
     - ``clkbuf_5_6__f`` ``buf_16`` (5)
     - 773.8 (4)
     - 362.4
     - 0.076 / 2.507
   * - 4
     - ``buf_1``, level 6
     - 14.7
     - 0.069 / 0.595
     - 0.723
     - ``clkbuf_5_0__f`` ``buf_16`` (5)
     - 1,728.7 (4)
     - 607.6
     - 0.111 / 2.507
   * - 5
     - ``buf_1``, level 6
     - 15.7
     - 0.069 / 0.595
     - 0.714
     - ``clkbuf_5_0__f`` ``buf_16`` (5)
     - 1,728.7 (4)
     - 764.0
     - 0.112 / 2.507
   * - 6
     - ``buf_8``, level 6
     - 16.8
     - 0.038 / 0.595
     - 0.707
     - ``clkbuf_5_2_0`` ``buf_16`` (5)
     - 783.5 (4)
     - 563.9
     - 0.078 / 2.507
   * - 7
     - ``buf_8``, level 6
     - 16.4
     - 0.038 / 0.595
     - 0.712
     - ``clkbuf_5_2_0`` ``buf_16`` (5)
     - 783.5 (4)
     - 569.3
     - 0.078 / 2.507

Every slew is far inside its limit in both layouts. The grade reaches its earlier taps two to four
levels higher in the tree than the base, and its runs to the SRAM buffers are up to 1.9 mm against
0.79 mm at most in the base. The input slew of an SRAM buffer grows with its run, from 0.096 ns
after 0.43 mm to 0.265 ns after 1.89 mm. Its output slew at the pin stays between 0.051 and 0.073
ns. All grade leads lie within 1.05 ns and 0.15 ns. Banks 0 and 1 sit 0.07 and 0.09 ns above the
aim, and banks 6 and 7 sit 0.03 and 0.05 ns below it.

Runs over 1 mm without a buffer
-------------------------------

Two tap nets of the grade run more than 1 mm from their driver to an SRAM buffer with no buffer
between. The base has none. The released grade layout is not changed for either of them. The
branches below are for a later layout, and every effect given is an estimate.

``clknet_1_1_0_clk_acq`` (banks 0 and 1). This first-level net of the register tree is driven by a
``buf_8`` near the middle of the die at (1,850, 790) um. It feeds the two second-level buffers
within 0.25 mm of it and, 1,888 and 1,736 um away along the routed wire, the buffers of banks 0 and
1 at the west edge. By difference with the run to bank 0, about 1.89 of the net's 2.13 mm serve the
SRAM pair alone (estimate). In a later layout, a dedicated branch for the pair would be built
before the register tree. A buffer would be driven from the root side of the tree, with repeaters
along the 1.9 mm route and the last buffer placed between the two SRAM buffers at about (394, 440)
um. The tree would then be balanced with this branch already present. The grade's runs of 0.43 to
0.82 mm reach their SRAM buffers at 0.096 to 0.141 ns. Repeaters about 0.8 mm apart would therefore
hold the input slew near 0.14 ns instead of 0.265 ns (estimate). The branch would be balanced to
the lead by its stage count and buffer sizes. Today the pins see the clock at 0.868 and 0.866 ns,
against bank means of 1.984 and 2.004 ns. An exact lead of 1.05 ns puts them at 0.934 and 0.954 ns,
so the branch has 0.07 to 0.09 ns more delay to spend than the present path (estimate). The
first-level net would keep about 0.25 mm of wire, which would lighten the load on the buffer that
also drives the second-level register tree (estimate).

``clknet_2_0_0_clk_acq`` (banks 4 to 7). This second-level net is driven by a ``buf_16`` at (932,
1,576) um. It feeds two third-level buffers and the buffers of all four SRAMs on the west edge,
over 2,551 um of wire. Banks 6 and 7 sit 1,613 and 1,632 um away and take 0.186 ns input slews.
Their buffers are ``buf_1``, the smallest size, which the tree stage chose as the one that came
nearest the lead. A dedicated branch for this pair would be a buffer from the root side, placed
between the two SRAM buffers at about (391, 2,300) um, and built before the register tree like the
one above. It would reach both over about 0.16 mm, so the input slew would fall to about 0.1 ns, as
at banks 2 and 3 (estimate). The SRAM buffers could then be sized for the pin's slew rather than
for delay. Banks 6 and 7 now lead by 1.019 and 1.002 ns, with pin arrivals of 0.909 and 0.908 ns
against bank means of 1.928 and 1.910 ns. An exact lead of 1.05 ns puts the pins at 0.878 and 0.860
ns. The branch would therefore have to arrive 0.03 to 0.05 ns earlier than the present path
(estimate). Banks 4 and 5 run 0.72 and 0.82 mm and need no branch. They could share the branch if
it shortens the second-level net further.

Not checked
-----------

* The slews were not read with the sign-off SPEF, and the sign-off command was not run again. Its
  last electrical check of the grade passed (``runs/signoff-close.rst``), with the worst slew of
  the design at 0.3577 ns on ``g_bank[5].u_bank.u_sram.u_macro/A_ADDR[8]``, so no clock pin came
  nearer its limit.
* No layout with a dedicated branch was built. The slews, leads and wire lengths given for the
  branches are estimates from the tables above.
* The share of the grade's ``clk_acq`` skew (0.292 ns against 0.244 ns in the base) that comes
  from the long tap nets was not traced.
* The fast corner's tables are in ``clock_report_final_fast.txt``. There the ``A_CLK`` limit is
  0.38 ns, and the pins see 0.023 to 0.034 ns in the grade.
