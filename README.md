# Coldwater-RAST

Coldwater-RAST is the digital-phosphor waveform rasterizer of one channel of a four-channel
oscilloscope acquisition ASIC, in IHP SG13G2. It takes records of eight 8-bit samples per beat at
100 MHz, reduces each display column to a min/max span joined to the previous column, counts hits
in a 512 x 128 raster of 8-bit saturating counters held in eight 1024 x 64 SRAMs, and sends the
raster out, read and cleared, on a 75 MHz display clock. The block is one flat level, `rast`, on an
L-shaped outline around the acquisition controller.

![Routed block](doc/layout.png)

## Targets and results

Measured on the first whole sign-off (`runs/signoff-first.rst`, `make signoff` in a clean clone of
e1ad1df) unless the last column names another run. The verdict there is **SIGNOFF OPEN**: every
check passes but the mutant check, which stands in `signoff/pending`. **The block is not signed
off.**

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock, `clk_acq` | 10.0 ns, setup uncertainty 0.3 ns | setup slack +2.178 ns at slow (1.08 V, 125 C), 5% OCV | signoff-first |
| Clock, `clk_disp` | 13.333 ns, setup uncertainty 0.4 ns | setup slack +3.78 ns at slow, extracted in the flow; the sign-off worst over both clocks is the `clk_acq` figure | route-first |
| Hold, slow and fast | uncertainty 0.05 ns | +0.219 ns slow, +0.073 ns fast | signoff-first |
| Scan shift mode | 40 ns, both clocks | setup slack +27.74 ns, hold +0.073 ns | signoff-first |
| Port budgets | rec_* 4.0 in, 4.5 out; out_* 6.0 in, 6.7 out | met; port-register skew 0.111 ns | signoff-first |
| Throughput | no stall at N = 16, spans up to 57 rows | `stall_cycles` 0 over `sustained_columns` 2,048 | bench `workload` |
| Size | about 31,000 cells | 31,950 logic cells, 33,612 cells at depth 7 | signoff-first |
| Starting utilization | 53% over the L | 53.00% at the floorplan, 53.82% placed, 55.1% routed | signoff-first, route-first |
| Static IR drop | 3% per rail | 0.042% VDD, 0.042% VSS (feed at assumed TopMetal2 crossings) | signoff-first |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | signals Metal2 to Metal5, nothing on TopMetal2 | signoff-first |
| Spare cells | 2% of cell area, a group within 100 um of every cell | 4.88%, farthest cell 88.3 um | signoff-first |
| DRC, LVS, antennas | clean | 0 markers (main and extra rules), LVS clean, 0 antenna violations | signoff-first |
| Coverage | 90% of lines and branches | 100% lines, 99.6% branches | signoff-first |
| Mutants | 85% of 30, 70% of 20 in control logic | 83.3% (25 of 30), 85% (17 of 20): **open** | signoff-first |
| Power | (recorded) | 42.4 mW on the workload run, typical corner (estimate: zero-delay activity) | signoff-first |
| B stepping | metal-only ECO, both revisions signed off | not started | |
| GDS XOR against the base | clean below Metal1 | not run (no B stepping yet) | |

Open items, each in `signoff/pending` or below:

- The mutant bar: 25 of 30 caught, one short. The five survivors change nothing that the
  specification lets the ports show (`tb/README.rst`).
- The B stepping, its ECO scripts, its sign-off configuration and the GDS XOR are not started.
- Density rules and metal fill are not run. The drop analysis assumes the chip's TopMetal2 pitch
  (`doc/integration.rst`).

RTL freeze: commit 7cf8015. The RTL has not changed since, and coverage runs in CI.

Flat timing across a hierarchy does not apply: the block is one flat level.

## Documents

| Document | Contents |
|---|---|
| `doc/plan.rst` | The specification: units, pipeline, credit loop, memories, clocks, floorplan |
| `doc/interface.rst` | Ports, packets, registers, ordering, resets: what is seen at the block's edge |
| `doc/design_review.rst` | Faults found in the plan, their fixes and the tests that cover them |
| `doc/integration.rst` | Outline, pins, supply feed, clocks, port budgets, hand-off views |
| `runs/` | Run table (`runs/runs.csv`) and records of the runs that decided something |
| `formal/README.rst` | The protocol models |
| `tb/README.rst` | The testbench's runs and known mutant survivors |
| `scripts/README.rst` | The project's own checks |
| `tools/README.rst` | Tool versions and which tool runs each step |

## Tools

The flow needs the machine's synthesis, place-and-route, simulation and equivalence tools, whose
commands live in `tools/` (see `tools/README.rst`), OpenROAD and KLayout for pictures and the GDS
stream, Verilator, Rumur for `make model`, and the `signoff` command, which is the project's
sign-off. The IHP SG13G2 kit is read where it is installed.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: the sign-off command's lock, design, bench and mutant checks, the flow through placement, equivalence of the placed netlist, the early sign-off and the floorplan, scan and reset checks |
| `make bench` | The testbench's runs in the simulator |
| `make check-floorplan`, `make check-scan`, `make check-reset-x`, `make clock-report` | The project's own checks, each with a `-bad` target that must fail |
| `make synth` | Synthesis (`make synth DEPTH=N` for another coalescer depth) |
| `make place`, `make gds` | The flow through placement, or to the routed GDS |
| `make handoff` | The hand-off views in `build/handoff/` |
| `make model` | The protocol models (outside CI) |
| `make signoff` | Every stage from a clean checkout to GDS, the whole sign-off and the project's own checks |

`build/` may be a link to a folder elsewhere. Every result rebuilds from the committed files.
