# 100 MHZ BASE
# Read ahead of flow/stages.mk when make runs without GRADE. The RTL, macros, outline, pins and floorplan are those
# of release 1.3; these settings lay the base out again for less workload power at 100 MHz. The power breakdown, the
# trials and their figures are in runs/base-power.rst. A setting that is not named here keeps its value in
# flow/stages.mk, which is release 1.3's.

# The resets of both domains get buffer trees of their own (flow/reset_tree.tcl) in place of the repair's chains,
# as on the 125 MHz grade. The last clk_acq reset pin was 4.10 ns after the mux at the slow corner, with a skew of
# 3.20 ns.
FLOW_RESET_TREE := 1

# The chip's slot fixes the box of the L at 2,750.40 um, the outline of the abstract that the chip holds since release
# 1.3, and the pins follow from it. Left to the utilization, the side follows the cell area, and the netlist of the
# mended flush status gave 2,749.44 um, which moves the outline and every pin.
FLOW_DIE_SIDE := 2750.40

# Every spare flop hangs on a clock leaf that runs on every cycle, and release 1.3's 309 took 1.35 mW of the 41.74 mW
# on the workload, with their share of the tree on top. A group now gets a flop only where no spare flop on the same
# clock stands within 200 um, which leaves 79 of them (6 of them in the readout hub) and every group's gates as
# before. Spares stay above 2% of the cell area with a group within 100 um of every cell.
FLOW_SPARE_FLOP_REACH := 200

# The tree builder's own choice took 6.2 mW in release 1.3, most of it in buffers, whose two stages cost three to four
# times an inverter's internal energy for the same drive, and in edges sharper than the sign-off limit of 150 ps at
# typical asks. The tree is built from inverters alone and aimed at a slew of 0.25 ns at the clock pins, which gave
# 103 ps at typical in the trial (runs/base-power.rst).
FLOW_CTS_BUFFERS := sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16
FLOW_CTS_MAX_SLEW := 0.25

# With that tree, the taps within 800 um of some SRAMs come too late for the 0.8 ns lead. Within 2,000 um, as on the
# grade, every SRAM finds one.
FLOW_SRAM_TAP_REACH := 2000

# Revision B's stall rule: with spare flops 200 um apart, its NOR of the held requests stood 950 um from the ready
# flop, and its output reached 3.05 ns of slew at the slow corner against the library's 2.507 ns. Beyond 600 um the
# script repeats that output with two spare inverters (eco/stall.tcl).
ECO_REPEAT_DISTANCE := 600
