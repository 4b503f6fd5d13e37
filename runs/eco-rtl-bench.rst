Revision B patches on the base bench
====================================

``eco/stall.patch``, ``eco/flag.patch`` and both in order were applied to copies of the RTL
(``make eco-rtl``, into ``build/eco/rtl_stall``, ``rtl_flag`` and ``rtl_b``), and the eleven runs of
the base testbench ran on each copy, with the simulator at zero delay as ``make bench`` does. The bench
is written for the base, so it expects ``REVISION`` to read 0xA0 and knows nothing of the stall
terms. A second pass ran the flag and combined copies against a scratch copy of the reference model
whose ``REVISION_VALUE`` reads 0xB0. That copy is not committed.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Run
     - stall
     - flag (model 0xB0)
     - both (model 0xB0)
   * - workload, records, merge
     - pass
     - pass
     - pass
   * - sweep_stream
     - fail, see below
     - pass
     - fail, see below
   * - acq_reset, disp_reset, both_reset
     - pass
     - pass
     - pass
   * - murphi, random, tall_spans, short_stream
     - pass
     - pass
     - pass

Against the unchanged model, every run of the flag and combined copies that reads ``REVISION``
fails on that value alone, for example::

    reply tag 06: expected address 02 value 000000a0 (mask ffffffff), got 06020000000000b0

No other reply, raster word or end marker differed in any run, and no ``STATUS`` reply differed.

The sweep_stream run fails under the new stall rule on a count of its own plan, not on data::

    sweep_stream: 1 SWEEP_START ignored during sweeps, 20 reads among the records
    BENCH FAIL ... bench: 1 SWEEP_START ignored, 2 planned

The run sends a second ``SWEEP_START`` 600 words into each sweep and expects it to be ignored. Under
the hold term ``rec_ready`` is low in most cycles of a sweep, so in the second frame that header is
taken only after the sweep has ended, and it starts a sweep. This is the slower record stream that
the specification states for revision B. The base bench passes all eleven runs on the base RTL.

The short-record runs streamed without a stalled cycle under the new rule::

    N = 16 stream, second parity: 512 cycles, 256 columns, 0 stalled cycles
    one- to three-column records at column 511, N = 16: 764 cycles, 282 columns, 0 stalled cycles

Not checked
-----------

The bench has no run of its own for revision B yet: no check of ``rec_ready`` cycle by cycle against
the stall terms, of the saturation flag, or of a ``STATUS`` read in the cycle a saturated word reaches
the hub.
