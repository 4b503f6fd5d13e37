# 125 MHZ SPEED GRADE
# Read ahead of flow/stages.mk when make runs with GRADE=125. The RTL, macros, outline, pins, floorplan and spares are
# the base's; these settings differ, each for the reason given (runs/grade-125.rst).

# Timed at the base's routed layout with clk_acq at 8.0 ns, the SRAM read had +0.31 ns at the slow corner, with the
# SRAM clocks 0.69 to 0.85 ns ahead of their bank registers. A lead of 1.05 ns, within 0.15, moves 0.2 to 0.36 ns of
# the cycle from the data inputs, which had +6.5 ns (data) and +1.9 ns (address) there, to the read. The control
# input A_MEN, with +0.61 ns, then rests on the repair.
# Within the base's reach of 800 um, bank 0 at the southwest corner found no tap earlier than 0.82 ns ahead, and
# within 1,400 um it depended on the placement. Within 2,000 um it reaches a first-level tap of the tree.
FLOW_SRAM_CLOCK_LEAD := 1.05
FLOW_SRAM_CLOCK_TOLERANCE := 0.15
FLOW_SRAM_TAP_REACH := 2000

# The chip's slot fixes the box of the L at 2,750.40 um, the outline of the abstract that the chip holds since release
# 1.3, and the pins follow from it. Left to the utilization, the side follows the cell area, and the netlist of the
# mended flush status gave 2,749.44 um, which moves the outline and every pin.
FLOW_DIE_SIDE := 2750.40

# The coalescers' and banks' logic had +0.34 and +0.40 ns there, against an aim of 0.4 ns (5% of the period) at
# sign-off. The repair aims at 0.5 ns, since setup reads better once the wires are extracted than at global route.
FLOW_SETUP_MARGIN := 0.5

# The resets of both domains get buffer trees of their own (flow/reset_tree.tcl) in place of the repair's chains
FLOW_RESET_TREE := 1
