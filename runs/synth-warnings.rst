Selections in front of clears and synchronizers
===============================================

Synthesis of the frozen RTL (commit 7cf8015) warned once that a selection in front of a set, a
clear or the first register of a synchronizer was built of gates, since no selection cell of that
size was allowed, and that such a selection can pulse when its select and an arm change together.
The warning names no instance, so it was traced by hand.

Where
-----

Both cases come from one line of ``rast_reset_sync``, which chose the tester's reset pin in scan
mode and the synchronizer's ``released`` register otherwise.

.. list-table::
   :header-rows: 1

   * - Instance
     - Selection feeds
     - Select
   * - ``u_acq_reset``
     - The asynchronous clear of every ``clk_acq`` register, and the first stage of
       ``u_acq_request`` (in ``clk_disp``)
     - ``scan_mode``
   * - ``u_disp_reset``
     - The asynchronous clear of every ``clk_disp`` register, and the first stage of
       ``u_display_request`` (in ``clk_acq``)
     - ``scan_mode``

The select is the static test-mode input, so the clears may keep a selection, but as one cell
that cannot pulse. The request synchronizers, however, sampled the selection's output, which is
logic of the source domain in front of a first stage.

Fix
---

Commit 0955b42 changes the RTL after the freeze for this reason alone:

- The selection is one ``sg13g2_mux2_1`` behind a new wrapper, ``rast_test_mux``, inside each
  reset synchronizer.
- Each request synchronizer now samples the other domain's ``released`` register straight, through
  a new output ``running``. In functional mode (``scan_mode`` = 0) the value is the same as before.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Before (7cf8015)
     - After (0955b42)
   * - Selection warning
     - 1
     - none
   * - Cells
     - 33,620
     - 33,645
   * - Registers
     - 8,731
     - 8,731
   * - Estimated slack at 10 ns
     - 0.06 ns
     - 0.03 ns

The new synthesis adds one warning: in runs from power-up, before any reset, the cells give an
unknown value at ``out_last`` and one more output where the RTL has a value, because both arms of a
choice agree while its select (from ``u_acq_request``) is still unknown. It concerns the state
before the first reset only. The four-state reset check (``make check-reset-x``) judges the outputs
after reset.

The bench passes all eleven runs on the new RTL. Equivalence of the placed netlist, coverage and
the mutant check were rerun on it; their results are in the run table and ``runs/signoff-close.rst``.
