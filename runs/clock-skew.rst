Skew of clk_acq after routing
=============================

The first routed base read a ``clk_acq`` skew of 0.338 ns at the slow corner (extracted) against
0.185 ns after the tree (estimated from the placement). Every register's clock arrival
was compared at the two stages, grouped by branch, to find where the spread grows.

Where it grows
--------------

All arrivals come earlier once extracted, by 0.12 to 0.29 ns, but not by the same amount.

.. list-table::
   :header-rows: 1

   * - Branch
     - Registers
     - Tree, mean (min to max)
     - Extracted, mean (min to max)
     - Shift
   * - Free of clock gates
     - 1,673
     - 1.908 (1.831 to 1.965)
     - 1.696 (1.559 to 1.762)
     - -0.212
   * - Behind a clock gate
     - 7,262
     - 1.932 (1.832 to 2.016)
     - 1.753 (1.607 to 1.897)
     - -0.179

The earliest registers after routing are spare flops on long leaf nets (the spares stand 120 um
apart), which move by up to 0.29 ns. The latest are the banks' ``dout`` registers behind their
clock gates and three buffer levels on short wires, which move by only 0.12 ns. The spread grows
where wire delay dominates a branch.

The cause is the estimate. The extracted clock wires of the routed base average 0.66 ohm and
0.116 fF per um, while the placement estimate prices them at the signal wire figures, 2.07 ohm and
0.173 fF per um (the router ignores ``set_wire_rc -clock`` for this, which was observed: three clock
figures gave the same arrivals). The tree is balanced against wire delays three times too long.

Two tries
---------

Both start from the same placement and run to the extracted final database.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew after the tree
     - Skew extracted
   * - New clock plan (``runs/hold-sram.rst``), tree settings as they are
     - 0.161 ns
     - 0.244 ns
   * - The same, signal wire figures set to the extracted ones during the tree stage
     - 0.190 ns
     - 0.318 ns
   * - The same, estimates from the extraction rules in every stage
     - 0.850 ns
     - 0.743 ns

Neither try helps: with estimates nearer the extraction, the tree builder chose deeper trees with
later, less even arrivals. The tree's settings are kept. The skew stays well inside what sign-off
judges (the port registers' spread and the slack), and hold has +0.190 ns (slow) and +0.074 ns
(fast) on the new base. The first place to look, if the floorplan moves, is still the spare flops'
leaf nets.
