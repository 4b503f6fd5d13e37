Design review
=============

The plan was reviewed before any design work, by reading and by small cycle models of concrete
cases. A second reading of the plan added cases S1 to S4. Each row gives the failing case, its
severity, what was changed, and the test or run that covers it. "Open" in the last column means the
covering test or run has not passed yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Credit loop of 7 to 9 cycles against four entries per bank. At N = 16 the four credits are
       out after sends at cycles 0, 2, 4 and 6, the count reads zero and the registered ready
       drops. About 18 to 33% of cycles stall in the base, 40% under the B stall rule.
     - high
     - Loop written stage by stage (L = 7 or 8). Streaming needs L <= 2D - 2 in the base and
       L <= 2D - 4 under the B rule, so depth 6 or more. Depth chosen by cell count among those.
     - Cycle model (``make model``). Bench runs ``workload`` (``stall_cycles`` = 0 over 2,048
       columns) and ``short_stream`` (N = 16 and 17, no stalled cycle). Both pass.
   * - R2
     - The last column of a record closed on the next beat, which is the next record's header, so
       column 511 of a 512-column record never got hits.
     - medium
     - A column closes on the beat that holds its N-th sample (prefix of 1 to 8 samples).
     - Bench run ``records``: full 512-column records at N = 16 and 17, column 511 checked. Passes.
   * - R3
     - A sticky saturation flag fed by 512 lane carries in four channels needs at least 170
       four-input gates, against about 24 scattered spare gates per channel.
     - high
     - Flag set when a swept word holds 255 in any lane, at the readout hub. Dense spare cluster of
       at least 70 gate equivalents beside the hub. The reserved status bit is a tie cell.
     - Hub cluster of 72 gate equivalents and 6 flops placed, checked by
       ``scripts/check_floorplan.tcl``. Revision B's bench run ``stepping_b`` (``make bench-b``)
       checks the flag in its parts Lanes and banks, Read meets set and Resets. Passes.
   * - R4
     - ``rst_acq_n`` alone zeroed only the write pointer, so the display side sent stale words
       with stale ``out_last`` and ``out_reply``.
     - high
     - The FIFO resets as one unit from either reset. Each side holds its pointer at zero until
       both domains are out of reset.
     - Bench runs ``acq_reset`` and ``both_reset``: 40 cuts each at 320 ns, stepped by 1 ns.
       Pass, also from random start states in the four-state simulator.
   * - R5
     - ``rst_disp_n`` asserted asynchronously into running acquisition logic could change a bank's
       address inside the SRAM's hold window, and late words could enter a freshly reset FIFO.
     - high
     - The display reset is a synchronous request in ``clk_acq``. The sweep stops, issued reads
       finish and their words are dropped, then the FIFO write side resets.
     - Bench run ``disp_reset`` (40 cuts at 320 ns, mid-sweep). Sign-off crossings check. Both
       pass.
   * - R6
     - With ``out_ready`` low, a sweep that looked only at the FIFO's free slots issued more
       read-and-clears than it had room for, and cleared words were lost.
     - medium
     - FIFO room is reserved at issue.
     - Bench run ``sweep_stream``: sweeps under random back-pressure while records stream. Passes.
   * - R7
     - Extra register stages on one channel only made words from two banks reach the hub in one
       cycle, so words were lost or reordered.
     - high
     - The same number of register stages on every bank-to-hub path.
     - Order and count checks on every sweep of every run. The routed tree meets timing
       (``clk_acq`` setup slack +2.17 ns, ``runs/route-first.rst``).
   * - R8
     - A 140 um spare grid leaves cells 99 um from the nearest group, and legalization moves groups
       by 2 um. One row in a channel leaves cells 109 to 122 um away.
     - medium
     - 120 um grid over the logic band, two rows per channel, every placed cell checked.
     - ``make check-floorplan`` (farthest cell 87.6 um), and ``make check-floorplan-bad``, which
       fails on a 200 um lattice as it should.
   * - S1
     - ``rst_acq_n`` alone reached the display domain through a reset synchronizer that asserts
       asynchronously, so the output stage could sample a changing pointer, and the cut frame had
       no end mark.
     - high
     - In ``clk_disp`` the acquisition reset is a synchronized request. Pops stop, a beat already
       offered stays until taken, and an end marker closes a cut frame.
     - Bench run ``acq_reset``, which checks the held beat and the end marker. Passes.
   * - S2
     - A register reply could take a FIFO slot reserved for a raster word already cleared, or meet
       a raster word at the hub in the same cycle.
     - high
     - A reply reserves a slot from the same count as the sweep and has its own issue slot.
     - Bench run ``sweep_stream``, with register reads during a 200-cycle display stall. Passes.
   * - S3
     - ``REG_READ`` and ``SWEEP_START`` accepted during a display reset had no defined outcome.
     - medium
     - Both wait at the input, with ``rec_ready`` low behind them, until the readout runs again.
     - Bench run ``disp_reset``, with a read and a sweep start sent during the reset, and 18
       trials of a sweep start taken around the reset's fall. Passes.
   * - S4
     - The B stall rule's "readout holds a bank port" could be read as "a sweep is active", which
       blocks records for the whole sweep.
     - medium
     - Defined as the time from a read-and-clear's issue to its SRAM write.
     - Revision B's bench run ``stepping_b`` (``make bench-b``), part Hold term: ``out_ready``
       falls mid-sweep, ``rec_ready`` must rise within 40 cycles and records must then stream for
       400 cycles. Passes.

The protocol models found three faults in the first-cut coalescer rules before the RTL was written.
A merged word never returned its credit, and a merge in the cycle of its entry's read issue, or of
its write, was lost. The RTL returns a merged word's credit at once and keeps both merges, and the
bench run ``murphi`` replays each case (``tests/cases/murphi_*.txt``).
