Coldwater-RAST interface
========================

The rasterizer takes records of eight 8-bit samples per beat on ``clk_acq``, reduces each display
column to a span of rows, adds one hit to every row of the span in a 512 x 128 raster of 8-bit
saturating counters, and sends the raster out, read and cleared, on ``clk_disp``. Configuration
packets travel in header beats of the record stream, and register replies come back on the readout
stream. This note gives what is seen at the ports and in the registers. The plan
(``doc/plan.rst``) gives how it is built.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 14 6 6 10 64

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_acq``
     - in
     - 1
     -
     - Acquisition clock, 100 MHz.
   * - ``rst_acq_n``
     - in
     - 1
     -
     - Acquisition reset, active low, asynchronous assertion.
   * - ``clk_disp``
     - in
     - 1
     -
     - Display clock, 75 MHz, asynchronous to ``clk_acq``.
   * - ``rst_disp_n``
     - in
     - 1
     -
     - Display reset, active low, asynchronous assertion.
   * - ``rec_valid``
     - in
     - 1
     - clk_acq
     - A record beat is offered.
   * - ``rec_ready``
     - out
     - 1
     - clk_acq
     - The block takes the beat. Driven straight from a flip-flop.
   * - ``rec_header``
     - in
     - 1
     - clk_acq
     - The beat is a header (configuration packet), not samples.
   * - ``rec_data``
     - in
     - 64
     - clk_acq
     - Samples: sample *i* in bits 8i+7:8i, sample 0 the oldest. Header: see below.
   * - ``out_valid``
     - out
     - 1
     - clk_disp
     - A readout beat is offered.
   * - ``out_ready``
     - in
     - 1
     - clk_disp
     - The display link takes the beat.
   * - ``out_data``
     - out
     - 64
     - clk_disp
     - Raster word, register reply or end marker.
   * - ``out_reply``
     - out
     - 1
     - clk_disp
     - 1 for a register reply or an end marker.
   * - ``out_last``
     - out
     - 1
     - clk_disp
     - 1 for the last raster word of a sweep, and for an end marker.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable. 0 in functional operation.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode: resets come straight from the pins, clock gates follow ``scan_en``. 0 in
       functional operation.
   * - ``scan_in``
     - in
     - 8
     -
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk_acq``, chain 7 by ``clk_disp``.
   * - ``scan_out``
     - out
     - 8
     -
     - Scan chain outputs. Low until the chains are stitched in the layout.

A transfer takes place on a rising clock edge where valid and ready are both high. ``rec_valid`` may
fall again before its beat is taken. An offered ``out_`` beat stays unchanged until it is taken,
unless ``rst_disp_n`` removes it. Neither port takes a transfer while the logic behind it is in
reset: ``rec_ready`` is low while the acquisition domain is in reset or clearing the raster, and
``out_valid`` is low while the display domain is in reset.

Record stream
-------------

Sample beats
~~~~~~~~~~~~

A beat with ``rec_header`` low carries eight samples. Each sample maps to a raster row,
``row = sample[7:1]`` (0 to 127). The samples of a record fill columns in order, N samples to a
column, where N is the decimation ratio. Column boundaries may fall anywhere in a beat.

- A record starts with a ``RECORD_START`` header, which sets the column to the packet's start column
  and drops any partly filled column. After ``rst_acq_n`` the block behaves as if a
  ``RECORD_START`` to column 0 had been received.
- A column closes on the beat that holds its N-th sample. Its span is then added to the raster.
  A column that a record leaves partly filled is never added.
- The column number advances by one for each closed column and wraps from 511 to 0.
- N is taken from the ``RATIO`` register when the ``RECORD_START`` (or the reset) is accepted. A
  ``RATIO`` write in the middle of a record applies from the next record.

Spans
~~~~~

For a closed column with minimum row ``lo_c`` and maximum row ``hi_c`` over its N samples, and with
``last_p`` the row of the last sample of the column before it in the same record:

- the first column of a record covers rows ``lo_c`` to ``hi_c``;
- every later column covers rows ``min(lo_c, last_p)`` to ``max(hi_c, last_p)``.

Each counter of the column in the covered rows is incremented by one. A counter at 255 stays at
255 until it is read and cleared.

Header beats
~~~~~~~~~~~~

A beat with ``rec_header`` high carries one packet. Bits 63:56 hold the opcode. Unlisted opcodes
and unlisted bits are ignored. Header beats between the sample beats of one column do not change
the column's state, except ``RECORD_START``.

.. list-table::
   :header-rows: 1
   :widths: 8 18 74

   * - Opcode
     - Packet
     - Fields and action
   * - 0x01
     - ``REG_WRITE``
     - Register address in 47:40, data in 31:0. Writes the register.
   * - 0x02
     - ``REG_READ``
     - Register address in 47:40, tag in 39:32. Sends a reply on the readout stream.
   * - 0x03
     - ``RECORD_START``
     - Start column in 8:0. Starts a record.
   * - 0x04
     - ``SWEEP_START``
     - Starts a read-and-clear sweep of the raster. Ignored while a sweep is running.

A ``SWEEP_START`` also waits until every column closed before it has reached the raster, so that
the sweep sees all of them. ``rec_ready`` is low while it waits. ``REG_READ`` and ``SWEEP_START`` need the readout path. While the display domain is in reset, or
its FIFO is being flushed, such a header is held at the input: it is taken, up to two more beats are
taken behind it and wait behind it in order, ``rec_ready`` then stays low, and the header acts once
the readout path is running again. A ``REG_READ`` also waits at the input, with ``rec_ready`` low
behind it, while the readout FIFO has no free slot for its reply, so a display link that stops
taking beats stops the record stream at the next ``REG_READ``. ``REG_WRITE`` and ``RECORD_START``
act at once unless they wait behind such a header.

Registers
---------

Addresses not listed read as zero. Writes to read-only or unlisted addresses are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 14 58

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``RATIO``
     - RW
     - 16
     - Bits 15:0: samples per column, N. A value below 16 is stored as 16. Bits 31:16 read zero.
   * - 0x01
     - ``STATUS``
     - RO
     - 0
     - See the status bits below.
   * - 0x02
     - ``REVISION``
     - RO
     - 0x000000A0
     - Bits 7:4 the stepping (0xA for the base, 0xB for revision B), bits 3:0 zero. Driven by tie
       cells.

.. list-table:: STATUS bits
   :header-rows: 1
   :widths: 8 18 74

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``SWEEP_ACTIVE``
     - A sweep is running.
   * - 1
     - ``SWEEP_ABORTED``
     - A display reset stopped a sweep. Sticky, cleared by a read of ``STATUS``.
   * - 2
     - ``FIFO_FLUSHED``
     - A display reset discarded readout words or replies. Sticky, cleared by a read of
       ``STATUS``.
   * - 8
     - ``SATURATED``
     - Base: reserved, reads zero. Revision B: a swept word held 255 in some lane. Sticky, cleared
       by a read of ``STATUS`` (see Revision B).

A ``SWEEP_ABORTED`` or ``FIFO_FLUSHED`` that is set in the same cycle as the read that clears it
reads as set and stays set (for ``SATURATED`` see Revision B). A read of ``STATUS`` clears the
sticky bits when it acts, also when a display reset then discards its reply (``FIFO_FLUSHED``
reports that loss).

Readout stream
--------------

Raster words
~~~~~~~~~~~~

A sweep sends 8,192 raster words in raster order: column 0 to 511, and within each column row group
0 to 15. Lane *i* of the word for column *c* and group *g* (``out_data`` bits 8i+7:8i) is the
counter of row 8g + i. Each counter is cleared as it is read. ``out_reply`` is 0 on raster words,
and ``out_last`` is 1 on word 8,191 only.

Replies
~~~~~~~

A reply has ``out_reply`` = 1 and ``out_last`` = 0. ``out_data`` holds the tag in 63:56, the register
address in 55:48, zero in 47:32 and the register value in 31:0. Replies leave in the order of their
requests. Between replies and raster words the order is free: a reply may come before or after
words of a sweep that was running when it was requested.

End marker
~~~~~~~~~~

An end marker has ``out_reply`` = 1, ``out_last`` = 1 and ``out_data`` = 0. It follows a sweep that
``rst_acq_n`` cuts whenever the link receives at least one word of that sweep and not its last, a
word still offered at the cut counting once it is taken (see Resets). A frame is therefore always
closed by ``out_last``.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - A hit to a word that has increments waiting or being written
     - The increments merge. Every hit is counted once.
   * - A sweep reads a word while hits to it are waiting or being written
     - Each such hit is counted exactly once, in this sweep or the next. Hits whose column closed
       before the ``SWEEP_START`` was accepted, with no record beat accepted during the sweep, are
       all in this sweep.
   * - ``SWEEP_START`` during a sweep
     - Ignored if a sweep is running when the ``SWEEP_START`` acts, after its wait for the raster.
       A sweep has ended, for this and for ``SWEEP_ACTIVE``, once its last word has entered the
       readout FIFO, while up to 16 of its words may still wait to leave.
   * - ``REG_WRITE`` of ``RATIO`` in the middle of a record
     - The running record keeps its N. The new value applies from the next ``RECORD_START``.
   * - A header beat between two sample beats of one column
     - The column continues across it, unless the header is ``RECORD_START``.
   * - ``RATIO`` written below 16
     - Stored and used as 16.
   * - A counter at 255 gets another hit
     - It stays at 255.
   * - The column number passes 511
     - It wraps to column 0, and a span joins across the wrap like any other.
   * - ``REG_READ`` of ``STATUS`` while a sticky bit is being set
     - See Registers.
   * - Two ``REG_READ`` headers in a row
     - Two replies, in order.

Throughput
----------

With N of 16 or more and spans of up to 57 rows, records stream with ``rec_ready`` held high while
the readout is idle. A longer span takes up to two cycles in some banks and may lower ``rec_ready``.
A sweep takes a bank port for each word and may lower ``rec_ready`` while it runs. A sweep sends at
most one word per ``clk_disp`` cycle.

Sweep rate
~~~~~~~~~~

A sweep issues one read-and-clear every two ``clk_acq`` cycles, which is the read-slot rate of a
bank, and its words reach the FIFO with one constant latency. With ``out_ready`` held high they
therefore leave one every two ``clk_acq`` cycles, each at the first ``clk_disp`` edge that finds it
in the output stage. This needs a ``clk_disp`` period shorter than two ``clk_acq`` periods, which
the range of periods under Release keeps. At the nominal clocks ``out_valid`` is low in about one
``clk_disp`` cycle of three during a sweep, never in two cycles in a row.

A read-and-clear goes ahead of the coalescer at every bank port, so record traffic does not slow a
sweep. The one exception is a word that has a read-modify-write of its own in flight when the sweep
reaches it, which waits for one read slot. The figures below hold for a sweep in which no header is
taken after its ``SWEEP_START`` and no hit lands on a word while the sweep reads it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Sweep with ``out_ready`` held high
     - Figure
   * - Time between two raster words issued
     - 2 ``clk_acq`` cycles (20 ns at 100 MHz)
   * - First raster word out to word 8,191 out
     - 8,191 such intervals (163.82 us at 100 MHz), within one ``clk_disp`` period

Bursts of tall spans
~~~~~~~~~~~~~~~~~~~~

The coalescer depth D sets how long a burst of tall spans runs before the banks' credits hold it.
Short records with spans of up to 57 rows never wait on credits, however many there are, because
a bank then gets at most one word every two cycles and has at most three credits out (the plan's
credit loop). A span over more than eight row groups (every span of more than 64 rows, and a span of
58 to 64 rows that starts late in its group) needs two expander cycles and two words in some banks,
and the front end holds for one of those cycles. Full-height columns at N = 16 therefore pass the
expander one every three cycles at best, with two words for every bank, while a bank retires one word
every two cycles.

The credits of a bank are counted along the plan's credit loop. Its first credit comes back L = 6 or 7
cycles after its first word, and one more every two cycles after that. From a count of D = 7 the
18th word finds no credit when L is 6, and the 16th when L is 7. The expander thus waits for credits
at the second word of the ninth or the eighth tall column of a burst that starts from an idle block.
Each entry of depth moves that point by two columns. A few columns are still in the front end when
the expander waits, so the record port shows the wait later.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Record of full-height columns at N = 16, from an idle block, ``rec_valid`` held high
     - Cycles with ``rec_ready`` low while it is taken
   * - 10 columns
     - At most 6, all of them holds of the expander for two-cycle spans
   * - 12 columns
     - More than 9, the expander's 9 holds and waits for credits

Resets
------

Both resets assert asynchronously and are released through synchronizers. Each must stay low for
at least 320 ns with both clocks running, which is 32 ``clk_acq`` and 24 ``clk_disp`` cycles at the
nominal clocks and at least 32 and 21 cycles over the range of periods under Release. The longest
need is the display reset's flush, and the figure keeps more than twice its margin at every period
of that range:

.. list-table::
   :header-rows: 1

   * - Reset
     - What it must clear
     - Need
   * - ``rst_disp_n``
     - Request synchronizer into ``clk_acq`` (3 cycles), return of reads already issued (7),
       FIFO write-side clear (2), all before the display side reads the write pointer again
     - 12 ``clk_acq`` cycles, 96 to 120 ns
   * - ``rst_acq_n``
     - Request synchronizer into ``clk_disp`` (3 cycles) before the cleared pointer arrives
     - 3 ``clk_disp`` cycles, 33 to 45 ns

The raster clear after ``rst_acq_n`` (1,024 cycles) follows the release and is not part of the
minimum length.

``rst_acq_n`` alone:

- The acquisition domain resets at once: ``rec_ready`` falls, registers return to their reset
  values and any sweep stops. Words and replies in the FIFO are discarded.
- The display domain stops taking words from the FIFO. A beat already offered on ``out_`` stays
  offered until ``out_ready`` takes it. If the link receives at least one word of the cut sweep and
  not its last, this offered beat included, an end marker follows.
- After the release the block writes zero to every raster counter (1,024 ``clk_acq`` cycles per
  bank, all banks at once), and ``rec_ready`` rises when that is done.

``rst_disp_n`` alone:

- The display domain resets at once: ``out_valid`` falls.
- The acquisition domain sees the reset through a synchronizer, as a request. A running sweep stops
  issuing reads, the reads already issued finish their writes, and their words are dropped. Then the
  FIFO is flushed. ``SWEEP_ABORTED`` is set if a sweep was running, ``FIFO_FLUSHED`` if any word or
  reply was discarded. ``FIFO_FLUSHED`` can also be set with nothing discarded when the link took the
  last beat less than two ``clk_acq`` periods before ``rst_disp_n`` fell, since the acquisition
  domain judges the FIFO by a release pointer that crosses back through three stages, and the reset
  clears it.
- Records keep streaming. Words that the stopped sweep did not reach keep their counts and are sent
  by the next sweep.
- ``REG_READ`` and ``SWEEP_START`` are held at the input until the FIFO runs again. The acquisition
  domain sees the reset three ``clk_acq`` edges after it falls, so a ``REG_READ`` taken in that
  window may act at once. Its reply is then discarded with the FIFO, and ``FIFO_FLUSHED`` is set.
  A ``SWEEP_START`` that has not acted when the acquisition domain sees the reset is held, whether
  it was taken in that window or taken before the fall and still waits behind earlier beats, such as
  a ``REG_READ`` that waits for its reply slot, or for hits to reach the raster. One that has acted
  starts a sweep that the flush stops, with ``SWEEP_ABORTED`` set and the words it had cleared and
  not sent lost, which sets ``FIFO_FLUSHED``.

Both together act as ``rst_acq_n`` alone, with the display side reset as well, so no end marker is
sent.

Release
~~~~~~~

Edges are counted from a reset's release, the first edge after it being edge 1. Each reset
synchronizer releases its domain at its second edge. Below, T\ :sub:`acq` and T\ :sub:`disp` are
the periods of ``clk_acq`` and ``clk_disp``, and floor and ceil round down and up to a whole edge. A
figure whose path stays in one domain is exact. A figure whose path crosses to the other clock
depends on the phase between the clocks and on the ratio of their periods, and is given as a range
in both periods.

.. list-table::
   :header-rows: 1
   :widths: 20 24 30 13 13

   * - Released
     - Port
     - Rises at
     - 10.0 and 13.333 ns
     - 8.0 and 13.333 ns
   * - ``rst_acq_n``, alone or together with ``rst_disp_n``
     - ``rec_ready``
     - ``clk_acq`` edge 1,027
     - 1,027
     - 1,027
   * - ``rst_acq_n``, alone or together with ``rst_disp_n``
     - ``out_valid`` for the reply to a ``REG_READ`` offered from the first cycle
     - ``clk_disp`` edge floor(1,034 T\ :sub:`acq` / T\ :sub:`disp`) + 4 to
       ceil(1,035 T\ :sub:`acq` / T\ :sub:`disp`) + 4
     - 779 to 781
     - 624 to 626
   * - ``rst_disp_n`` alone
     - ``rec_ready`` behind a ``REG_READ`` held by the reset
     - ``clk_acq`` edge floor(T\ :sub:`disp` / T\ :sub:`acq`) + 4 to
       ceil(2 T\ :sub:`disp` / T\ :sub:`acq`) + 4
     - 5 to 7
     - 5 to 8
   * - ``rst_disp_n`` alone
     - ``out_valid`` for that ``REG_READ``'s reply
     - ``clk_disp`` edge floor(8 T\ :sub:`acq` / T\ :sub:`disp`) + 6 to
       floor(9 T\ :sub:`acq` / T\ :sub:`disp`) + 6
     - 12
     - 10 to 11

After ``rst_acq_n`` the banks write the raster from ``clk_acq`` edge 3 to edge 1,026, one word each
per edge, and ``rec_ready`` rises at the next edge. A ``REG_READ`` offered then is taken at edge
1,028, reaches the readout at edge 1,030 and is written into the FIFO at edge 1,035. That edge lies
more than 1,034 and at most 1,035 ``clk_acq`` periods after the release. The FIFO's write pointer
reaches the display side through two synchronizer stages and one more register, so ``out_valid``
rises at the fourth ``clk_disp`` edge after the write. The display side is running by then, since
its own release and the acquisition domain's release reach it within a few ``clk_disp`` cycles.

After ``rst_disp_n`` the display domain is released at ``clk_disp`` edge 2, more than one and at most
two ``clk_disp`` periods after the release. That state reaches ``clk_acq`` through a two-stage
synchronizer, whose first stage takes it at the first ``clk_acq`` edge after ``clk_disp`` edge 2.
The readout runs from the edge after the second stage, takes the held ``REG_READ`` one edge later
(``rec_ready`` rises at that edge, the third after the first stage) and writes the reply into the
FIFO five edges after that. The write therefore comes more than 8 and at most 9 ``clk_acq`` periods
after ``clk_disp`` edge 2, and ``out_valid`` rises at the fourth ``clk_disp`` edge after it.

The ranges are the extremes over every phase between the clocks. An edge that comes at the same
instant as the change it would sample takes the old value, as in a simulation without delays, so
the bounds count such an edge as coming before the change. At the nominal periods eight
``clk_acq`` periods exceed six ``clk_disp`` periods by 2 ps, so the reply after ``rst_disp_n``
rises at edge 12 in every phase. With a ``clk_disp`` period a little longer than 13.333 ns the
write can land before edge 8, and the lower bound falls to edge 11.

A synchronizer whose input changes inside its first stage's sampling window may take one edge more
of its receiving clock, so in silicon each crossing on a path can add one edge to the upper bound.
The reply after ``rst_acq_n`` crosses once and may then rise as late as
ceil(1,035 T\ :sub:`acq` / T\ :sub:`disp`) + 5, and ``rec_ready`` after ``rst_disp_n`` crosses once
and may rise as late as ceil(2 T\ :sub:`disp` / T\ :sub:`acq`) + 5. The reply after ``rst_disp_n``
crosses twice. One more ``clk_acq`` edge delays its write by one period, so it may rise as late as
floor(10 T\ :sub:`acq` / T\ :sub:`disp`) + 7. The lower bounds do not move.

Range of periods
~~~~~~~~~~~~~~~~

The release figures, the reset's minimum length and the sweep rate hold for T\ :sub:`acq` from 8.0
to 10.0 ns and T\ :sub:`disp` from 11.111 to 15.0 ns, at any pair of periods in that range and in
any phase between the clocks.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - End
     - Reason
   * - T\ :sub:`acq` 10.0 ns
     - The base grade. A slower ``clk_acq`` takes records of eight samples per beat below 800 MS/s.
   * - T\ :sub:`acq` 8.0 ns
     - The 125 MHz grade (one gigasample per second), ``rast_125``, whose views are timed at 8.0 ns.
       The base's and revision B's views are timed at 10.0 ns only.
   * - T\ :sub:`disp` 15.0 ns
     - A sweep issues one word every two ``clk_acq`` cycles and the display sends at most one per
       ``clk_disp`` cycle, so the display must drain one word every two ``clk_acq`` cycles for the
       sweep rate to hold. That bounds T\ :sub:`disp` from above by 2 T\ :sub:`acq`, which is
       16.0 ns at the 125 MHz grade. 15.0 ns leaves 6% of it for the drift of both oscillators.
   * - T\ :sub:`disp` 11.111 ns
     - Timing of the display domain. Its worst ``clk_disp`` path has +3.655 ns of slack at 13.333 ns
       in the released layout, so about +1.4 ns at 11.111 ns (an estimate, since the views are
       timed at 13.333 ns only). The release bounds themselves need no lower end.

Revision B
----------

Revision B is a metal-only stepping of the same block. Ports, packets, the raster and the readout
stream are unchanged. It differs from the base in three points, and everything not named here
behaves as above.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Item
     - Base
     - Revision B
   * - ``REVISION``
     - 0x000000A0
     - 0x000000B0
   * - ``STATUS`` bit 8
     - Reads zero
     - ``SATURATED``, sticky
   * - ``rec_ready``
     - Falls when a bank has no free entry
     - Also falls when a bank has one free entry, and while the readout holds a bank port

Saturation flag
~~~~~~~~~~~~~~~

``SATURATED`` is set by a raster word that a sweep reads with 255 in any of its eight lanes. It is
set when that word reaches the readout hub, so a word that a display reset's flush later drops has
still set it. Replies and end markers never set it. A counter at 255 keeps that value until it is
read, so every saturation that took place before a sweep is seen by that sweep.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``REG_READ`` of ``STATUS``
     - The reply shows the flag, and the flag is cleared.
   * - A saturating word reaches the hub in the cycle in which a ``REG_READ`` of ``STATUS`` is
       decoded
     - The reply shows the flag as it stood before that cycle, and the flag is set after it. The
       next read shows it set. No saturation is lost.
   * - ``rst_acq_n``
     - The flag is cleared with the acquisition domain.
   * - ``rst_disp_n`` alone
     - The flag keeps its value. Words that the stopped sweep read before the flush still set it.

Stall rule
~~~~~~~~~~

``rec_ready`` falls, registered, for every reason of the base, and also when any bank's coalescer
has one free entry left, or while the readout holds a bank port. The readout holds a port from the
issue of a read-and-clear to the SRAM write of its zero. Waiting for room in the FIFO is not a hold.
``doc/plan.rst`` gives both terms in cycles.

- With N of 16 or more and spans of up to 57 rows, records still stream with ``rec_ready`` held high
  while the readout is idle.
- While a sweep issues reads, ``rec_ready`` is low in most cycles, so records stream slowly.
- When ``out_ready`` stays low in the middle of a sweep, the sweep stops issuing once the FIFO's
  reservations are full. ``rec_ready`` rises again once the last issued read-and-clear has written,
  and records stream until the sweep resumes.
- Records queued beside a sweep are taken within 400 ``clk_acq`` cycles of its last word, in the bench's
  run of up to 40 queued beats.
- A burst of tall spans meets the credit term two columns earlier than the base meets its credit
  wait, since one entry of depth moves that point by two columns. Full-height columns at N = 16
  from an idle block are taken with only the expander's holds (at most 6 cycles with ``rec_ready``
  low) up to 8 columns, and 10 columns wait for credits (more than 9 cycles low).
