Baseline of the 125 MHz grade: the routed base at 8.0 ns
==========================================================

The routed base of release 1.1 was timed with ``clk_acq`` at 8.0 ns, to see what a 125 MHz grade
has to change and what it can keep. Nothing was rebuilt for it. The layout is ``build/flow/final`` from
a clean ``make gds`` of commit 57ca785, whose layout scripts and settings are those of release 1.1
(``runs/signoff-close.rst``), and its flow report gave the recorded +2.291 ns at 10.0 ns. The
sign-off command timed it with the grade's configuration and only the layout swapped in::

    signoff run signoff/rast_125.toml -D layout=build/flow/final --only timing -j 8 --out build/signoff-baseline-125

This is STA alone, at the sign-off corners, with the 5% OCV derates and the 0.3 ns setup
uncertainty of the constraints, and on the command's own extracted parasitics (``make
baseline-125`` repeats it). Every timing check passed::

    PASS  slack        39 of 39 items passed
        pass setup/func/slow_1p08V_125C: 0.30571 ns (at least 0), g_bank[4].u_bank.u_sram.u_macro/A_DOUT[56] to g_bank[4].u_bank.dout[56]$_DFF_P_/D
        pass recovery/func/slow_1p08V_125C: 1.2008 ns (at least 0), rst_acq_n to u_acq_reset.released$_DFF_PN0_/RESET_B
        pass hold/func/fast_1p32V_m40C: 0.063625 ns (at least 0), g_bank[2].u_bank.sum[59]$_DFF_P_/Q to g_bank[2].u_bank.u_sram.u_macro/A_DIN[59]
    SIGNOFF PARTIAL rast_125 (not signed off): 8 passed

Worst path by class
-------------------

``scripts/timing_classes.tcl`` read the same routed database with the command's SPEF of each corner
and put the worst path of every endpoint into one class. Setup and recovery are at the slow corner,
hold and removal at the fast one.

=====================================  ==========  =========  ==================================================
Class                                  Setup, ns   Hold, ns   Worst setup path
=====================================  ==========  =========  ==================================================
SRAM read                              **+0.305**  +2.180     bank 4 ``A_DOUT[56]`` to ``dout[56]``
SRAM address                           +1.912      +0.239     bank 6 ``init_done`` to ``A_ADDR[8]``
SRAM data                              +6.472      +0.064     bank 1 ``sum[58]`` to ``A_DIN[58]``
SRAM control                           +0.614      +0.371     bank 5 ``last_index[2]`` to ``A_MEN``
Logic: bank coalescers                 **+0.339**  +0.077     bank 3 ``entry_in_flight[5]`` to ``lanes_q[38]``
Logic: banks                           **+0.399**  +0.091     bank 5 ``last_index[2]`` to ``increment[25]``
Logic: decimator                       +0.795      +0.115     ``sample_prefix[3]`` to ``tree_suffix_max[8]``
Logic: readout                         +1.196      +0.119     ``returning[8]`` to ``pair_data[6]``
Logic: ingest                          +1.252      +0.137     ``span_hi[6]`` to ``rec_ready``
Logic: span expander                   +1.795      +0.114     ``span_hi[6]`` to ``credit_count[23]``
Logic: vector fill                     +3.875      +0.111
Logic: FIFO (write side)               +5.261      +0.101
Clock-gate enables                     +1.503      +0.349     expander ``addr_q[0]`` to a lane gate of bank 6
Input ports                            +1.132      +0.099     ``rec_valid`` to ``input_entry[40]``
Output ports                           +1.741      +0.079     ``lanes_q[26]`` to ``scan_out[1]``
Recovery and removal, reset trees      +2.642      +0.386     ``u_acq_reset.released`` to a coalescer flop
Reset inputs, 8.0 ns bound             +1.250                 ``rst_acq_n`` to ``u_acq_reset.released``
Clock crossings, 8.0 ns bound          +5.676                 FIFO row to ``out_last``
=====================================  ==========  =========  ==================================================

The reset tree figure is the chain that the repair built: about 26 buffers from the test-mode mux,
4.7 ns, which left +4.64 ns at 10.0 ns. ``clk_disp`` stays at 13.333 ns and keeps its slack.

What the grade has to change
----------------------------

- Every path meets 8.0 ns already, but three classes lie under the aim of 0.4 ns (5% of the period):
  the SRAM read, the coalescers' logic and the banks' logic.
- The SRAM read is the SRAM's own access (7.69 ns at slow) into the bank's read register, and only
  the SRAM clock's lead on the registers moves it. The lead was 0.69 to 0.85 ns. The data inputs,
  with +6.5 ns, and the address, with +1.9 ns, can give up some of theirs to a larger lead. The
  control input ``A_MEN`` (+0.61 ns) sets how far, unless the repair shortens its logic.
- The coalescer and bank paths come from a netlist synthesized for 10.0 ns and repaired with a
  setup margin of 0.05 ns. Synthesis at 8.0 ns and a larger repair margin should cover them.
- Hold at fast is set by the SRAM data inputs (+0.064 ns). A larger lead adds to their hold.

What the grade can keep
-----------------------

The outline, pins, floorplan, macro places, power grid, spares, scan chains, clock tree settings
and the port budgets: the ports, the clock-gate enables, the crossings and the resets all have
over 1.1 ns at 8.0 ns.
