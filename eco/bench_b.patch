diff --git a/model/rast_model.sv b/model/rast_model.sv
index a0e1243..89dbebb 100644
--- a/model/rast_model.sv
+++ b/model/rast_model.sv
@@ -16,8 +16,15 @@ package rast_model_pkg;
   localparam bit [7:0] ADDR_STATUS   = 8'h01;
   localparam bit [7:0] ADDR_REVISION = 8'h02;
 
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_00A0;
-  localparam int        RATIO_MIN      = 16;
+  localparam int RATIO_MIN = 16;
+
+  // steppings, as in bits 7:4 of REVISION
+  localparam int REVISION_BASE = 'hA;
+  localparam int REVISION_B    = 'hB;
+
+  // Words that may lie between the readout hub and out_data when a STATUS read is decoded: the
+  // FIFO's 16 reserved slots, the output stage and a margin for the decode.
+  localparam int SATURATION_WINDOW = 32;
 
   // TIMING FIGURES
   localparam int SWEEP_WORD_CYCLES   = 2;     // clk_acq cycles between the raster words of a sweep
@@ -67,6 +74,7 @@ package rast_model_pkg;
   localparam int TALL_BURST_STALLS   = 6;
   localparam int TALL_LONG_COLUMNS   = 12;    // also waits on credits
   localparam int TALL_LONG_HOLDS     = 9;
+  localparam int TALL_RESERVE_SHIFT  = 2;     // revision B keeps one entry in reserve, two columns earlier
 
   // Record port pace while the banks' credits last: cycles with rec_ready low a column of more than
   // eight row groups, with the expander's holds four cycles apart and then five or more
@@ -127,6 +135,13 @@ package rast_model_pkg;
     bit active_value;  // SWEEP_ACTIVE is set by the caller, which knows the timing
     bit active_known;
 
+    // REVISION B
+    int revision;
+    int saturated_state;
+    int sweep_position;     // words of the running sweep delivered so far
+    int saturation_end;     // delivered words below this may have reached the hub before or after the last STATUS read
+    bit saturation_racing;  // words that a display reset drops may still reach the hub; the caller clears it
+
     // RECORD STATE
     int n;
     int column;
@@ -142,9 +157,17 @@ package rast_model_pkg;
     longint hits_added;
 
     function new();
+      string stepping;
+      revision = REVISION_BASE;
+      if ($value$plusargs("revision=%s", stepping) && (stepping == "B" || stepping == "b"))
+        revision = REVISION_B;
       reset_acq();
     endfunction
 
+    function bit [31:0] revision_value();
+      return {24'h0, 4'(revision), 4'h0};
+    endfunction
+
     function void reset_acq();
       for (int i = 0; i < COUNTERS; i++) begin
         count[i] = 0;
@@ -160,6 +183,10 @@ package rast_model_pkg;
       flushed_state = STICKY_CLEAR;
       active_value = 0;
       active_known = 0;
+      saturated_state = STICKY_CLEAR;
+      sweep_position = 0;
+      saturation_end = 0;
+      saturation_racing = 0;
       column_lo = 0;
       column_hi = 0;
       last_row = 0;
@@ -267,7 +294,7 @@ package rast_model_pkg;
       reply.mask = 32'hFFFF_FFFF;
       case (addr)
         ADDR_RATIO: reply.value = 32'(ratio);
-        ADDR_REVISION: reply.value = REVISION_VALUE;
+        ADDR_REVISION: reply.value = revision_value();
         ADDR_STATUS: begin
           reply.value[0] = active_value;
           reply.mask[0] = active_known;
@@ -277,16 +304,65 @@ package rast_model_pkg;
           reply.mask[2] = (flushed_state != STICKY_UNKNOWN);
           aborted_state = STICKY_CLEAR;
           flushed_state = STICKY_CLEAR;
+          if (revision == REVISION_B)
+            read_saturated(reply);
         end
         default: reply.value = 0;
       endcase
       return reply;
     endfunction
 
+    // SATURATION FLAG
+    // A word delivered before the read was decoded reached the hub before it. A word within
+    // SATURATION_WINDOW of the sweep's position at the read may have reached the hub on either side
+    // of the decode, so the reply and the flag after it are known only if no such word can hold 255.
+    function bit may_saturate(int first, int last);
+      bit [63:0] low;
+      bit [63:0] high;
+      for (int w = first; w < last && w < WORDS; w++) begin
+        if (swept[w])
+          continue;
+        word_bounds(w, low, high);
+        for (int lane = 0; lane < LANES; lane++)
+          if (high[8*lane +: 8] == 8'd255)
+            return 1;
+      end
+      return 0;
+    endfunction
+
+    function void read_saturated(ref reply_t reply);
+      bit ahead;
+      ahead = window && may_saturate(sweep_position, sweep_position + SATURATION_WINDOW);
+      reply.value[8] = (saturated_state == STICKY_SET);
+      reply.mask[8] = (saturated_state == STICKY_SET) || (saturated_state == STICKY_CLEAR && !ahead);
+      if (saturation_racing && saturated_state != STICKY_CLEAR) begin
+        saturated_state = STICKY_UNKNOWN;
+      end else begin
+        saturated_state = STICKY_CLEAR;
+        saturation_end = window ? sweep_position + SATURATION_WINDOW : 0;
+      end
+    endfunction
+
+    function void word_saturated(int word, bit [63:0] data);
+      bit full;
+      full = 0;
+      for (int lane = 0; lane < LANES; lane++)
+        if (data[8*lane +: 8] == 8'd255)
+          full = 1;
+      if (!full)
+        return;
+      if (word >= saturation_end)
+        saturated_state = STICKY_SET;
+      else if (saturated_state != STICKY_SET)
+        saturated_state = STICKY_UNKNOWN;
+    endfunction
+
     // SWEEPS
     function void sweep_begin();
       window = 1;
       window_beat = 0;
+      sweep_position = 0;
+      saturation_end = 0;
       for (int w = 0; w < WORDS; w++)
         swept[w] = 0;
     endfunction
@@ -354,19 +430,29 @@ package rast_model_pkg;
         lost[index] = pend_taken_max - pend_taken_min;
         pend[index] = 0;
       end
+      if (revision == REVISION_B)
+        word_saturated(word, data);
       swept[word] = 1;
+      sweep_position = word + 1;
       return match;
     endfunction
 
     function void sweep_end();
       window = 0;
       window_beat = 0;
+      saturation_end = 0;
     endfunction
 
     // A display reset stopped the sweep after delivered words. Words just past them may have been
     // read, cleared and dropped (up to loss_limit of them). The rest keep every hit.
     function void sweep_abort(int delivered, int loss_limit);
       int index;
+      if (revision == REVISION_B && may_saturate(delivered, delivered + loss_limit)) begin
+        if (saturated_state != STICKY_SET)
+          saturated_state = STICKY_UNKNOWN;
+        saturation_racing = 1;
+      end
+      saturation_end = 0;
       for (int w = delivered; w < WORDS; w++) begin
         for (int lane = 0; lane < LANES; lane++) begin
           index = w * LANES + lane;
diff --git a/tb/README.rst b/tb/README.rst
index b88fb90..593f3f1 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -298,3 +298,133 @@ In gate-level simulation every run starts from random states. For the RTL, the r
 ``rast`` instance started from a random two-state value, for three seeds (``make
 bench-random-start``, described in ``tools/README.rst``). All nine runs passed on commit 7882757's
 RTL, and again with the bench of commit 483e475.
+
+Revision B
+----------
+
+The bench checks revision B when it runs with ``+revision=B``. The model then reads
+``REVISION`` as 0xB0 and keeps ``STATUS`` bit 8 (``SATURATED``) as a sticky bit, and the run
+``+test=stepping_b`` becomes available. Without the plusarg every run behaves as on the base. The
+B code stands in ``tb/rast_tb_b.svh``, included by the bench. Revision B's RTL is the base RTL with
+the patches of ``eco/`` applied, and the bench for it is the base bench with ``eco/bench_b.patch``
+applied, so ``design_b.json`` names both copies. ``make bench-b`` makes them and runs every run of
+``design_b.json`` in the simulator.
+
+Sign-off allows twelve runs, so ``design_b.json`` holds the eleven base runs with ``+revision=B``
+and ``stepping_b``. The workload under the B rule is the base workload run with the plusarg. It
+holds the same goals (no stalled cycle over 2,048 columns).
+
+Saturation flag in every run
+~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+The model sets the flag when a raster word leaves with 255 in any lane, clears it on a ``STATUS``
+read and on ``rst_acq_n``, and keeps it across ``rst_disp_n``. A word reaches the hub before it
+leaves, so its place relative to a read is known only outside a window. Words that leave before
+the read is taken came first. Words more than 32 past the sweep's position at the read (16 FIFO
+slots, the output stage and a margin for the decode) came after. A word in that window that may
+hold 255 leaves the reply's bit 8, and the flag after it, open until a word settles it. Words that a
+display reset may have read and dropped (the 32 past the last word taken) leave the flag open if
+any of them may hold 255.
+
+``stepping_b``
+~~~~~~~~~~~~~~
+
+About 1.26 ms simulated and 3 s in Verilator on the patched RTL.
+
+.. list-table::
+   :header-rows: 1
+   :widths: 22 78
+
+   * - Part
+     - What it checks
+   * - Revision field
+     - ``REVISION`` reads 0xB0 and ``SATURATED`` reads 0 after power-on.
+   * - Credit term
+     - Bursts of 11, 13 and 15 words to bank 0 (columns of rows 0 to 71 at N = 16, then one column
+       of rows 0 to 7), each at both read-slot parities, from an idle block. The bench runs each
+       burst through the plan's credit loop (the send takes its credit, the read is sampled on the
+       first even slot two or more cycles after the send and two after the bank's last read, the
+       credit returns at the write edge three cycles after the read, ``rec_ready`` is low in the
+       cycle after one with a count of 1 or 0). The plan does not give the front end's latency to
+       the send or its pace on columns with two words in a bank, so these and the slot phase are
+       fitted once for all six bursts, and only fits in which some burst reaches exactly one free
+       entry count. Every cycle that the loop holds low must be low, and from the last send on
+       ``rec_ready`` must follow the loop cycle by cycle, release included.
+   * - Hold term
+     - While a sweep issues with ``out_ready`` high, ``rec_ready`` is low in more than half the
+       cycles. When ``out_ready`` falls, ``rec_ready`` rises within 40 cycles and records then
+       stream without a stalled cycle for 400 cycles. Twelve single beats taken from the stopped
+       sweep each let one read-and-clear through, and each lowers ``rec_ready`` once for 4 or 5
+       cycles (issue + 1 to grant + 4). Sixteen more, one for each row group, are taken while a
+       record of 57-row spans at N = 16, a quarter of the raster ahead of the sweep, keeps every
+       coalescer reading other words. The read-and-clear goes ahead of those reads, so each must
+       again lower ``rec_ready`` once for 4 or 5 cycles. When ``out_ready`` rises, ``rec_ready``
+       falls within 12 cycles.
+   * - Replies
+     - Replies with bytes at 255 (``RATIO`` at 0xFFFF, address and tag 0xFF) set nothing.
+   * - Lanes and banks
+     - Eight words at 255 in one lane each, one in each bank and each lane, in both halves of the
+       row groups, and a full-height column at 254. The sweep stops after each word and two
+       ``STATUS`` reads must show 1 then 0. The words at 254 set nothing.
+   * - Read meets set
+     - Word 0 at 255, ``out_ready`` low, a ``SWEEP_START`` and a ``STATUS`` read offered 0 to 7
+       cycles after it, a second read long after word 0 reached the hub. Exactly one reply must
+       show the flag, and once the first read shows it, it must at every later step. Both outcomes
+       must occur.
+   * - Resets
+     - ``rst_disp_n`` after a word at 255 left (flag kept), long before one (flag clear), with one
+       in the FIFO (dropped, flag set), and with no sweep (flag kept). Records held at the port by
+       the sweep stream from ten cycles after the fall (five beats in ten cycles). A word that the
+       stopped sweep read does not set the flag again in the next sweep. ``rst_acq_n`` alone and with
+       ``rst_disp_n`` after a word at 255 left: the first access after the release, a ``STATUS``
+       read, shows the flag clear.
+
+Base runs under revision B
+~~~~~~~~~~~~~~~~~~~~~~~~~~
+
+Every base check stays, and three follow the B stall rule.
+
+- In ``sweep_stream`` the ``SWEEP_START`` meant for the middle of a sweep is queued without waiting,
+  since the hold term keeps the record port low while the sweep issues. It goes ahead of the
+  records already queued, because a ``REG_READ`` among them would wait for FIFO room while the
+  display stall stops the sweep, and hold the port with it. It is taken at the latest in that
+  stall and must still be ignored (two in the run).
+- The records queued beside a sweep need not be taken by column 320, since the hold term stalls
+  them. They must be taken within 400 ``clk_acq`` cycles of the sweep's last word (34 to 104 seen
+  over the six pairs of periods).
+- Tall-span bursts meet the credit term two columns earlier, as ``doc/interface.rst`` derives:
+  8 full-height columns with at most 6 cycles low and 10 columns with more than 9 (6 and 18 seen).
+
+Results on revision B
+~~~~~~~~~~~~~~~~~~~~~
+
+With ``eco/stall.patch`` and ``eco/flag.patch`` applied, the twelve runs of ``design_b.json``
+pass at each of the six pairs of periods above (``make bench-ratios``). In ``stepping_b`` one fit explains all six bursts: 8 cycles from the
+``RECORD_START`` to the first send and 3 cycles a column. The bursts bring bank 0 down to 2, 1,
+1, 1, 1 and 0 free entries. A sweep with ``out_ready`` high held ``rec_ready`` low in 998 of 998
+cycles, ``rec_ready`` rose 23 to 25 cycles after ``out_ready`` fell, and it fell again 7 cycles
+after ``out_ready`` rose. Each single word taken beside records lowered ``rec_ready`` once for 4 or
+5 cycles at every pair. A ``STATUS`` read taken 1 to
+4 cycles after the ``SWEEP_START`` showed the flag clear and the next read showed it set. A read
+offered later was taken only after the sweep stopped (39 or 40 cycles), and showed it set.
+
+Sign-off on revision B (``signoff/rast_b.toml``, ``--only lock,design,bench,coverage,mutants,gatesim``)
+passes the bench, the gate-level runs and the mutant check, which catches 27 of the 30 of the general draw (26 needed) and 17 of the 20
+in control logic (14 needed), and coverage reaches 100% of 507 lines and 243 branches. Mutant 92 sticks bank 5's address compare in ``clear_blocked`` at 1, so a
+read-and-clear waits one read slot behind any read in flight. Only the single words beside records
+catch it (6 or 7 cycles low at bank 5, at every pair), because elsewhere the hold term keeps the
+coalescers idle whenever a sweep reaches a bank. The survivors are those of the base (2, 3,
+11, 95 and bank 6's ``read_valid``, here 105) and 110, the FIFO's pointer hold losing its
+``!acq_running`` term. That mutant lets the display side pop one more word in the cycle after the
+acquisition reset reaches it, before the registered hold takes over. The reset reaches the display
+side through a synchronizer, so the number of words that leave after ``rst_acq_n`` falls is only
+known within that window, and the bench cannot tell the extra word from a later sample of the
+reset. None of the drawn mutants falls in the lines that the patches change.
+
+On the base RTL with ``+revision=B`` every run that reads ``REVISION`` fails on its value. There
+``stepping_b`` fails the revision field, the credit term (no fit), the hold term's share of low
+cycles, the single beats and the re-issue, every read at which the flag must show 1, the word
+dropped by ``rst_disp_n`` and every step of the read meeting the set. The checks that the base
+meets as well (records resume and stream when the display link or a display reset stops a sweep)
+fail when ``out_ready`` is left high instead, or when the reset comes only after the check, so that
+the sweep never stops.
diff --git a/tb/files.f b/tb/files.f
index 7f31c1a..115bb0f 100644
--- a/tb/files.f
+++ b/tb/files.f
@@ -1,4 +1,5 @@
 -DFUNCTIONAL
++incdir+tb
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
 $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
diff --git a/tb/rast_tb.sv b/tb/rast_tb.sv
index 0031356..6c2b17f 100644
--- a/tb/rast_tb.sv
+++ b/tb/rast_tb.sv
@@ -1379,7 +1379,7 @@ module rast_tb;
       wait_words(600);
 
       // a SWEEP_START inside a sweep is ignored
-      start_sweep();
+      start_sweep_inside();
       wait_words(1500);
 
       // display stalls with the FIFO full, reads wait behind raster words
@@ -1425,6 +1425,9 @@ module rast_tb;
     sweep_beside_records_phase();
   endtask
 
+  // Revision B: clk_acq cycles from a sweep's end to the last record beat queued beside it (at most 40 beats)
+  localparam int SWEEP_RECORDS_LIMIT_B = 400;
+
   // SWEEP BESIDE RECORDS
   // Records stream into columns 384 to 503 while the sweep reads the first 200 columns, so that
   // every bank is busy with increments but none of them meets a word the sweep is reading. The
@@ -1446,11 +1449,24 @@ module rast_tb;
         queue_record(stim_rng.range(384, 440), stim_rng.range(8, 64), SHAPE_BAND, 30, 57);
       @(posedge clk_acq);
     end
-    wait_beats();
-    if (frame_words >= 320 * GROUPS)
-      fail($sformatf("bench: records still taken when the sweep had sent %0d words", frame_words));
-    $display("sweep beside records: %0d beats taken during the sweep", beats_taken - beats_before);
-    wait_sweep();
+    if (model.revision == REVISION_B) begin
+      // Revision B holds rec_ready low while the readout holds a bank port, which a sweep at full rate does for
+      // most of its length: the records queued beside it must be taken soon after its last read-and-clear.
+      longint swept_at;
+      wait_sweep();
+      swept_at = acq_cycle;
+      $display("sweep beside records: %0d beats taken during the sweep", beats_taken - beats_before);
+      wait_beats();
+      $display("sweep beside records: the last beat taken %0d clk_acq cycles after the sweep", acq_cycle - swept_at);
+      if (acq_cycle - swept_at > SWEEP_RECORDS_LIMIT_B)
+        fail($sformatf("bench: records still taken %0d clk_acq cycles after the sweep", acq_cycle - swept_at));
+    end else begin
+      wait_beats();
+      if (frame_words >= 320 * GROUPS)
+        fail($sformatf("bench: records still taken when the sweep had sent %0d words", frame_words));
+      $display("sweep beside records: %0d beats taken during the sweep", beats_taken - beats_before);
+      wait_sweep();
+    end
     sweep_beside_records = 0;
     if (sweeps_timed != timed_before + 1)
       fail("bench: the sweep beside records was not timed");
@@ -2218,26 +2234,30 @@ module rast_tb;
     longint stalls;
     longint burst_max;
     longint long_min;
+    int burst_columns;
+    int long_columns;
+    burst_columns = TALL_BURST_COLUMNS - ((model.revision == REVISION_B) ? TALL_RESERVE_SHIFT : 0);
+    long_columns = TALL_LONG_COLUMNS - ((model.revision == REVISION_B) ? TALL_RESERVE_SHIFT : 0);
     burst_max = 0;
     long_min = longint'(READY_LIMIT);
     queue_ratio(16);
     for (int phase = 0; phase < 4; phase++) begin
-      tall_burst(TALL_BURST_COLUMNS, phase, stalls);
+      tall_burst(burst_columns, phase, stalls);
       if (stalls > burst_max)
         burst_max = stalls;
       if (stalls > longint'(TALL_BURST_STALLS))
         fail($sformatf("%0d full-height columns from an idle block, phase %0d: rec_ready low in %0d cycles, more than %0d",
-                       TALL_BURST_COLUMNS, phase, stalls, TALL_BURST_STALLS));
-      tall_burst(TALL_LONG_COLUMNS, phase, stalls);
+                       burst_columns, phase, stalls, TALL_BURST_STALLS));
+      tall_burst(long_columns, phase, stalls);
       if (stalls < long_min)
         long_min = stalls;
       if (stalls <= longint'(TALL_LONG_HOLDS))
         fail($sformatf("%0d full-height columns from an idle block, phase %0d: rec_ready low in only %0d cycles, so no credit ran out",
-                       TALL_LONG_COLUMNS, phase, stalls));
+                       long_columns, phase, stalls));
     end
     $display("FIGURE tall_burst_stall_cycles %0d", burst_max);
-    $display("tall bursts: %0d columns at most %0d stalled cycles, %0d columns at least %0d", TALL_BURST_COLUMNS, burst_max,
-             TALL_LONG_COLUMNS, long_min);
+    $display("tall bursts: %0d columns at most %0d stalled cycles, %0d columns at least %0d", burst_columns, burst_max,
+             long_columns, long_min);
     queue_sweep();
     wait_idle();
   endtask
@@ -2333,6 +2353,8 @@ module rast_tb;
     wait_idle();
   endtask
 
+  `include "rast_tb_b.svh"
+
   // MAIN
   // Watchdogs are set at the nominal clocks and scaled by the larger of the two periods' ratios to
   // the nominal ones, so that a run at any periods in the specified range keeps its margin.
@@ -2369,6 +2391,7 @@ module rast_tb;
       "murphi": watchdog_ns = 600_000.0;
       "tall_spans": watchdog_ns = 1_500_000.0;
       "short_stream": watchdog_ns = 600_000.0;
+      "stepping_b": watchdog_ns = 4_000_000.0;
       default: watchdog_ns = 1000.0;
     endcase
     watchdog_ns *= watchdog_scale();
@@ -2385,6 +2408,7 @@ module rast_tb;
       "murphi": test_murphi();
       "tall_spans": test_tall_spans();
       "short_stream": test_short_stream();
+      "stepping_b": test_stepping_b();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     ready_mode = READY_HIGH;
diff --git a/tb/rast_tb_b.svh b/tb/rast_tb_b.svh
new file mode 100644
index 0000000..5e2c8d3
--- /dev/null
+++ b/tb/rast_tb_b.svh
@@ -0,0 +1,741 @@
+  // REVISION B
+  // Runs and checks of the B stepping, included in rast_tb. They need +revision=B, which also
+  // switches the model to revision B for every other run.
+
+  localparam int SATURATION_HITS   = 255;
+  localparam int SWEEP_STOP_CYCLES = 200;  // clk_acq cycles after out_ready falls by which the sweep has surely stopped
+  localparam int READY_LOG_CYCLES  = 8192;
+  localparam int RESUME_LIMIT      = 40;   // clk_acq cycles from out_ready falling to records streaming
+  localparam int REISSUE_LIMIT     = 12;   // clk_acq cycles from out_ready rising to the next hold, one clk_disp cycle included
+  localparam int HOLD_MIN_CYCLES   = 4;    // rec_ready low from issue + 1 to grant + 4
+  localparam int HOLD_MAX_CYCLES   = 5;
+  localparam int BESIDE_POPS       = 16;   // one word for each row group, so each bank at both halves
+  localparam int BESIDE_COLUMNS    = 48;   // two beats a column, longer than the lead to the issue
+  localparam int RACE_STEPS        = 8;
+  localparam int COALESCER_DEPTH_PLAN = 7;
+
+  // The flush of a display reset may still send words to the hub until the held requests would be
+  // decoded, which is the end of the synchronizer margin.
+  always @(posedge clk_acq) begin
+    if (!display_racing())
+      model.saturation_racing = 0;
+  end
+
+  // rec_ready in the middle of each clk_acq cycle, by cycle number
+  bit ready_low_log[READY_LOG_CYCLES];
+
+  function automatic int log_index(longint cycle);
+    return int'(cycle % longint'(READY_LOG_CYCLES));
+  endfunction
+
+  always @(negedge clk_acq) begin
+    ready_low_log[log_index(acq_cycle)] = (rec_ready !== 1'b1);
+  end
+
+  // Low pulses of rec_ready within cycles first to last, which must both be in the log
+  function automatic void ready_pulses(longint first, longint last, ref int widths[$]);
+    int width;
+    widths.delete();
+    width = 0;
+    if (last - first >= longint'(READY_LOG_CYCLES))
+      fail("bench: rec_ready log too short for the window");
+    for (longint c = first; c <= last; c++) begin
+      if (ready_low_log[log_index(c)]) begin
+        width++;
+      end else if (width > 0) begin
+        widths.push_back(width);
+        width = 0;
+      end
+    end
+    if (width > 0)
+      widths.push_back(width);
+  endfunction
+
+  function automatic string widths_text(int widths[$]);
+    string text;
+    text = "";
+    foreach (widths[i])
+      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", widths[i])};
+    return (widths.size() == 0) ? "none" : text;
+  endfunction
+
+  // SATURATION HELPERS
+  // One-column record whose samples all map to one row, so that every record adds one hit to one
+  // counter
+  function automatic void queue_flat_column(int column, int row);
+    bit [63:0] data;
+    queue_header(header_record_start(column));
+    for (int b = 0; b < (gen_ratio + 7) / 8; b++) begin
+      for (int i = 0; i < 8; i++)
+        data[8*i +: 8] = sample_of(row);
+      beat_queue.push_back(beat_of(1'b0, data));
+    end
+  endfunction
+
+  function automatic void queue_hits(int column, int row, int hits);
+    for (int k = 0; k < hits; k++)
+      queue_flat_column(column, row);
+  endfunction
+
+  function automatic int word_of(int column, int row);
+    return column * GROUPS + row / LANES;
+  endfunction
+
+  function automatic bit [7:0] queue_status();
+    bit [7:0] tag;
+    tag = next_tag;
+    queue_read(ADDR_STATUS);
+    return tag;
+  endfunction
+
+  // Waits until the STATUS read with this tag is taken, then holds the model's expectation of
+  // SATURATED to what the specification gives for the case. The reply itself is checked when it
+  // leaves.
+  task automatic expect_saturated(bit [7:0] tag, bit value, string label);
+    int waited;
+    waited = 0;
+    forever begin
+      foreach (reply_queue[i]) begin
+        if (reply_queue[i].tag == tag && reply_queue[i].addr == ADDR_STATUS) begin
+          if (!reply_queue[i].mask[8])
+            fail($sformatf("bench: %s: the model leaves SATURATED open", label));
+          else if (reply_queue[i].value[8] != value)
+            fail($sformatf("bench: %s: the model expects SATURATED %0b, the specification %0b", label, reply_queue[i].value[8], value));
+          return;
+        end
+      end
+      @(posedge clk_acq);
+      #(0.01);
+      waited++;
+      if (waited > 400000) begin
+        fail($sformatf("bench: %s: STATUS read with tag %02h never taken", label, tag));
+        finish_now();
+      end
+    end
+  endtask
+
+  // The STATUS values of the next `count` replies, which must all be STATUS replies
+  task automatic collect_replies(int count, ref bit [31:0] values[$]);
+    int seen;
+    int waited;
+    values.delete();
+    seen = replies_taken;
+    waited = 0;
+    while (values.size() < count) begin
+      @(posedge clk_disp);
+      #(0.01);
+      if (replies_taken != seen) begin
+        seen = replies_taken;
+        values.push_back(status_seen);
+      end
+      waited++;
+      if (waited > disp_cycles_in(150000)) begin
+        fail($sformatf("%0d of %0d replies came", values.size(), count));
+        finish_now();
+      end
+    end
+  endtask
+
+  // Stops the display link in the middle of a sweep and waits until the sweep has stopped issuing
+  task automatic pause_sweep();
+    ready_mode = READY_LOW;
+    wait_disp(2);
+    wait_acq(SWEEP_STOP_CYCLES);
+  endtask
+
+  // A STATUS read taken while the sweep is stopped, with its expected flag. The link then runs
+  // until the reply has left, since a second read would wait at the input for a FIFO slot.
+  task automatic paused_status(bit value, string label, ref bit [31:0] values[$]);
+    expect_saturated(queue_status(), value, label);
+    ready_mode = READY_HIGH;
+    collect_replies(1, values);
+  endtask
+
+  task automatic cut_by_acq_reset(bit both);
+    acq_reset_assert();
+    if (both)
+      disp_reset_assert();
+    #(RESET_MIN_NS);
+    first_access_after_acq_reset(0);
+    if (both)
+      disp_reset_release();
+    acq_reset_release();
+    ready_mode = READY_HIGH;
+    wait_ready();
+    wait_tail();
+    wait_disp(30);
+    tail_settle();
+  endtask
+
+  // A SWEEP_START meant for the middle of a sweep. Under revision B the record port is held while
+  // the sweep issues, so the header is queued without waiting for it, and it is taken when the
+  // display link stops the sweep at the latest. It goes ahead of the queued records, since a
+  // REG_READ among them waits for FIFO room while the link is stopped, and the port with it.
+  task automatic start_sweep_inside();
+    if (model.revision == REVISION_B)
+      beat_queue.insert(beat_offered ? 1 : 0, beat_of(1'b1, header_sweep_start()));
+    else
+      start_sweep();
+  endtask
+
+  // REVISION FIELD
+  task automatic b_revision();
+    queue_read(ADDR_REVISION);
+    expect_saturated(queue_status(), 1'b0, "STATUS after power-on");
+    wait_idle();
+  endtask
+
+  // CREDIT TERM
+  // Bank 0 gets two words for each column of rows 0 to 71 (row groups 0 and 8) and one for a last
+  // column of rows 0 to 7, the other banks one word a column. At N = 16 such bursts bring bank 0
+  // down to one free entry, and with one more column to none. The bench runs each burst through
+  // the plan's credit loop: a send takes its credit in its own cycle, the entry is written in the
+  // next, its read is sampled on the first even slot two or more cycles after the send and at least
+  // two cycles after the bank's previous read, the credit comes back at the write edge three cycles
+  // after the read, and rec_ready is low in the cycle after one in which the count is 1 or 0. The
+  // plan gives neither the front end's latency to the send nor its pace on spans of two words in a
+  // bank, so these and the slot phase are fitted, once for all bursts. From the last word on, the
+  // front end is quiet and rec_ready must follow the loop cycle by cycle. Before that every cycle
+  // that the loop holds low must be low.
+  localparam int BURST_WINDOW = 120;
+  localparam int LATENCY_MAX  = 30;
+  localparam longint BURST_SETTLE = 122;  // the window and two cycles
+
+  typedef struct {
+    int       tall;
+    longint   origin;     // clk_acq cycle in which the RECORD_START is taken
+    int       phase;      // origin's parity
+    bit       low[BURST_WINDOW];
+  } burst_t;
+
+  burst_t bursts[$];
+
+  function automatic void queue_burst(int column, int tall);
+    bit [63:0] data;
+    queue_header(header_record_start(column));
+    for (int c = 0; c < tall + 1; c++) begin
+      for (int b = 0; b < 2; b++) begin
+        for (int i = 0; i < 8; i++) begin
+          if (c == tall)
+            data[8*i +: 8] = sample_of((b == 0 && i == 0) ? 0 : (b == 1 && i == 7) ? 5 : 7);
+          else
+            data[8*i +: 8] = sample_of((b == 0 && i == 0) ? 0 : (b == 0 && i == 1) ? 71 : (b == 1 && i == 7) ? 5 : 30);
+        end
+        beat_queue.push_back(beat_of(1'b0, data));
+      end
+    end
+  endfunction
+
+  // Bank 0's count in each cycle of the window, and the cycle of the last send
+  function automatic int credit_loop(int tall, int latency, int pace, int slot, ref int count[BURST_WINDOW]);
+    int sends[$];
+    int eligible[$];
+    int returns[$];
+    int level;
+    int last_read;
+    for (int c = 0; c < tall; c++) begin
+      sends.push_back(latency + pace * c);
+      sends.push_back(latency + pace * c + 1);
+    end
+    sends.push_back(latency + pace * tall);
+    level = COALESCER_DEPTH_PLAN;
+    last_read = -100;
+    for (int t = 0; t < BURST_WINDOW; t++) begin
+      foreach (sends[i]) begin
+        if (sends[i] == t) begin
+          level--;
+          eligible.push_back(t + 2);
+        end
+      end
+      foreach (returns[i])
+        if (returns[i] == t)
+          level++;
+      if (eligible.size() > 0 && eligible[0] <= t && t >= last_read + 2 && (t + slot) % 2 == 0) begin
+        void'(eligible.pop_front());
+        last_read = t;
+        returns.push_back(t + 3);
+      end
+      count[t] = level;
+    end
+    return sends[$];
+  endfunction
+
+  // Whether a burst's rec_ready matches the loop for this front end and slot phase
+  function automatic bit credit_fits(burst_t burst, int latency, int pace, int slot, output int lowest, output int release_cycle);
+    int count[BURST_WINDOW];
+    int last_send;
+    bit expected;
+    last_send = credit_loop(burst.tall, latency, pace, (slot + burst.phase) % 2, count);
+    lowest = COALESCER_DEPTH_PLAN;
+    release_cycle = -1;
+    for (int t = 1; t < BURST_WINDOW; t++) begin
+      expected = count[t - 1] <= 1;
+      if (count[t - 1] < lowest)
+        lowest = count[t - 1];
+      if (expected && !burst.low[t])
+        return 0;
+      if (t > last_send && expected != burst.low[t])
+        return 0;
+      if (expected)
+        release_cycle = t + 1;
+    end
+    return 1;
+  endfunction
+
+  task automatic b_credit_term();
+    burst_t burst;
+    longint taken_before;
+    int fits;
+    int lowest;
+    int release_cycle;
+    int fit_latency;
+    int fit_pace;
+    int fit_slot;
+    bit all_fit;
+    bit one_free;
+
+    queue_ratio(16);
+    bursts.delete();
+    for (int tall = 5; tall <= 7; tall++) begin
+      for (int parity = 0; parity < 2; parity++) begin
+        wait_beats();
+        wait_acq(80);
+        while (int'(acq_cycle % 2) != parity)
+          @(posedge clk_acq);
+        taken_before = beats_taken;
+        queue_burst(100 + 20 * tall + 10 * parity, tall);
+        while (beats_taken == taken_before) begin
+          @(posedge clk_acq);
+          #(0.01);
+        end
+        burst.tall = tall;
+        burst.origin = acq_cycle;
+        burst.phase = int'(acq_cycle % 2);
+        wait_beats();
+        while (acq_cycle < burst.origin + BURST_SETTLE)
+          @(posedge clk_acq);
+        for (int t = 0; t < BURST_WINDOW; t++)
+          burst.low[t] = ready_low_log[log_index(burst.origin + longint'(t))];
+        bursts.push_back(burst);
+      end
+    end
+
+    // Only a fit that leaves some burst at one free entry explains the rule. A slow enough front
+    // end explains every pattern by holds alone.
+    fits = 0;
+    for (int latency = 1; latency <= LATENCY_MAX; latency++) begin
+      for (int pace = 2; pace <= 4; pace++) begin
+        for (int slot = 0; slot < 2; slot++) begin
+          all_fit = 1;
+          one_free = 0;
+          foreach (bursts[i]) begin
+            all_fit &= credit_fits(bursts[i], latency, pace, slot, lowest, release_cycle);
+            one_free |= (lowest == 1);
+          end
+          if (all_fit && one_free) begin
+            fits++;
+            fit_latency = latency;
+            fit_pace = pace;
+            fit_slot = slot;
+          end
+        end
+      end
+    end
+
+    if (fits == 0) begin
+      fail($sformatf("credit term: rec_ready in the %0d bursts follows the credit loop with one free entry for no front-end latency of 1 to %0d cycles and pace of 2 to 4",
+                     bursts.size(), LATENCY_MAX));
+      foreach (bursts[i]) begin
+        string text;
+        text = "";
+        for (int t = 0; t < 60; t++)
+          text = {text, bursts[i].low[t] ? "_" : "1"};
+        $display("credit term: burst of %0d words, rec_ready %s", 2 * bursts[i].tall + 1, text);
+      end
+    end else begin
+      $display("credit term: %0d fit, front end %0d cycles to the first send, %0d cycles a column", fits, fit_latency, fit_pace);
+      foreach (bursts[i]) begin
+        void'(credit_fits(bursts[i], fit_latency, fit_pace, fit_slot, lowest, release_cycle));
+        $display("credit term: burst of %0d words to bank 0 at parity %0d, lowest count %0d, rec_ready high again in cycle %0d",
+                 2 * bursts[i].tall + 1, bursts[i].phase, lowest, release_cycle);
+      end
+    end
+    wait_idle();
+  endtask
+
+  // HOLD TERM
+  task automatic b_hold_term();
+    longint first;
+    longint stalls_before;
+    longint low_cycles;
+    int widths[$];
+    int waited;
+    int pops;
+    int column;
+
+    queue_ratio(16);
+    queue_record(0, COLUMNS, SHAPE_BAND, 20, 57);
+    wait_idle();
+    ready_mode = READY_HIGH;
+    start_sweep();
+    wait_words(300);
+
+    // records offered while the sweep issues find rec_ready low in most cycles
+    queue_record(0, 200, SHAPE_BAND, 50, 57);
+    first = acq_cycle + 1;
+    wait_acq(1000);
+    queue_record(200, 300, SHAPE_BAND, 50, 57);
+    low_cycles = 0;
+    for (longint c = first; c < acq_cycle; c++)
+      low_cycles += ready_low_log[log_index(c)];
+    $display("hold term: rec_ready low in %0d of %0d cycles of a sweep with out_ready high", low_cycles, acq_cycle - first);
+    if (2 * low_cycles <= acq_cycle - first)
+      fail($sformatf("rec_ready low in only %0d of %0d cycles while the sweep issues", low_cycles, acq_cycle - first));
+
+    // the display link stops: the sweep stops issuing once the FIFO is reserved, the last
+    // read-and-clear writes, and records stream until the link takes words again
+    ready_mode = READY_LOW;
+    @(posedge clk_disp);
+    @(posedge clk_disp);
+    waited = 0;
+    while (rec_ready !== 1'b1) begin
+      @(negedge clk_acq);
+      waited++;
+      if (waited > RESUME_LIMIT) begin
+        fail($sformatf("rec_ready still low %0d cycles after out_ready fell in the middle of a sweep", waited));
+        break;
+      end
+    end
+    $display("hold term: rec_ready high %0d cycles after out_ready fell", waited);
+    stalls_before = stall_cycles;
+    sustained_on = 1;
+    wait_acq(400);
+    sustained_on = 0;
+    if (stall_cycles != stalls_before)
+      fail($sformatf("rec_ready low in %0d cycles while the display link holds a stopped sweep", stall_cycles - stalls_before));
+    wait_beats();
+
+    // single words: each pop frees one slot, and the one read-and-clear it lets through holds
+    // rec_ready low from its issue + 1 to its grant + 4
+    for (pops = 0; pops < 12; pops++) begin
+      wait_acq(17 + pops);
+      first = acq_cycle + 1;
+      @(posedge clk_disp);
+      #(1.0);
+      ready_mode = READY_HIGH;
+      @(posedge clk_disp);
+      #(1.0);
+      ready_mode = READY_LOW;
+      wait_acq(60);
+      ready_pulses(first, acq_cycle - 1, widths);
+      $display("hold term: one word taken, rec_ready low for %s cycles", widths_text(widths));
+      if (widths.size() != 1 || widths[0] < HOLD_MIN_CYCLES || widths[0] > HOLD_MAX_CYCLES)
+        fail($sformatf("one word taken from a stopped sweep: rec_ready low for %s cycles, once for %0d or %0d expected",
+                       widths_text(widths), HOLD_MIN_CYCLES, HOLD_MAX_CYCLES));
+    end
+
+    // single words beside records
+    // Spans of 57 rows at N = 16 give every bank a word of another column every two cycles, so
+    // its coalescer has a read in flight when the read-and-clear reaches the port. The
+    // read-and-clear still goes first, and the hold keeps its 4 or 5 cycles.
+    for (pops = 0; pops < BESIDE_POPS; pops++) begin
+      column = (frame_words / GROUPS + COLUMNS / 4) % COLUMNS;  // a quarter of the raster ahead
+      queue_record(column, BESIDE_COLUMNS, SHAPE_BAND, 57, 57);
+      wait_acq(17 + pops);
+      first = acq_cycle + 1;
+      @(posedge clk_disp);
+      #(1.0);
+      ready_mode = READY_HIGH;
+      @(posedge clk_disp);
+      #(1.0);
+      ready_mode = READY_LOW;
+      wait_acq(12);
+      if (beat_queue.size() == 0)
+        fail("bench: the records beside a single word ran out before its read-and-clear");
+      wait_acq(48);
+      ready_pulses(first, acq_cycle - 1, widths);
+      $display("hold term: one word taken beside records to column %0d on, rec_ready low for %s cycles", column, widths_text(widths));
+      if (widths.size() != 1 || widths[0] < HOLD_MIN_CYCLES || widths[0] > HOLD_MAX_CYCLES)
+        fail($sformatf("one word taken from a stopped sweep beside records to other columns: rec_ready low for %s cycles, once for %0d or %0d expected",
+                       widths_text(widths), HOLD_MIN_CYCLES, HOLD_MAX_CYCLES));
+      wait_beats();
+    end
+
+    // the link takes words again and the sweep holds the ports
+    @(posedge clk_disp);
+    #(1.0);
+    ready_mode = READY_HIGH;
+    @(posedge clk_disp);
+    waited = 0;
+    while (rec_ready === 1'b1) begin
+      @(negedge clk_acq);
+      waited++;
+      if (waited > REISSUE_LIMIT) begin
+        fail($sformatf("rec_ready still high %0d cycles after out_ready rose in a stopped sweep", waited));
+        break;
+      end
+    end
+    $display("hold term: rec_ready low again %0d cycles after out_ready rose", waited);
+    wait_idle();
+
+    // records taken during the sweep are cleared, so that no counter nears 255 later
+    queue_sweep();
+    wait_idle();
+  endtask
+
+  // SATURATION IN EACH LANE AND BANK
+  // Eight words hold 255 in one lane each, one word in each bank and each lane, in row groups of
+  // both halves. A full-height column at 254 hits sets nothing. The sweep stops after each such
+  // word, and two STATUS reads then show the flag set and cleared.
+  task automatic b_saturation_lanes();
+    int target_word[8];
+    int column;
+    int group;
+    int lane;
+    int low_word;
+    bit [31:0] values[$];
+
+    queue_ratio(16);
+    for (int k = 0; k < 8; k++) begin
+      column = 40 + 56 * k;
+      group = k + 8 * (k % 2);
+      lane = (3 * k) % 8;
+      target_word[k] = column * GROUPS + group;
+      queue_hits(column, 8 * group + lane, SATURATION_HITS);
+    end
+    low_word = word_of(20, 127);
+    for (int k = 0; k < SATURATION_HITS - 1; k++)
+      queue_record(20, 1, SHAPE_FULL);
+    wait_idle();
+
+    ready_mode = READY_HIGH;
+    start_sweep();
+    wait_words(low_word + 1);
+    pause_sweep();
+    paused_status(1'b0, "STATUS after words at 254", values);
+
+    for (int k = 0; k < 8; k++) begin
+      wait_words(target_word[k] + 1);
+      pause_sweep();
+      paused_status(1'b1, $sformatf("STATUS after word %0d with lane %0d at 255", target_word[k], (3 * k) % 8), values);
+      pause_sweep();
+      paused_status(1'b0, "second STATUS read", values);
+    end
+    wait_idle();
+    expect_saturated(queue_status(), 1'b0, "STATUS after the sweep");
+    wait_idle();
+  endtask
+
+  // REPLIES
+  // Replies with 255 in some bytes never set the flag.
+  task automatic b_saturation_replies();
+    queue_write(ADDR_RATIO, 32'hFFFF_FFFF);
+    queue_read(ADDR_RATIO);
+    next_tag = 8'hFF;
+    queue_read(8'hFF);
+    queue_read(ADDR_REVISION);
+    expect_saturated(queue_status(), 1'b0, "STATUS after replies with bytes at 255");
+    queue_ratio(16);
+    wait_idle();
+  endtask
+
+  // READ MEETS SET
+  // Word 0 holds 255 in lane 5. With out_ready low, a SWEEP_START and then a STATUS read offered
+  // `step` cycles after it, and a second read once the sweep has stopped, long after word 0 reached
+  // the hub. Exactly one of the two replies must show the flag: the first if it was decoded after
+  // the word arrived, the second if before. Once the first shows it, it must at every later step.
+  task automatic b_race_step(int step, output bit first, output bit second, output int lag);
+    beat_t beat;
+    bit [31:0] values[$];
+    longint taken_before;
+    longint sweep_cycle;
+    longint read_cycle;
+
+    queue_hits(0, 5, SATURATION_HITS);
+    wait_idle();
+    wait_acq(20);
+    ready_mode = READY_LOW;
+    wait_disp(2);
+    taken_before = beats_taken;
+    beat_queue.push_back(beat_of(1'b1, header_sweep_start()));
+    beat = beat_of(1'b1, read_header(ADDR_STATUS));
+    beat.idle_before = step;
+    beat_queue.push_back(beat);
+    sweep_cycle = -1;
+    read_cycle = -1;
+    while (read_cycle < 0) begin
+      @(posedge clk_acq);
+      #(0.01);
+      if (beats_taken == taken_before + 1 && sweep_cycle < 0)
+        sweep_cycle = acq_cycle;
+      if (beats_taken == taken_before + 2)
+        read_cycle = acq_cycle;
+      if (acq_cycle - ((sweep_cycle < 0) ? acq_cycle : sweep_cycle) > 5000) begin
+        fail("STATUS read not taken behind the SWEEP_START");
+        finish_now();
+      end
+    end
+    lag = int'(read_cycle - sweep_cycle);
+
+    wait_acq(SWEEP_STOP_CYCLES);
+    ready_mode = READY_HIGH;
+    collect_replies(1, values);
+    first = values[0][8];
+    pause_sweep();
+    void'(queue_status());
+    ready_mode = READY_HIGH;
+    collect_replies(1, values);
+    second = values[0][8];
+    cut_by_acq_reset(0);
+  endtask
+
+  task automatic b_read_meets_set();
+    bit first;
+    bit second;
+    int lag;
+    bit shown;
+    int early;
+    int late;
+    shown = 0;
+    early = 0;
+    late = 0;
+    for (int step = 0; step < RACE_STEPS; step++) begin
+      b_race_step(step, first, second, lag);
+      $display("read meets set: STATUS offered %2d cycles after the SWEEP_START, taken %2d cycles after it: SATURATED %0b then %0b",
+               step, lag, first, second);
+      if (first == second)
+        fail($sformatf("STATUS taken %0d cycles after the SWEEP_START: SATURATED %0b then %0b, set in exactly one reply expected", lag, first, second));
+      if (shown && !first)
+        fail($sformatf("STATUS taken %0d cycles after the SWEEP_START missed the flag that an earlier read showed", lag));
+      shown |= first;
+      early += !first;
+      late += first;
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("bench: the steps never crossed the word's arrival (%0d before, %0d after)", early, late));
+  endtask
+
+  // FLAG ACROSS RESETS
+  task automatic b_saturation_resets();
+    int word_a;
+    int word_b;
+    int word_c;
+    int word_d;
+    bit [31:0] values[$];
+    bit [7:0] tag;
+    longint taken_before;
+
+    word_a = word_of(10, 8 * 3 + 1);
+    word_b = word_of(150, 8 * 12 + 6);
+    word_c = word_of(300, 8 * 7 + 0);
+    word_d = word_of(400, 8 * 10 + 7);
+    queue_hits(10, 8 * 3 + 1, SATURATION_HITS);
+    queue_hits(150, 8 * 12 + 6, SATURATION_HITS);
+    queue_hits(300, 8 * 7 + 0, SATURATION_HITS);
+    wait_idle();
+
+    // rst_disp_n after a saturated word left: the flag stays. Records wait at the port while the
+    // sweep holds the banks, and stream once the reset has stopped it and its last reads have
+    // written.
+    ready_mode = READY_HIGH;
+    start_sweep();
+    wait_words(word_a + 1);
+    queue_record(200, 100, SHAPE_BAND, 50, 57);
+    wait_acq(20);
+    disp_reset_assert();
+    #(real'(SYNC_MARGIN_CYCLES + 4) * acq_period);
+    taken_before = beats_taken;
+    wait_acq(10);
+    if (beats_taken - taken_before < 5)
+      fail($sformatf("records stalled after rst_disp_n stopped a sweep: %0d beats in 10 cycles", beats_taken - taken_before));
+    #(RESET_MIN_NS - ($realtime - disp_fall_ns));
+    disp_reset_release();
+    wait_idle();
+    expect_saturated(queue_status(), 1'b1, "STATUS after rst_disp_n cut a sweep past a word at 255");
+    expect_saturated(queue_status(), 1'b0, "second STATUS read");
+    wait_idle();
+
+    // rst_disp_n long before the next saturated word: the flag stays clear
+    start_sweep();
+    wait_words(word_b - 200);
+    disp_pulse(RESET_MIN_NS);
+    wait_idle();
+    expect_saturated(queue_status(), 1'b0, "STATUS after rst_disp_n cut a sweep before a word at 255");
+    wait_idle();
+
+    // rst_disp_n drops a saturated word that is in the FIFO: the flag is set
+    start_sweep();
+    wait_words(word_b + 1);
+    pause_sweep();
+    paused_status(1'b1, "STATUS after a word at 255 of a resumed sweep", values);
+    wait_words(word_c - 4);
+    pause_sweep();
+    disp_pulse(RESET_MIN_NS);
+    ready_mode = READY_HIGH;
+    wait_idle();
+    void'(queue_status());
+    void'(queue_status());
+    collect_replies(2, values);
+    $display("flag across rst_disp_n: word %0d at 255 dropped from the FIFO, SATURATED %0b then %0b", word_c, values[0][8], values[1][8]);
+    if (values[0][8] != 1'b1 || values[1][8] != 1'b0)
+      fail($sformatf("rst_disp_n dropped word %0d at 255 from the FIFO: SATURATED %0b then %0b, 1 then 0 expected",
+                     word_c, values[0][8], values[1][8]));
+
+    // the dropped word was read and cleared, so a full sweep finds nothing until word d
+    queue_hits(400, 8 * 10 + 7, SATURATION_HITS);
+    wait_beats();
+    start_sweep();
+    wait_words(word_d - 100);
+    pause_sweep();
+    void'(queue_status());
+    ready_mode = READY_HIGH;
+    collect_replies(1, values);
+    if (values[0][8] != 1'b0)
+      fail($sformatf("word %0d, read by the sweep that rst_disp_n stopped, set SATURATED again", word_c));
+    wait_idle();
+
+    // rst_disp_n with no sweep running: the flag stays
+    disp_pulse(RESET_MIN_NS);
+    wait_idle();
+    expect_saturated(queue_status(), 1'b1, "STATUS after an idle rst_disp_n");
+    expect_saturated(queue_status(), 1'b0, "second STATUS read");
+    wait_idle();
+
+    // rst_acq_n alone and with rst_disp_n clears the flag. The read is the first access after it.
+    for (int round = 0; round < 2; round++) begin
+      queue_hits(5, 8 * 5 + 2, SATURATION_HITS);
+      wait_idle();
+      start_sweep();
+      wait_words(word_of(5, 8 * 5 + 2) + 1);
+      wait_acq(10);
+      tag = next_tag;
+      fork
+        expect_saturated(tag, 1'b0, (round == 1) ? "first STATUS read after both resets" : "first STATUS read after rst_acq_n");
+      join_none
+      cut_by_acq_reset(round == 1);
+      wait_idle();
+    end
+  endtask
+
+  // MAIN
+  task automatic power_on_state();
+    ready_mode = READY_HIGH;
+    valid_percent = 100;
+    queue_ratio(16);
+    wait_idle();
+  endtask
+
+  task automatic test_stepping_b();
+    power_on();
+    power_on_state();
+    if (model.revision != REVISION_B)
+      fail("bench: stepping_b runs with +revision=B only");
+
+    b_revision();
+    b_credit_term();
+    b_hold_term();
+    b_saturation_replies();
+    b_saturation_lanes();
+    b_read_meets_set();
+    b_saturation_resets();
+  endtask
