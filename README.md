# Ardmore-ECS

Ardmore-ECS is the Reed-Solomon segment sealer of a storage target. It takes host
writes on a 256-bit AXI4-Stream port, appends them to the open segment of each of
eight streams, computes up to four parity shards in GF(2^8) on the fly, and sends
data beats, parity beats and a remap record for each sealed segment to the write
buffer. It is one flat ASAP7 block at 1.0 GHz with nine SRAM macros.

![Placed design: banks in two rows around their channels, logic in the centre band and channels](runs/images/placement.png)

The documents are in `doc/`: the Ardmore-ECS block specification, the
Ardmore-ECS interface (every port and register), the design review findings
with their tests, the verification page, the reference model and the
integration notes for the chip team.

## Status

Release 1.0 is signed off. It is commit `e528fc5`, tagged `v1.0`. From a clean
checkout of that commit, `make signoff SIGNOFF_ARGS=--release` rebuilt the
layout of run `route-3`, wrote and checked the hand-off views, and
`signoff run --release` gave SIGNOFF PASS with nothing open, with every one of
the project's own checks passing (run `release-1.0`). Its figures equal those
in `runs/signoff.csv`, which `make signoff SIGNOFF_ARGS=--record` from a clean
checkout of `ee2c3ce` (release 1.0 with its record) wrote again unchanged (run
`signoff-8`). The figures below come from run `release-1.0` unless the
last column names another, and every run is listed in
[runs/README.rst](runs/README.rst). The hand-off and what the chip team must
know are in the integration notes (`doc/integration.rst`), and the views'
checks in run `views-1`.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock `core_clk` at SS, setup | 1.0 GHz | +70.0 ps, worst of both modes and all corners | `release-1.0` |
| Hold at SS and FF | met | +9.34 ps, worst of both modes and all corners | `release-1.0` |
| Paths between `core_clk` and `cfg_clk` | met with 50 ps of pin skew | met, with 80 ps setup and 58 ps hold uncertainty | `release-1.0` |
| Sustained ingest, seals and headers included | at least 0.98 beats a cycle | 0.988 | `release-1.0` |
| Data latency | at most 5 cycles | 3 | `release-1.0` |
| Parity latency | at most 7 cycles | 5 | `release-1.0` |
| Static IR drop at TT | within 2% per rail | 0.73% VDD, 0.69% VSS (estimate: SRAM power from a typical view) | `release-1.0` |
| Die area | 58,650 to 58,660 um2 (the outline of the RTL freeze) | 58,658 um2, 276.3 x 212.3 um, 1.30 to 1 | `release-1.0` |
| Cells | about 47,000 in the plan; the block specification (section Cells and threshold voltages) corrects it to what the full RTL synthesizes to at 4 engines | 32,687 synthesized (sign-off counts 32,678 logic cells) | `release-1.0` |
| Placed instances | no target | 40,980 cells after routing (clock tree and 1,119 hold buffers included), 7,359 taps, 9 macros, 118,007 fill and decap cells | `route-3` |
| Utilization at start | 52% | 51.5% after placement | `route-3` |
| Routing congestion (R10) | no overflow | none before detailed routing, 0 router violations | `route-3` |
| SRAM inputs without hold buffers (R11) | every input | every input | `route-3` |
| SLVT share | at most 32% | 0% | `release-1.0` |
| Layers | M1 to M7, grid ending on M7 | as specified | `release-1.0` |
| Coverage | at least 90% of lines and branches | 98.4% of lines, 98.4% of branches | `release-1.0` |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks passed, nothing open | `release-1.0` |

### Closed, open and weak

Closed for release 1.0: the completed targets (the die-area goal and the
east-port budget of `m_credit_enable`), the hand-off views held against
their sources (run `views-1`, and again in every `make signoff`), the
integration notes on placement, IR-drop share, hold margin, estimates and
metal fill, the check of the `N` and `FN` placements, the ready edges after
each reset, the AXI4-Lite write ordering, the same-cycle collisions and
resets from random and unknown start states (verification page), the scan
order that halved the hold buffers (run `route-3`), and the release run
(`release-1.0`).

What stays open or weak:

- Setup has +70.0 ps at SS, on the sequencer's path into the seal queue's
  occupancy counter, a chain of eight gates that no repair shortened. Hold has
  +9.34 ps at FF, on a path between the domains that carries the 50 ps of pin
  skew.
- Sign-off's DRC on ASAP7 checks a fifth of the die's 10 um windows (124 of
  616), the same windows in every run unless `--seed` draws others; a rule
  broken only in a window that no run drew would not show. With five further
  draws (`make drc-seeds`), six runs took 304 of the 616 windows together,
  and all passed (run `release-1.0`). No metal fill is inserted, and the
  kit's design-rule deck has no density rule.
- The SRAM macros have a typical timing view alone, so every figure on their
  paths, the power and the IR drop are estimates (integration notes, section
  Estimates).
- The router's estimate still finds 1.2% of the die above what detailed
  routing can fill, at the corners of the east units' bank b, although
  detailed routing ends clean.
- Not covered by a test that sign-off runs: the same-cycle collisions and the
  two mutant assertions, which need probes inside the block and run only in
  the bench's own builds. Two mutants survive sign-off's check for that
  reason (verification page).
- A mirrored (`FN`) copy of the block is allowed by the integration notes.
  It has no layout run of its own; `make orientation-check` places the LEF
  view at `N` and `FN` on a chip's tracks and finds every signal pin on a
  track and on its edge.

## Building

Required tools: the `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, OpenSTA,
Yosys, Verilator and Python 3.11. The implementation tools for synthesis, layout,
simulation and equivalence, their versions and which step each runs, are listed
in [tools/README.rst](tools/README.rst). `build/` holds every generated file.

| Command | Result |
| --- | --- |
| `make model-test` | Reference model known-answer tests |
| `make bench`, `make bench-n2` | Testbench runs in Verilator, at 4 and at 2 engines |
| `make sim`, `make sim-n2` | The same runs in the four-state simulator |
| `make bench-reset-random`, `make sim-reset-x`, `make sim-reset-random` | `test=resets` from random and unknown start states |
| `make lint` | Lint at 2, 3 and 4 engines |
| `make synth` | Synthesized netlist `build/synth/ardmore_ecs.v` |
| `make floorplan place cts grt route` | Layout databases and DEF of each stage in `build/pnr/results/` |
| `make final` | Routed DEF and GDS in `build/pnr/final/` |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, scan netlist and chains, SPEF, SDC |
| `make floorplan-check`, `make vt-share` | The placed design against the floorplan, scan and SLVT targets |
| `make orientation-check`, `make orientation-check-bad` | The LEF view placed at `N` and `FN` on a chip's track grid: origins, pins on tracks and on their edges, and the check on two bad inputs |
| `make drc-seeds` | Sign-off's DRC check on the windows of further seeds (`DRC_SEEDS`), and the windows of all runs counted |
| `make hold-classes` | The routed design's hold buffers by the kind of path they serve |
| `make views-check`, `make views-check-bad` | Every hand-off view against what it was written from, and each check on a bad copy |
| `make run-images` | The pictures in `runs/images` from the routed layout |
| `make scan-shift`, `make reset-x` | Scan shift through every chain, and no unknown control output after reset |
| `make signoff` | Everything from a clean checkout to GDS and the views, then `signoff run` and the project's own checks (`SIGNOFF_ARGS=--record` or `--release` are passed on) |
| `make ci` | The CI steps below |

The test command that CI runs is `bash .ci/run`. It runs the model tests,
`signoff run signoff/ardmore_ecs.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks (every constraint matches an object, no
unconstrained endpoint, macros legal, every supply pin connected), equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan, SLVT, scan shift and reset checks, and ends with a line
`N passed, N failed`.
