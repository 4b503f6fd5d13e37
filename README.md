# Coldwater-RAST

Coldwater-RAST is the digital-phosphor waveform rasterizer of one channel of a four-channel
oscilloscope acquisition ASIC, in IHP SG13G2. It takes records of eight 8-bit samples per beat at
100 MHz, reduces each display column to a min/max span joined to the previous column, counts hits
in a 512 x 128 raster of 8-bit saturating counters held in eight 1024 x 64 SRAMs, and sends the
raster out, read and cleared, on a 75 MHz display clock. The block is one flat level, `rast`, on an
L-shaped outline around the acquisition controller, with spare cells, full scan and clock gating.
Revision B is a metal-only stepping of the routed base with a stricter record stall rule and a
sticky saturation flag (`doc/interface.rst`, section Revision B).

![Routed block](doc/layout.png)

The picture is drawn from the routed GDS of the third closing run, on commit 65ce2a1, whose layout is that of release 1.1 (`make layout-image`).

## Status

Both revisions are signed off. The last whole sign-off (`runs/signoff-close.rst`, fourth run) ran
`make signoff` in a clean clone of commit 84a4717 with an empty `build/` and gave **SIGNOFF PASS**
on `rast` and on `rast_b`, and every project check passed on both, the antenna decks on the GDS
included.

**Release 1.1 is commit 3c3166e**, and the chip should take its views. They are still the released
views: no commit since has changed the RTL, the constraints or the layout scripts. From it,
`signoff run --release` passed on `signoff/rast.toml` and on `signoff/rast_b.toml`
(`runs/signoff-close.rst`, section Release 1.1). Release 1.0 (commit 99ea609) passed the same runs,
but its layouts hold three decap cells beside the router's diodes, which the kit's antenna deck
marks. Release 1.1 has plain fill cells there and is otherwise the same (`runs/antenna-gds.rst`).

The testbench changed at commit a35b7ff. The release figures that cross between the clocks are now
bounds in both clock periods (`doc/interface.rst`, Release), and every run of both revisions passes
at `clk_acq` 10.0 and 8.0 ns against `clk_disp` 11.111, 13.333 and 15.0 ns (`make bench-ratios`).
With the new bench, the sign-off command's lock, design, bench, coverage, mutant and gate-level
checks passed on the base at commit 483e475 and on revision B at commit d6772dc, after a better
test for a mutant that the new bench let through on revision B. `--record` renewed their figures
in `runs/signoff.csv`, and `signoff run --release` then passed on both with that record
(`runs/bench-ratios.rst`).

## Targets and results

Layout, timing, power and size figures come from the reports of the fourth closing run, on commit
84a4717 (`build/signoff/rast/report.json` and `build/signoff/rast_b/report.json`, with the project's
own checks where named). Throughput, coverage and mutant figures come from the bench sign-off runs
on commit 483e475 (base) and d6772dc (revision B). The last column names the run for each row.

| Target | Specification | Base (`rast`) | Revision B (`rast_b`) | Run |
|---|---|---|---|---|
| Clock, `clk_acq` | 10.0 ns, setup uncertainty 0.3 ns | setup slack +2.306 ns at slow (1.08 V, 125 C), 5% OCV; +4.069 typical, +4.636 fast | +2.307 ns at slow | closing run on 84a4717 |
| Clock, `clk_disp` | 13.333 ns | met inside the figure above (worst of both clocks); +3.655 ns in the flow's extracted report | +3.654 ns in the ECO's report | closing run on 84a4717, `build/flow/final_timing.rpt`, `build/eco/b/final_timing.rpt` |
| Hold, slow / typical / fast | uncertainty 0.05 ns | +0.234 / +0.132 / +0.064 ns | +0.234 / +0.132 / +0.064 ns | closing run on 84a4717 |
| Scan shift mode | 40 ns, both clocks | setup +28.885 ns at slow (+31.547 typical, +32.299 fast), on the path-delay bound from `rst_acq_n` through the test-mode bypass; hold +0.064 ns | setup +28.881 ns, hold +0.064 ns | closing run on 84a4717 |
| Port budgets and skew | rec_* 4.0 in, 4.5 out; out_* 6.0 in, 6.7 out | met; port-register skew at slow 0.075 ns (`clk_acq`), 0.011 ns (`clk_disp`) | 0.075 ns, 0.011 ns | closing run on 84a4717 |
| `clk_acq` tree | | skew 0.244 ns late at slow, extracted; 671 hold cells | unchanged (frozen) | closing run on 84a4717 (`make clock-report`), `runs/hold-sram.rst` |
| Throughput | no stall at N = 16, spans up to 57 rows | `stall_cycles` 0 over `sustained_columns` 2,048 | 0 over 2,048 | bench sign-off on 483e475 and d6772dc (bench `workload`) |
| Size | about 31,000 cells | 31,875 logic cells, 33,637 synthesized cells | 31,919 and 33,641 (patched RTL alone) | closing run on 84a4717 |
| Outline | die area at most 7,565,000 um2 | 7,564,700 um2 (2,750.40 um square box of the L) | same | closing run on 84a4717 |
| Starting utilization | 53% over the L | 53.81% placed (`make check-floorplan`) | same cells | closing run on 84a4717 |
| Static IR drop | 3% per rail | 0.046% VDD, 0.039% VSS (feed at assumed TopMetal2 crossings) | same | closing run on 84a4717 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing on TopMetal2 | same | closing run on 84a4717 |
| Spare cells | 2% of cell area, a group within 100 um of every cell | 4.89%, farthest cell 86.6 um, 2,805 spares | 69 spares used, 2,736 left | closing run on 84a4717, `doc/spares.rst` |
| DRC, LVS, antennas | clean | 0 markers, LVS clean, 0 antenna violations; the kit's antenna deck and a stricter copy on the GDS, 0 markers | same | closing run on 84a4717, `runs/antenna-gds.rst` |
| Coverage | 90% of lines and branches | 100% (502 lines), 100% (241 branches) | 100% (512), 100% (245) | bench sign-off on 483e475 and d6772dc |
| Mutants | 85% of 30, 70% of 20 in control logic | 90% (27 of 30), 90% (18 of 20) | 90% (27 of 30), 85% (17 of 20) | bench sign-off on 483e475 and d6772dc |
| Clock pairs | release figures as bounds in both periods, `clk_acq` 8.0 to 10.0 ns, `clk_disp` 11.111 to 15.0 ns | 66 of 66 runs pass at six pairs | 72 of 72 | `make bench-ratios` on 483e475 and d6772dc |
| Power | (recorded) | 41.74 mW on the workload run, typical corner (estimate: zero-delay activity) | 41.76 mW | closing run on 84a4717 |
| Frozen base | placement, base layers, pins, outline, clock tree kept | | 0 changes in each; 0 cells added, removed, resized or moved; 223 nets rerouted | closing run on 84a4717 |
| GDS XOR against the base | clean below Metal1 | | clean on Activ, GatPoly, Cont, pSD, NWell and 5 other layers | closing run on 84a4717 (`make check-xor`) |

Open items and limits of what was checked:

- Density rules and metal fill are not run, since the chip fills. The drop analysis assumes the
  chip's TopMetal2 pitch (`doc/integration.rst`).
- The router leaves 69 markers where pins meet the notch of the L (`runs/route-congestion.rst`).
  The sign-off command's DRC and routing checks pass with them.
- Surviving mutants and why no port shows them are listed in `tb/README.rst`.
- The layout and the released views are timed at the nominal clocks only. The bench runs at six
  pairs of periods (`runs/bench-ratios.rst`).

RTL freeze: commit 7cf8015. The RTL has changed once since, for the synchronizer and reset-mux
warnings (`runs/synth-warnings.rst`), and bench, coverage, mutants and equivalence were rerun on
it. Flat timing across a hierarchy does not apply: the block is one flat level.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, credit loop, memories, clocks, floorplan, revision B |
| `doc/interface.rst` | Ports, packets, registers, ordering, resets and release figures, revision B |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | Outline, pins, supply feed, clocks, port budgets, hand-off views of both revisions |
| `doc/spares.rst` | Spare-cell groups, the spares each ECO used and those left |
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
| `make ci` | The test command: the sign-off command's lock, design, bench, mutant and coverage checks, its bench on revision B, the clock-pair runs, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan, scan and reset checks |
| `make bench`, `make bench-b` | The testbench's runs on the base, or on revision B's patched RTL and bench |
| `make bench-random-start` | The reset runs from three random two-state starts |
| `make bench-ratios`, `make bench-ratios-bad` | Every run of both revisions at `clk_acq` 10.0 and 8.0 ns against `clk_disp` 11.111, 13.333 and 15.0 ns, with a table of pass or fail; the `-bad` target runs the base runs on a copy whose display reset synchronizer has one stage more, and must fail |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make clock-report`, `make check-xor`, `make check-antenna-gds` | The project's own checks, each with a `-bad` target that must fail |
| `make synth` | Synthesis (`make synth DEPTH=N` for another coalescer depth) |
| `make place`, `make gds` | The flow through placement, or to the routed GDS |
| `make eco`, `make eco-eq` | Both ECO scripts on the routed base, each change alone and both, with their equivalence proofs |
| `make synth-b`, `make spare-map` | Revision B's RTL synthesized alone, and the spare-cell map |
| `make handoff`, `make handoff-b` | The hand-off views of the base in `build/handoff/` and of revision B in `build/handoff_b/` |
| `make model` | The protocol models (outside CI) |
| `make signoff` | Every stage from a clean checkout to both revisions' GDS, the whole sign-off of `rast` and `rast_b`, and the project's own checks on each |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.
