# Coldwater-RAST

Coldwater-RAST is the digital-phosphor waveform rasterizer of one channel of a four-channel
oscilloscope acquisition ASIC, in IHP SG13G2. It takes records of eight 8-bit samples per beat at
100 MHz, reduces each display column to a min/max span joined to the previous column, counts hits
in a 512 x 128 raster of 8-bit saturating counters held in eight 1024 x 64 SRAMs, and sends the
raster out, read and cleared, on a 75 MHz display clock. The block is one flat level, `rast`, on an
L-shaped outline around the acquisition controller, with spare cells, full scan and clock gating.
Revision B is a metal-only stepping of the routed base with a stricter record stall rule and a
sticky saturation flag (`doc/interface.rst`, section Revision B). The 125 MHz grade, `rast_125`, is
the base's RTL with `clk_acq` at 8.0 ns, laid out on its own on the same outline and pins
(`doc/integration.rst`, section The 125 MHz grade), and `rast_125_b` is revision B made again on the
grade's layout from the grade's own spares. The small-outline derivative, `rast_s`, is the base's
netlist on a square L of 2,499.84 um for a cost-reduced chip, with its own floorplan, and `rast_s_b`
is revision B made on it from its own spares (`doc/integration.rst`, section The small-outline
derivative).

![Routed block](doc/layout.png)

The picture is drawn from the routed GDS of the base of release 1.6, the layout of commit 64da0a0 (`make layout-image`). The 125 MHz grade's is `doc/layout_125.png` (`make GRADE=125 layout-image`), and the derivative's `doc/layout_s.png` (`make layout-image-s`).

## Status

**Release 1.6 is commit 64da0a0: the flush status mended, every level laid out again.** A display
reset that discards a register reply written into the FIFO in the cycle before the flush decision
now sets `FIFO_FLUSHED`, which it left clear before, so firmware that waits for a reply unless
`FIFO_FLUSHED` reports it lost no longer hangs (`runs/flush-status.rst`). The change is one term of
`rtl/rast_readout.sv`, and the testbench's read trials fail on the old RTL and pass on the new on
both revisions. All six levels are laid out again from the mended RTL: the base, the 125 MHz grade
and the small-outline derivative by new runs of the flow, with the same outlines and pins as in
release 1.5, and each revision B by the same two ECO scripts on its new base, with their proofs.
The flow now fixes the box of the base and the grade at 2,750.40 um, and hangs the SRAM clocks on
taps of either polarity within the fanout limit and the tree's slew aim. `make signoff
SIGNOFF_FLAGS="-j 12 --release"` in a clean clone of commit 64da0a0 with an empty `build/` gave
**SIGNOFF PASS** with `--release` on all six levels, `rast`, `rast_b`, `rast_125`, `rast_125_b`,
`rast_s` and `rast_s_b`, in 1 h 39 min, and every project check passed (`runs/signoff-close.rst`,
ninth run). The chip takes new views of every level from `make handoff`, `make handoff-b`, `make
handoff-125`, `make handoff-125-b`, `make handoff-s` and `make handoff-s-b` (`doc/integration.rst`,
section Release 1.6). `make ci` (`.ci/run`) on a fresh clone of commit 64da0a0 with an empty home
folder ended `ci: 27 passed, 0 failed` in 889 s.

Release 1.5 (commit 48d5528) added the small-outline derivative, `rast_s`, the base's netlist on a
square L of 2,499.84 um for the cost-reduced chip's slot of 2,500 um, with the base's pins on the
same edges in the same order and its own floorplan (three upright pairs in the west column with 136
um channels, `flow/small.mk`), and `rast_s_b`, revision B made on it from its own spares
(`runs/small-outline.rst`). Its clean `make signoff` with `--release` passed on all six levels in
1 h 39 min (`runs/signoff-close.rst`, eighth run).

Release 1.4 (commit 239fdb7) laid the base out again for power. The base, `rast`, has the
same RTL, outline and pins, and takes 38.56 mW on the workload run at the typical corner against
release 1.3's 41.74 mW (7.6% less; estimates from zero-delay activity). The settings are in
`flow/base.mk`: reset trees, a spare flop only where none stands within 200 um, and a clock tree of
inverters aimed at 0.25 ns of slew (`runs/base-power.rst`). Revision B, `rast_b`, is made again on
it through its two ECO scripts. The grade's two levels keep release 1.3's routed DEFs byte for byte.
What the chip sees change is in `doc/integration.rst`, section The base of release 1.4, and the
chip takes the views of each level from `make handoff`, `make handoff-b`, `make handoff-125` and
`make handoff-125-b`.

Its whole sign-off (`runs/signoff-close.rst`, seventh run) ran `make signoff` in a clean clone
of commit 239fdb7 with an empty `build/` and gave **SIGNOFF PASS** on all four levels, `rast`,
`rast_b`, `rast_125` and `rast_125_b`, in 2 h 31 min, and every project check passed on each:
floorplan, scan, reset X, both antenna decks on the GDS, the XOR of each revision B against its base
(with the bad input failing), and the pin comparisons. From that commit `signoff run --release`
passed on `signoff/rast.toml` (30 passed), `signoff/rast_b.toml` (31), `signoff/rast_125.toml`
(30) and `signoff/rast_125_b.toml` (31), each with `record` 21 of 21.

Release 1.3 (commit 629423f) added `rast_125_b`, revision B made on the grade's routed layout
from the grade's own spares (`runs/eco-125-b.rst`), and carried the base, revision B and the grade
of release 1.2 unchanged. Its clean `make signoff` (sixth run) and its four `signoff run --release`
runs passed (`runs/signoff-close.rst`, section Release 1.3).

Release 1.2 (commit 48aaecd) added the 125 MHz grade, `rast_125`, with the base and revision B of
release 1.1.

Release 1.1 (commit 3c3166e) holds the same base and revision B. Release 1.0 (commit 99ea609) has
three decap cells beside the router's diodes, which the kit's antenna deck marks, where release 1.1
has plain fill cells (`runs/antenna-gds.rst`).

The testbench changed at commit a35b7ff. The release figures that cross between the clocks are
bounds in both clock periods (`doc/interface.rst`, Release), and every run of both revisions passes
at `clk_acq` 10.0 and 8.0 ns against `clk_disp` 11.111, 13.333 and 15.0 ns (`make bench-ratios`,
`runs/bench-ratios.rst`).

## Targets and results

Every column comes from the whole sign-off runs of release 1.6: `make signoff SIGNOFF_FLAGS="-j 12
--release"` in a clean clone of commit 64da0a0 (`runs/signoff-close.rst`, ninth run; each level's
`build/signoff/LEVEL/report.json`), with the project's checks of that run and the reports named in the
last column, made from its build. The routed DEFs, SHA-256: base `bc91d540331c...`, revision B
`9095445ebb55...`, grade `1ed40348fdbf...`, `rast_125_b` `5f69ea535489...`, derivative
`d42fc546d17d...`, `rast_s_b` `ad01b8a2217e...`.

| Target | Specification | Base (`rast`) | Revision B (`rast_b`) | 125 MHz grade (`rast_125`) | Revision B on the grade (`rast_125_b`) | Small outline (`rast_s`) | Revision B on it (`rast_s_b`) | Run |
|---|---|---|---|---|---|---|---|---|
| Clock, `clk_acq` | 10.0 ns (grade 8.0 ns), setup uncertainty 0.3 ns | setup slack +2.249 ns at slow (1.08 V, 125 C), 5% OCV; +4.231 typical, +4.597 fast; every path class +2.24 ns or more (the SRAM read) | +2.250 ns at slow; paths through the change +3.296 ns or more (`rec_ready` +4.089) | +0.565 ns at slow (the SRAM read), +1.958 typical, +2.638 fast; every path class +0.56 ns or more | +0.565 ns at slow, +1.957 typical, +2.637 fast; paths through the change +1.309 ns or more (`rec_ready`) | +2.051 ns at slow, +3.784 typical, +4.461 fast; every path class +2.05 ns or more (bank logic; the SRAM read +2.152) | +2.050 ns at slow; paths through the change +2.601 ns or more (`rec_ready` +3.076) | sign-off runs; `make timing-classes`, `make eco-paths` on each layout |
| Clock, `clk_disp` | 13.333 ns | met inside the figure above (worst of both clocks); +3.417 ns in the flow's extracted report | +3.412 ns in the ECO's report | met; +2.973 ns in the flow's extracted report | met inside the figure above | met; +3.580 ns in the flow's extracted report | met inside the figure above | sign-off runs, `build/flow*/final_timing.rpt`, `build/eco/b/final_timing.rpt` |
| Hold, slow / typical / fast | uncertainty 0.05 ns | +0.170 / +0.112 / +0.078 ns | +0.170 / +0.113 / +0.078 ns; through the change +0.155 ns at fast | +0.236 / +0.146 / +0.074 ns | +0.237 / +0.147 / +0.074 ns; through the change +0.142 ns at fast | +0.059 / +0.050 / +0.013 ns (the SRAM data inputs at fast) | +0.059 / +0.050 / +0.013 ns; through the change +0.140 ns at fast | sign-off runs; `make eco-paths` |
| Scan shift mode | 40 ns, both clocks | setup +29.997 ns at slow (+31.407 typical, +32.191 fast), on the path-delay bound from `rst_acq_n` through the test-mode bypass; hold +0.078 ns | setup +29.993 ns, hold +0.078 ns | setup +29.563 ns at slow (+31.123 typical, +32.007 fast); hold +0.074 ns | setup +29.563 ns, hold +0.074 ns | setup +30.159 ns at slow (+31.491 typical, +32.222 fast); hold +0.013 ns | setup +30.152 ns, hold +0.013 ns | sign-off runs |
| Port budgets and skew | rec_* 4.0 in, 4.5 out; out_* 6.0 in, 6.7 out | met; port-register skew at slow 0.235 ns (`clk_acq`), 0.004 ns (`clk_disp`) | 0.234 ns (`clk_acq`) | met at 8.0 ns; 0.120 ns, 0.004 ns | met at 8.0 ns; 0.120 ns (`clk_acq`) | met; 0.224 ns (`clk_acq`), 0.006 ns (`clk_disp`) | 0.224 ns (`clk_acq`) | sign-off runs |
| `clk_acq` tree |  | inverters alone, aimed at 0.25 ns slew (125 ps at the pins at typical); skew 0.543 ns late at slow, extracted; 1,065 hold cells; SRAM clocks 0.65 to 0.89 ns ahead of their write registers, routed | unchanged (frozen) | skew 0.313 ns; 242 hold cells; SRAM clocks 0.99 to 1.16 ns ahead | unchanged (frozen) | the base's settings (117 ps at typical); skew 0.541 ns; 1,540 hold cells; SRAM clocks 0.65 to 1.02 ns ahead | unchanged (frozen) | `make clock-report` on each layout (in the project's checks of the run) |
| Reset trees |  | a buffer tree from each test-mode mux: last `clk_acq` pin 1.15 ns after the mux, skew 0.23 ns at slow; recovery +7.46 ns, removal +0.46 ns | the base's; removal of the used spare flops +0.354 ns (the flag register) to +0.671 ns | last pin 1.15 ns after the mux, skew 0.24 ns; recovery +5.37 ns, removal +0.45 ns | the grade's; removal of the used spare flops +0.345 ns (the flag register) or more | last pin 1.21 ns after the mux, skew 0.27 ns; recovery +7.08 ns, removal +0.44 ns | removal of the used spare flops +0.322 ns or more | `make timing-classes` and `make eco-paths` on the layouts |
| Throughput | no stall at N = 16, spans up to 57 rows | `stall_cycles` 0 over `sustained_columns` 2,048 | 0 over 2,048 | 0 over 2,048 at 8.0 ns | 0 over 2,048 at 8.0 ns | 0 over 2,048 | 0 over 2,048 | sign-off runs |
| Size | about 31,000 cells | 31,835 logic cells, 33,581 synthesized cells | 31,869 and 33,653 (patched RTL alone) | 32,081 logic cells, 33,434 synthesized cells | 32,081 logic cells, 33,575 synthesized cells (patched RTL alone) | 31,835 logic cells, the base's netlist | 31,869, revision B's netlist | sign-off runs, `build/synth*/summary.txt` |
| Outline and pins | die area at most 7,565,000 um2 | 7,564,700 um2 (2,750.40 um square box of the L, fixed); outline and all 159 pins equal to release 1.5's abstract, and so to release 1.3's | same | same outline and all 159 pins (`make check-pins`) | the grade's outline and all 159 pins (`make check-pins-125-b`) | 6,249,200 um2 (2,499.84 um square box, limit 6,250,000); the base's 159 pins on the same edges in the same order (`make check-pins-s`), equal to release 1.5's abstract | the derivative's outline and all 159 pins (`make check-pins-s-b`) | sign-off runs; `scripts/lef_pins.py` against a build of release 1.5 (`runs/flush-status.rst`) |
| Starting utilization | 53% over the L | 53.53% placed (`make check-floorplan`) | same cells | 53.85% placed | same cells | 64.78% placed against the 64.3% that the box gives (the base's 53% does not apply) | same cells | the run's project checks |
| Static IR drop | 3% per rail | 0.069% VDD, 0.068% VSS (feed at assumed TopMetal2 crossings) | 0.069%, 0.068% | 0.060% VDD, 0.075% VSS | same | 0.051% VDD, 0.055% VSS | same | sign-off runs |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing on TopMetal2 | same | same | same | same | same | sign-off runs |
| Spare cells | 2% of cell area, a group within 100 um of every cell | 3.08%, farthest cell 90.5 um, 2,345 spares in 314 groups, 79 of them flops (a flop only where none stands within 200 um) | 71 spares used, 2,274 left | 4.87%, farthest cell 87.7 um, 2,805 spares, none used | 69 spares used, 2,736 left (`doc/spares_125.rst`) | 2.43%, farthest cell 88.5 um, 1,830 spares in 245 groups, 63 of them flops | 71 spares used, 1,759 left (`doc/spares_s.rst`) | the run's project checks, `doc/spares.rst` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna violations; the kit's antenna deck and a stricter copy on the GDS, 0 markers | same | same | same | same | same | sign-off runs, the run's project checks (`make check-antenna-gds`) |
| Coverage | 90% of lines and branches | 100% (497 lines), 100% (239 branches) | 100% (507), 100% (243) | 100% (497), 100% (239) at 8.0 ns | 100% (507), 100% (243) at 8.0 ns | 100% (497), 100% (239) | 100% (507), 100% (243) | sign-off runs |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) | 90% (27 of 30), 85% (17 of 20) | 90% (27 of 30), 90% (18 of 20), the base's survivors | 90% (27 of 30), 85% (17 of 20), revision B's survivors | 90% (27 of 30), 90% (18 of 20), the base's survivors | 90% (27 of 30), 85% (17 of 20) | sign-off runs |
| Clock pairs | release figures as bounds in both periods, `clk_acq` 8.0 to 10.0 ns, `clk_disp` 11.111 to 15.0 ns | 66 of 66 runs pass at six pairs | 72 of 72 | the base's runs at 8.0 ns | revision B's runs at 8.0 ns | the base's runs | revision B's runs | `make bench-ratios` on the RTL of commit c9a9d31 (138 of 138) |
| Power | (recorded) | 38.57 mW on the workload run, typical corner (estimate: zero-delay activity); release 1.3's 41.74 mW | 38.59 mW | 52.28 mW on the workload run at 125 MHz (estimate) | 52.30 mW (estimate) | 38.73 mW on the workload run, typical corner (estimate) | 38.75 mW | sign-off runs |
| Frozen base | placement, base layers, pins, outline, clock tree kept |  | 0 changes in each; 0 cells added, removed, resized or moved; 226 nets rerouted (92 and 134) |  | 0 changes in each against the grade; 0 cells added, removed, resized or moved |  | 0 changes in each against the derivative; 0 cells added, removed, resized or moved | sign-off runs, ECO logs |
| GDS XOR against the base | clean below Metal1 |  | clean on Activ, GatPoly, Cont, pSD, NWell and 5 other layers |  | clean against the grade on the same 10 layers |  | clean against the derivative on the same 10 layers | the run's project checks (`make check-xor`) |

Open items and limits of what was checked:

- Density rules and metal fill are not run, since the chip fills. The drop analysis assumes the
  chip's TopMetal2 pitch (`doc/integration.rst`).
- The router leaves 69 markers where pins meet the notch of the L, in every layout. It treats the
  notch as an obstruction on every layer, and only moving the notch pins 0.21 um inside the die or
  a rectangular die cleared them in trials, so the grade, which keeps the base's pins and L, keeps
  them too (`runs/notch-markers.rst`). The sign-off command's DRC and routing checks pass with them.
- Surviving mutants and why no port shows them are listed in `tb/README.rst`.
- The layout and the released views are timed at the nominal clocks only: `clk_acq` at 10.0 ns for
  the base and revision B, 8.0 ns for the grade, and `clk_disp` at 13.333 ns for all three. The
  bench runs at six pairs of periods (`runs/bench-ratios.rst`).
- In each revision B the saturation flag register has the smallest removal slack of the spare flops
  that the ECO uses: +0.354 ns at fast on the base's, +0.345 ns on the grade's and +0.360 ns on the
  derivative's, against +0.44 to +0.46 ns for the layouts' own registers. The stall rule repeats
  its wire to the ready flop with two spare inverters on the base (737 um) and on the derivative
  (846 um). On the grade, which sets no repeat distance, its NOR stands about 480 um from the gate
  that joins it to the stall term, and the wire is left as it is; the sign-off's electrical check
  passes on it.
- The derivative's hold is thin at the SRAM data inputs: +0.013 ns at fast after the 0.05 ns of
  uncertainty (bank 4), against +0.064 ns in release 1.5. Sign-off passes, and no ECO was run for it.
- The base's and the derivative's `clk_acq` trees spread wider than in release 1.5 (0.543 and 0.541
  ns late at slow in `make clock-report`, against 0.265 and 0.335 ns), and the base's `clk_disp`
  insertion grew from 0.28 to 0.48 ns. Port-register skew stays within its limit (0.235 ns of 0.5),
  and the views carry the new figures (`doc/integration.rst`, section Release 1.6).
- The sign-off command's `power_mw` counts each scan flop's clock-pin power group that has no
  condition on top of the conditioned one, twice what the library gives. On the base that adds
  3.74 mW to the 38.56 mW of release 1.5 (`runs/power-clock-groups.rst`, estimates). `power_mw` stays the bound
  and every level meets it as counted, so no item is pending on it, and the figures here are the
  command's.
- The two `clk_disp` spare flops of every level stand in the hub, and the farthest `clk_disp`
  register is 343 um (base), 306 um (grade) and 258 um (derivative) from them (`doc/plan.rst`,
  section Spare cells).
- The turned arrangement that the derivative's floorplan was compared with went only to global
  route, and its power grid was checked for connectivity alone (`runs/small-outline.rst`).
- The base's workload power misses the aim of 8% (38.40 mW) by 0.17 mW (38.57 mW in release 1.6). The rest needs RTL: clock
  gates on the readout's, ingest's, banks' and FIFO's ungated registers, and fewer enabled SRAM
  cycles, proposed with their estimates in `runs/base-power.rst`.
- `make ci` runs its four groups side by side and took 15.5 minutes (930 s) on a fresh clone of
  commit 18514bf with an empty home folder, with `rast_125_b`'s bench and both revision B levels'
  early sign-off added and no check dropped, within the aim of 20. About its first ten minutes ran
  beside the end of another sign-off run. On a fresh clone of commit f4224ce, with nothing else
  running, it took 13 minutes (782 s) and ended `ci: 20 passed, 0 failed`. On a fresh clone of commit
  d0abd7d (release 1.4's records) it took 14 minutes (858 s) and ended the same way. On a fresh
  clone of commit 48d5528 (release 1.5), with the derivative's flow, proofs, early sign-off and
  floorplan checks added, it took 13 minutes (784 s) and ended `ci: 27 passed, 0 failed`. On a fresh
  clone of commit 64da0a0 (release 1.6) with an empty home folder it took 15 minutes (889 s) and
  ended the same way. It took 24 to 27 minutes when the checks ran one after another.

RTL freeze: commit 7cf8015. The RTL has changed twice since: for the synchronizer and reset-mux
warnings (`runs/synth-warnings.rst`), and in commit c9a9d31 for the flush status
(`runs/flush-status.rst`). Bench, coverage, mutants, the clock-pair runs and equivalence were rerun on
each. Flat timing across a hierarchy does not apply: the block is one flat level.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, credit loop, memories, clocks, floorplan, revision B |
| `doc/interface.rst` | Ports, packets, registers, ordering, resets and release figures, revision B |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | Outline, pins, supply feed, clocks, port budgets, hand-off views of both revisions, of the 125 MHz grade and of the small-outline derivative |
| `doc/spares.rst`, `doc/spares_125.rst`, `doc/spares_s.rst` | Spare-cell groups, the spares each ECO used and those left, on the base, the grade and the derivative |
| `runs/` | Run table (`runs/runs.csv`), sign-off figures (`runs/signoff.csv`) and run records |
| `formal/README.rst` | The protocol models |
| `tb/README.rst` | The testbench's runs and known mutant survivors |
| `scripts/README.rst` | The project's own checks |
| `tools/README.rst` | Tool versions and which tool runs each step |

## Tools

The flow needs the machine's gatesyn (synthesis), laypnr (place and route), Poppy (simulation)
and eqcheck (equivalence), whose commands live in `tools/` (see `tools/README.rst`), OpenROAD and
KLayout for pictures, the GDS stream, the XOR and the antenna decks, Rumur for `make model`, and
the `signoff` command, which is the project's sign-off. The IHP SG13G2 kit is read where it is installed.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command, in four groups side by side: the sign-off command's lock, design, bench, mutant and coverage checks on the base; its lock, design and bench checks on revision B, the 125 MHz grade and the grade's revision B, and its lock and design checks on the derivative and its revision B, whose benches are the base's and revision B's; the clock-pair runs; and the flows of the base, the grade and the derivative through placement with equivalence of the placed netlists, early sign-off of all six levels (revision B's on its synthesized netlists) and the floorplan, scan and reset checks |
| `make bench`, `make bench-b` | The testbench's runs on the base, or on revision B's patched RTL and bench |
| `make bench-random-start` | The reset runs from three random two-state starts |
| `make bench-ratios`, `make bench-ratios-bad` | Every run of both revisions at `clk_acq` 10.0 and 8.0 ns against `clk_disp` 11.111, 13.333 and 15.0 ns, with a table of pass or fail; the `-bad` target runs the base runs on a copy whose display reset synchronizer has one stage more, and must fail |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make clock-report`, `make check-xor`, `make check-antenna-gds` | The project's own checks, each with a `-bad` target that must fail |
| `make synth` | Synthesis (`make synth DEPTH=N` for another coalescer depth) |
| `make place`, `make gds` | The flow through placement, or to the routed GDS |
| `make eco`, `make eco-eq` | Both ECO scripts on the routed base, each change alone and both, with their equivalence proofs |
| `make synth-b`, `make spare-map` | Revision B's RTL synthesized alone, and the spare-cell map |
| `make handoff`, `make handoff-b` | The hand-off views of the base in `build/handoff/` and of revision B in `build/handoff_b/` |
| `make GRADE=125 ...`, `make gds-125`, `make handoff-125` | Any target of the flow for the 125 MHz grade, in its own folders (`build/synth_125`, `build/flow_125`, `build/handoff_125`) with the settings of `flow/grade_125.mk` |
| `make check-pins`, `make check-pins-bad` | The grade's abstract against the base's, outline and every pin; the `-bad` target moves one pin and must fail |
| `make baseline-125`, `make timing-classes` | The routed base timed at 8.0 ns by the sign-off command's timing checks, and the worst path of each class of a routed layout (the grade's constraints unless `CLASS_SDC` names others) |
| `make model-figures` | The figures of the hand-off table in `doc/integration.rst` (clock-to-output, setup, hold, latencies), read from the base's, revision B's and the grade's timing views; `make model-figures-bad` fails on a view with one pin's arcs dropped |
| `make spare-map-125` | The grade's spare map and its picture |
| `make eco-125`, `make synth-125-b`, `make handoff-125-b`, `make spare-map-125-b` | Revision B on the grade: both ECO scripts on the grade's routed layout with their proofs, its RTL synthesized alone at 8.0 ns, its hand-off views in `build/handoff_125_b/` and its spare map |
| `make check-pins-125-b`, `make check-pins-125-b-bad` | Revision B on the grade against the grade's abstract, outline and every pin; the `-bad` target moves one pin and must fail |
| `make eco-paths`, `make GRADE=125 eco-paths` | Every path through the nets that revision B changes, setup at slow and hold at fast, beside the same endpoint on the unchanged layout, and the wire that each spare added |
| `make power-breakdown`, `make power-breakdown-bad` | The sign-off run's workload power split by class and unit, with the register clock pins behind clock gates; the `-bad` target cuts the power table and must fail |
| `make power-profile` | The workload's port test replayed on the routed base at the typical corner, at zero delay and with gate delays (glitches) |
| `make scan-hold` | The scan links that carry hold cells in the base and the grade, with the clock arrival and leaf at each end |
| `make GRADE=s ...`, `make place-s`, `make gds-s`, `make eco-s`, `make handoff-s`, `make handoff-s-b`, `make spare-map-s` | Any target of the flow for the small-outline derivative and its revision B, in their own folders (`build/flow_s`, `build/eco_s`, `build/handoff_s`, `build/handoff_s_b`) with the settings of `flow/small.mk` |
| `make check-floorplan-s` | The derivative's floorplan check and its bad input, a non-square L of the same area, which must fail on the box |
| `make check-pins-s`, `make check-pins-s-bad`, `make check-pins-s-b`, `make check-pins-s-b-bad` | The derivative's pins against the base's by name, layer, edge and order (the `-bad` target exchanges two pins), and revision B's abstract against the derivative's |
| `make compare-models-s`, `make compare-models-s-b`, `make timing-classes-s`, `make power-breakdown-s`, `make eco-paths-s`, `make eco-nets-s` | The derivative's reports: timing views against the base's, worst path by class, power by class, and revision B's paths, new nets and reset nets |
| `make spare-reach` | The farthest register and cell from a spare flop on its own clock, on the base, the grade and the derivative |
| `make model` | The protocol models (outside CI) |
| `make signoff` | Every stage from a clean checkout to the GDS of the base, revision B, the 125 MHz grade, the small-outline derivative and the revision B of each, the whole sign-off of `rast`, `rast_b`, `rast_125`, `rast_125_b`, `rast_s` and `rast_s_b` in turn, and the project's own checks on each beside them |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.
