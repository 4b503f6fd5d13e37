Spare cells
===========

The block carries spare cells so that a later stepping can change its logic in metal alone. This
note maps them, and shows which of them revision B rewires and what is left for the next stepping.

Groups
------

A spare group is one row of cells whose inputs are tied: a 4-input NAND and NOR, an AND-OR
(``a21o``), an AND-OR-invert (``a22oi``), an inverter and, where the group needs one, a scan flop,
with the tie cells that hold their inputs. A flop's clock pin hangs on a leaf of the ``clk_acq``
tree and its scan input on a chain, so a change can use it without touching the tree or the chains.
``flow/spares.tcl`` places the groups after global placement.

Every spare flop is clocked on every cycle, so each costs clock power while unused: release 1.3's
309 took 1.35 mW of the base's 41.74 mW on the workload. Since release 1.4 a group of the base gets
a flop only where no spare flop on the same clock stands within 200 um of it
(``FLOW_SPARE_FLOP_REACH`` in ``flow/base.mk``), which leaves 79 flops, six of them in the hub
cluster, and every group's gates (``runs/base-power.rst``). The 125 MHz grade keeps a flop in every
group.

- Two rows of groups run along each SRAM channel, about 45 um from either SRAM edge, with a group
  every 140 um at most.
- The logic band has a group on a 120 um lattice, and a group is added wherever a row lies more
  than 90 um from every group.
- Beside the readout hub stand ten sets of gates without a flop and one group of six flops (four
  on ``clk_acq``, two on ``clk_disp``), for the saturation flag of revision B.

The places in the table below are those of the routed base. They differ from the list that the
spare stage writes (``build/flow/spare_map.txt``), since detailed placement legalizes the cells
afterwards.

Finding the used spares
-----------------------

``scripts/spare_map.tcl`` reads one routed database in the router and writes every spare cell with
its place, the net of each signal pin, and for each output the loads outside its own group.
``scripts/spare_report.tcl`` compares the table of a revision with the base's. A spare is used when
one of its pins is on another net, or one of its outputs drives a load outside its group that it
did not drive before. A tie cell that only lost a load of its own group counts as unused. The
report compares each change alone (``build/eco/stall``, ``build/eco/flag``) and revision B, which
carries both, so each used cell is named with the change that used it. No list of intended cells
enters the comparison.

``make spare-map`` writes the tables below and the picture again. ``make handoff-b`` puts the same
map, one cell a line, into ``build/handoff_b/rast_spares.txt``.

Revision B
----------

The figures below come from the databases that the ECO scripts wrote on the routed base of
``build/flow/final.odb``.

- The saturation flag uses the hub cluster. It takes 41 of the 50 gates of the ten sets and one of
  the six flops, all in the cluster.
- The stall rule takes 26 gates and three flops from 16 groups of the logic band between the hub
  and the inner corner of the L, where the ready flop and the record pins sit. With flops 200 um
  apart, its three history flops stand up to 238 um from the logic they follow, and two spare
  inverters half-way repeat the 737 um wire from its NOR to the ready flop (``eco/stall.tcl``).
- No cell is used by both changes, and revision B uses exactly the cells of the two changes.

.. figure:: spares.png
   :width: 400

   Spare groups (blue squares), the cells that the stall rule uses (green) and those that the
   saturation flag uses (red), over the L with its SRAMs (grey).

The hub cluster is nearly used up. A later change at the readout hub has 9 gates and 5 flops
there, and must otherwise reach into the band groups around it, which lie 120 um apart, with a flop
at least every 200 um. A change that needs flops spread over the logic will find them farther away
than in release 1.3, and its long wires may need spare inverters as repeaters, as the stall rule's
did.

The 125 MHz grade
-----------------

The grade places its spares by the same rules on its own routed layout: 2,805 cells in 314 groups,
42,849 um2 or 4.87% of its standard-cell area, with every cell within 87.7 um of a group
(``make check-floorplan`` on the grade, ``runs/grade-125.rst``). The grade's cells stand in other
places than the base's, so revision B is made again on the grade by the same scripts, which find
their spares by query (``runs/eco-125-b.rst``). It uses 69 cells, 42 for the saturation flag in the
hub cluster and 27 for the stall rule in 15 groups of the logic band. ``make spare-map-125-b``
writes the map, one cell a line, to ``build/handoff_125_b/rast_spares.txt`` and the tables and
picture below. ``make spare-map-125`` writes the grade's map before the change to
``build/handoff_125/``.

.. include:: spares_125.rst

The small-outline derivative
----------------------------

The derivative places its spares by the base's rules on its smaller L: 1,830 cells in 245 groups,
2.43% of its standard-cell area, 63 of them flops, with every cell within 88.5 um of a group
(``make check-floorplan-s``, ``runs/small-outline.rst``). Revision B is made again on it by the same
scripts. It uses 71 cells, 42 for the saturation flag in the hub cluster and 29 for the stall
rule in 17 groups of the logic band, two of them spare inverters that repeat its 846 um wire to the
ready flop. ``make spare-map-s`` writes the map to
``build/handoff_s_b/rast_spares.txt`` and the tables and picture below.

.. include:: spares_s.rst

.. The tables below are generated by scripts/spare_report.tcl from the spare tables that scripts/spare_map.tcl
   writes of each database (make spare-map). They are not edited by hand.

Used spares
~~~~~~~~~~~

.. csv-table::
   :header: "Change", "Cell", "Type", "x (um)", "y (um)", "Pins rewired"
   :widths: 10 34 14 12 12 18

   stall, spare_72_flop0, sdfrbpq_1, 818.88, 778.68, "D, Q, RESET_B"
   stall, spare_74_flop0, sdfrbpq_1, 818.88, 1016.82, "D, Q, RESET_B"
   stall, spare_93_nor41, nor4_1, 894.24, 899.64, "A, B, C, D, Y"
   stall, spare_115_andorinv3, a22oi_1, 1015.68, 778.68, "A1, A2, Y"
   stall, spare_115_nor41, nor4_1, 1016.16, 774.90, "A, B, C, D, Y"
   stall, spare_116_andorinv3, a22oi_1, 1010.88, 899.64, "A1, A2, Y"
   stall, spare_116_flop0, sdfrbpq_1, 1015.68, 899.64, "D, Q, RESET_B"
   stall, spare_116_nor41, nor4_1, 1004.64, 899.64, "A, B, Y"
   stall, spare_117_andorinv3, a22oi_1, 1020.96, 1016.82, "A1, A2, Y"
   stall, spare_117_nor41, nor4_1, 1012.32, 1020.60, "A, B, Y"
   stall, spare_118_nor41, nor4_1, 1013.76, 1137.78, "A, B, C, D, Y"
   stall, spare_138_andorinv3, a22oi_1, 1140.00, 778.68, "A1, A2, Y"
   stall, spare_138_nor41, nor4_1, 1133.76, 778.68, "A, B, C, D, Y"
   stall, spare_139_andorinv3, a22oi_1, 1140.48, 899.64, "A1, A2, Y"
   stall, spare_139_nor41, nor4_1, 1134.24, 899.64, "A, B, Y"
   stall, spare_140_andorinv3, a22oi_1, 1140.48, 1016.82, "A1, A2, Y"
   stall, spare_140_inv4, inv_2, 1144.80, 1016.82, "A, Y"
   stall, spare_140_nor41, nor4_1, 1133.28, 1016.82, "A, B, Y"
   stall, spare_141_andorinv3, a22oi_1, 1130.88, 1137.78, "A1, A2, Y"
   stall, spare_141_inv4, inv_2, 1133.76, 1137.78, "A, Y"
   stall, spare_141_nor41, nor4_1, 1124.64, 1137.78, "A, B, Y"
   stall, spare_161_nor41, nor4_1, 1251.36, 778.68, "A, B, C, D, Y"
   stall, spare_162_andorinv3, a22oi_1, 1250.88, 899.64, "A1, A2, Y"
   stall, spare_162_nor41, nor4_1, 1244.64, 899.64, "A, B, Y"
   stall, spare_163_andorinv3, a22oi_1, 1259.52, 1016.82, "A1, A2, Y"
   stall, spare_163_nor41, nor4_1, 1253.76, 1013.04, "A, B, Y"
   stall, spare_164_nor41, nor4_1, 1253.28, 1137.78, "A, B, Y"
   stall, spare_187_inv4, inv_2, 1372.80, 1134.00, "A, Y"
   stall, spare_187_nand40, nand4_1, 1359.36, 1141.56, "A, B, C, D, Y"
   flag, spare_hub_0_andor2, a21o_1, 1313.76, 412.02, "A1, A2, B1, X"
   flag, spare_hub_0_andorinv3, a22oi_1, 1317.60, 412.02, "A1, A2, Y"
   flag, spare_hub_0_inv4, inv_2, 1322.40, 412.02, "A, Y"
   flag, spare_hub_0_nand40, nand4_1, 1308.00, 412.02, "A, B, C, D, Y"
   flag, spare_hub_0_nor41, nor4_1, 1310.88, 412.02, "A, B, C, D, Y"
   flag, spare_hub_1_andor2, a21o_1, 1309.44, 415.80, "A1, A2, X"
   flag, spare_hub_1_andorinv3, a22oi_1, 1318.56, 419.58, "A1, A2, Y"
   flag, spare_hub_1_nand40, nand4_1, 1303.68, 415.80, "A, B, C, D, Y"
   flag, spare_hub_1_nor41, nor4_1, 1306.56, 415.80, "A, B, Y"
   flag, spare_hub_2_andor2, a21o_1, 1313.76, 408.24, "A1, A2, B1, X"
   flag, spare_hub_2_andorinv3, a22oi_1, 1317.12, 408.24, "A1, A2, Y"
   flag, spare_hub_2_nand40, nand4_1, 1305.12, 408.24, "A, B, C, D, Y"
   flag, spare_hub_2_nor41, nor4_1, 1310.88, 408.24, "A, B, C, D, Y"
   flag, spare_hub_3_andor2, a21o_1, 1312.32, 419.58, "A1, A2, X"
   flag, spare_hub_3_andorinv3, a22oi_1, 1315.68, 419.58, "A1, A2, Y"
   flag, spare_hub_3_inv4, inv_2, 1321.44, 419.58, "A, Y"
   flag, spare_hub_3_nand40, nand4_1, 1304.64, 419.58, "A, B, C, D, Y"
   flag, spare_hub_3_nor41, nor4_1, 1307.52, 419.58, "A, B, C, D, Y"
   flag, spare_hub_4_andorinv3, a22oi_1, 1318.56, 404.46, "A1, A2, Y"
   flag, spare_hub_4_nand40, nand4_1, 1302.24, 400.68, "A, B, C, D, Y"
   flag, spare_hub_4_nor41, nor4_1, 1308.00, 400.68, "A, B, Y"
   flag, spare_hub_5_andor2, a21o_1, 1310.40, 427.14, "A1, A2, X"
   flag, spare_hub_5_andorinv3, a22oi_1, 1320.00, 427.14, "A1, A2, Y"
   flag, spare_hub_5_inv4, inv_2, 1324.80, 427.14, "A, Y"
   flag, spare_hub_5_nand40, nand4_1, 1307.04, 423.36, "A, B, C, D, Y"
   flag, spare_hub_5_nor41, nor4_1, 1305.60, 427.14, "A, B, Y"
   flag, spare_hub_6_andorinv3, a22oi_1, 1317.12, 400.68, "A1, A2, Y"
   flag, spare_hub_6_inv4, inv_2, 1320.00, 400.68, "A, Y"
   flag, spare_hub_6_nand40, nand4_1, 1305.12, 400.68, "A, B, C, D, Y"
   flag, spare_hub_6_nor41, nor4_1, 1310.88, 400.68, "A, B, C, D, Y"
   flag, spare_hub_7_andor2, a21o_1, 1313.76, 427.14, "A1, A2, X"
   flag, spare_hub_7_andorinv3, a22oi_1, 1317.12, 427.14, "A1, A2, Y"
   flag, spare_hub_7_inv4, inv_2, 1322.88, 427.14, "A, Y"
   flag, spare_hub_7_nand40, nand4_1, 1302.72, 427.14, "A, B, C, D, Y"
   flag, spare_hub_7_nor41, nor4_1, 1304.16, 430.92, "A, B, C, D, Y"
   flag, spare_hub_8_andorinv3, a22oi_1, 1317.60, 393.12, "A1, A2, Y"
   flag, spare_hub_8_nand40, nand4_1, 1305.60, 396.90, "A, B, C, D, Y"
   flag, spare_hub_8_nor41, nor4_1, 1308.48, 396.90, "A, B, Y"
   flag, spare_hub_9_andorinv3, a22oi_1, 1296.48, 408.24, "A1, A2, Y"
   flag, spare_hub_9_nand40, nand4_1, 1285.44, 412.02, "A, B, C, D, Y"
   flag, spare_hub_9_nor41, nor4_1, 1288.32, 412.02, "A, B, Y"
   flag, spare_hub_flops_flop3, sdfrbpq_1, 1316.64, 434.70, "D, Q, RESET_B"

Left for a later stepping
~~~~~~~~~~~~~~~~~~~~~~~~~

Of 314 groups, 287 are untouched. The hub cluster keeps 9 gates and 5 flops.

.. list-table::
   :header-rows: 1

   * - Type
     - Placed
     - Used
     - Left
   * - a21o_1
     - 313
     - 6
     - 307
   * - a22oi_1
     - 313
     - 19
     - 294
   * - inv_2
     - 313
     - 8
     - 305
   * - nand4_1
     - 313
     - 11
     - 302
   * - nor4_1
     - 313
     - 23
     - 290
   * - sdfrbpq_1
     - 79
     - 4
     - 75
   * - tiehi
     - 75
     - 0
     - 75
   * - tielo
     - 626
     - 0
     - 626

Spare groups
~~~~~~~~~~~~

Each group is one row of cells. The place is the lower left corner of its first cell.

.. csv-table::
   :header: "Group", "x (um)", "y (um)", "Cells"
   :widths: 20 12 12 56

   spare_1, 57.12, 389.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_2, 197.28, 389.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_3, 318.72, 389.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_4, 458.88, 389.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_5, 580.32, 389.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_6, 719.52, 389.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_7, 66.72, 483.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_8, 197.28, 483.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_9, 327.84, 483.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_10, 457.44, 483.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_11, 588.48, 480.06, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_12, 720.48, 483.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_13, 2002.56, 631.26, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_14, 2142.72, 635.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_15, 2264.16, 635.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_16, 2404.32, 635.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_17, 2525.76, 635.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_18, 2665.92, 635.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_19, 2011.68, 725.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_20, 2142.72, 729.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_21, 2273.28, 729.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_22, 2404.32, 729.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_23, 2534.88, 729.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_24, 2665.92, 729.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_25, 57.12, 1323.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_26, 197.28, 1323.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_27, 318.72, 1323.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_28, 458.88, 1323.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_29, 580.32, 1323.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_30, 720.48, 1323.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_31, 66.72, 1417.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_32, 196.80, 1417.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_33, 326.88, 1413.72, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_34, 458.88, 1417.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_35, 589.44, 1417.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_36, 720.48, 1417.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_37, 57.12, 2256.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_38, 197.28, 2256.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_39, 318.72, 2256.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_40, 458.88, 2256.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_41, 580.32, 2256.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_42, 720.48, 2256.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_43, 64.32, 2354.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_44, 197.28, 2351.16, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_45, 327.84, 2351.16, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_46, 458.88, 2351.16, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_47, 589.44, 2351.16, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_48, 713.28, 2347.38, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_49, 48.00, 514.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_50, 49.44, 1296.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_51, 48.48, 1447.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_52, 168.48, 514.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_53, 170.88, 1296.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_54, 160.80, 1443.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_55, 288.48, 514.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_56, 292.32, 1292.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_57, 289.92, 1443.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_58, 412.80, 514.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_59, 412.32, 1296.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_60, 409.92, 1440.18, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_61, 527.04, 514.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_62, 528.96, 1292.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_63, 527.04, 1447.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_64, 649.44, 514.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_65, 650.40, 1296.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_66, 648.96, 1447.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_67, 804.96, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_68, 804.96, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_69, 804.96, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_70, 763.68, 506.52, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_71, 804.96, 657.72, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_72, 804.96, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_73, 804.96, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_74, 804.96, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_75, 804.96, 1141.56, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_76, 804.96, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_77, 804.96, 1489.32, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_78, 804.96, 1621.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_79, 804.96, 1738.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_80, 804.96, 1855.98, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_81, 804.96, 1976.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_82, 804.96, 2097.90, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_83, 804.96, 2457.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_84, 804.96, 2577.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_85, 804.96, 2698.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_86, 890.88, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_87, 890.40, 173.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_88, 890.40, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_89, 891.36, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_90, 888.48, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_91, 888.48, 661.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_92, 890.88, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_93, 891.36, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_94, 890.40, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_95, 890.88, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_96, 881.76, 1254.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_97, 891.36, 1379.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_98, 887.52, 1496.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_99, 890.40, 1617.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_100, 890.88, 1738.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_101, 891.36, 1855.98, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_102, 890.40, 1976.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_103, 890.40, 2094.12, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_104, 881.76, 2218.86, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_105, 893.76, 2336.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_106, 890.40, 2457.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_107, 890.88, 2577.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_108, 890.88, 2698.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_109, 1010.88, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_110, 1001.76, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_111, 1008.96, 294.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_112, 1000.32, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_113, 1010.88, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_114, 1003.68, 665.28, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_115, 1010.88, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_116, 1001.76, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_117, 1009.44, 1020.60, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_118, 1008.96, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_119, 1009.44, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_120, 1005.12, 1379.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_121, 1010.40, 1496.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_122, 1001.76, 1617.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_123, 1010.88, 1738.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_124, 1003.20, 1855.98, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_125, 1011.36, 1973.16, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_126, 1013.76, 2101.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_127, 1011.84, 2215.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_128, 1008.96, 2339.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_129, 1009.92, 2457.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_130, 1001.76, 2577.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_131, 1010.88, 2698.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_132, 1130.88, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_133, 1130.40, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_134, 1130.88, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_135, 1127.04, 415.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_136, 1130.88, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_137, 1131.36, 653.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_138, 1130.88, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_139, 1131.36, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_140, 1130.40, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_141, 1121.76, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_142, 1130.88, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_143, 1123.68, 1379.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_144, 1130.40, 1496.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_145, 1130.88, 1617.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_146, 1130.88, 1738.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_147, 1129.44, 1859.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_148, 1130.88, 1976.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_149, 1121.76, 2097.90, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_150, 1130.88, 2215.08, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_151, 1121.76, 2339.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_152, 1130.88, 2457.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_153, 1128.96, 2577.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_154, 1130.88, 2698.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_155, 1241.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_156, 1250.88, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_157, 1243.20, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_158, 1249.92, 423.36, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_159, 1248.00, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_160, 1241.28, 657.72, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_161, 1248.48, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_162, 1241.76, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_163, 1250.88, 1013.04, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_164, 1250.40, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_165, 1250.88, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_166, 1251.36, 1379.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_167, 1250.88, 1496.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_168, 1241.76, 1617.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_169, 1250.88, 1738.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_170, 1241.76, 1859.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_171, 1250.88, 1976.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_172, 1250.88, 2097.90, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_173, 1250.88, 2218.86, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_174, 1251.36, 2339.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_175, 1250.88, 2457.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_176, 1241.76, 2577.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_177, 1250.88, 2698.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_178, 1368.00, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_179, 1369.44, 173.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_180, 1370.88, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_181, 1369.92, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_182, 1367.52, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_183, 1369.44, 657.72, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_184, 1370.88, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_185, 1371.36, 895.86, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_186, 1368.96, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_187, 1359.36, 1141.56, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_188, 1370.40, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_189, 1361.28, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_190, 1347.36, 1496.88, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_191, 1347.36, 1617.84, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_192, 1347.36, 1738.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_193, 1347.36, 1859.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_194, 1347.36, 1976.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_195, 1328.64, 2097.90, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_196, 1347.36, 2218.86, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_197, 1328.64, 2339.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_198, 1347.36, 2457.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_199, 1347.36, 2577.96, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_200, 1347.36, 2698.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_201, 1481.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_202, 1490.88, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_203, 1481.76, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_204, 1491.36, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_205, 1481.76, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_206, 1489.44, 657.72, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_207, 1481.76, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_208, 1491.36, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_209, 1490.88, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_210, 1490.88, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_211, 1490.88, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_212, 1491.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_213, 1610.88, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_214, 1610.88, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_215, 1610.88, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_216, 1611.36, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_217, 1609.44, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_218, 1607.52, 657.72, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_219, 1609.92, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_220, 1610.40, 895.86, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_221, 1601.76, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_222, 1610.88, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_223, 1601.76, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_224, 1611.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_225, 1721.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_226, 1730.88, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_227, 1721.76, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_228, 1731.36, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_229, 1720.80, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_230, 1729.92, 653.94, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_231, 1721.28, 778.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_232, 1729.44, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_233, 1730.88, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_234, 1730.88, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_235, 1730.88, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_236, 1731.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_237, 1849.44, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_238, 1851.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_239, 1851.36, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_240, 1851.36, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_241, 1851.36, 540.54, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_242, 1850.40, 661.50, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_243, 1852.80, 782.46, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_244, 1849.92, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_245, 1841.76, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_246, 1851.36, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_247, 1841.76, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_248, 1851.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_249, 1961.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_250, 1971.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_251, 1908.96, 298.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_252, 1927.68, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_253, 1926.72, 536.76, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_254, 1969.92, 756.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_255, 1927.68, 899.64, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_256, 1927.68, 1016.82, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_257, 1971.36, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_258, 1971.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_259, 1971.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_260, 2091.36, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_261, 2091.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_262, 2091.36, 241.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_263, 2086.08, 759.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_264, 2081.76, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_265, 2091.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_266, 2081.76, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_267, 2201.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_268, 2211.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_269, 2201.76, 241.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_270, 2210.40, 756.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_271, 2211.36, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_272, 2211.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_273, 2211.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_274, 2331.36, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_275, 2331.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_276, 2331.36, 241.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_277, 2326.56, 759.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_278, 2321.76, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_279, 2331.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_280, 2321.76, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_281, 2441.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_282, 2451.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_283, 2441.76, 241.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_284, 2451.36, 759.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_285, 2451.36, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_286, 2451.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_287, 2451.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_288, 2571.36, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_289, 2571.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_290, 2571.36, 241.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_291, 2573.76, 756.00, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_292, 2561.76, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_293, 2571.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_294, 2561.76, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_295, 2681.76, 56.70, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_296, 2691.36, 177.66, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_297, 2681.76, 241.92, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_298, 2676.48, 759.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, sdfrbpq_1, 2 tielo, tiehi"
   spare_299, 2691.36, 1137.78, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_300, 2691.36, 1258.74, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_301, 2691.36, 1360.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_302, 804.96, 2188.62, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_303, 819.36, 2279.34, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_0, 1308.00, 412.02, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_1, 1303.68, 415.80, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_2, 1305.12, 408.24, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_3, 1304.64, 419.58, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_4, 1302.24, 400.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_5, 1305.60, 427.14, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_6, 1305.12, 400.68, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_7, 1302.72, 427.14, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_8, 1305.60, 396.90, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_9, 1285.44, 412.02, "nand4_1, nor4_1, a21o_1, a22oi_1, inv_2, 2 tielo"
   spare_hub_flops, 1263.36, 430.92, "6 sdfrbpq_1, 2 tiehi"
