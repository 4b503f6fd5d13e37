Hold repair into the SRAM data inputs
=====================================

The first routed base carried 3,265 hold buffers, 3,103 of them on chains into SRAM inputs, about
390 per SRAM where the plan expected about 74. They were traced by pin class, the cause was found in
the clock plan, and the lead and the repair settings were changed. Every run below starts from the same
placement of the RTL at 0955b42, on 4 threads, and goes to the extracted final database.

Where the buffers were
----------------------

Every SRAM input was followed back through the hold cells in front of it.

.. list-table::
   :header-rows: 1

   * - Pin class
     - Pins
     - Hold buffers, first base
   * - ``A_DIN``
     - 512
     - 3,103 (up to 8 on one pin)
   * - ``A_ADDR``, ``A_WEN``, ``A_MEN``, ``A_REN``
     - 104
     - 0
   * - Tied pins (``A_BM``, BIST, ``A_DLY``)
     - 1,160
     - 0

Every chain is on a data input. The address passes through a selection and a buffer on its way to
the pin, which gives it enough delay. The data input is driven straight from the bank's ``sum``
register, with no logic between.

Cause
-----

Timing the tree before any repair (the same placement, ``report_checks -path_delay min`` to
``A_DIN``) showed three things.

- The SRAM data inputs need 0.87 to 0.94 ns of hold at the slow corner and 0.34 to 0.37 ns at the
  fast one. The clock-to-output of the ``sum`` register is 0.35 to 0.39 ns and 0.15 to 0.16 ns.
- The lead of 0.5 ns was measured against the mean of all bank registers. The ``sum`` registers sit
  behind the write clock gate and three more buffer levels, so the SRAM clock led them by only
  0.29 ns at the slow corner and 0.14 ns at the fast one. Slack was -0.14 to -0.26 ns (slow) and
  -0.04 to -0.09 ns (fast), before the repair margin of 0.1 ns.
- Delay cells were barred for the whole flow, so each pin got a chain of four to six ``buf_1`` to
  fill 0.36 ns at the slow corner and 0.19 ns at the fast one.

Fix
---

- The lead is now measured against the registers that drive the data inputs, and set to 0.8 ns
  (tolerance 0.15 ns). Taps that early lie up to 800 um from some SRAMs (the reach was 400 um;
  at 400 um one SRAM reached only 0.59 ns).
- Hold repair may use delay cells. They stay barred in setup repair and everywhere else.

A lead of 0.8 ns alone (no delay cells) left 1,941 buffers at global route, because the same lead is
only 0.22 to 0.35 ns at the fast corner. Both changes together give about one delay cell per data
input.

Figures
-------

Final databases, extracted, at the slow corner unless named. Power is the flow's own estimate from
default activity at the slow corner, not the sign-off workload figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Lead 0.5 ns over the bank mean, buffers only
     - Lead 0.8 ns over the data registers, delay cells
   * - Hold cells, total
     - 2,906
     - 671
   * - Into ``A_DIN``
     - 2,804 (351 per SRAM)
     - 603 (75 per SRAM)
   * - Kinds
     - 2,433 ``buf_1``, 350 ``buf_2``, 123 ``buf_4``
     - 478 delay cells, 193 buffers
   * - Hold cell area
     - 22,618 um2
     - 8,818 um2
   * - Standard-cell area
     - 937,188 um2
     - 924,379 um2
   * - Combinational power (estimate)
     - 8.13 mW
     - 8.08 mW
   * - Setup slack ``clk_acq`` (the SRAM read path)
     - +2.153 ns
     - +2.291 ns
   * - Setup slack into ``A_DIN``, ``A_ADDR``
     - +8.738 ns, +4.737 ns
     - +8.539 ns, +4.446 ns
   * - Hold slack, slow and fast
     - +0.132 ns, +0.061 ns
     - +0.190 ns, +0.074 ns
   * - SRAM lead over the data registers, slow and fast
     - 0.29 ns, 0.14 ns (before repair)
     - 0.69 to 0.85 ns, 0.29 to 0.35 ns

The write side's setup into the SRAM loses 0.2 to 0.3 ns of its wide margin, and the read path,
which binds, gains 0.14 ns. The first base (old RTL) had 3,265 hold cells and hold slack of
+0.073 ns (fast) at sign-off.

Not checked here: the sign-off command's own hold figure for the new base, which the closing run
gives (``runs/signoff-close.rst``).
