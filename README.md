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

The design is routed at full size and signed off. The RTL was revised after a
second review of the plan (a header marker and a credit enable for recovery
from a core reset of the block alone, 50 ps of skew allowed between the clock
pins, ports that close before a reset clears the registers) and laid out
again with the same outline. `make signoff` from a clean checkout of commit
`5ca7564` rebuilt the layout of run `route-2` byte for byte, and `signoff run`
gave SIGNOFF PASS on it with every one of the project's own checks passing
(run `signoff-5`). The figures below were recorded in run `signoff-4` on the
same layout, and every run is listed in [runs/README.rst](runs/README.rst).

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock `core_clk` at SS, setup | 1.0 GHz | +71.8 ps, worst of both modes and all corners | `signoff-4` |
| Hold at SS and FF | met | +8.81 ps, worst of both modes and all corners | `signoff-4` |
| Paths between `core_clk` and `cfg_clk` | met with 50 ps of pin skew | met, with 80 ps setup and 58 ps hold uncertainty | `signoff-4` |
| Sustained ingest, seals and headers included | at least 0.98 beats a cycle | 0.987 | `signoff-4` |
| Data latency | at most 5 cycles | 3 | `signoff-4` |
| Parity latency | at most 7 cycles | 5 | `signoff-4` |
| Static IR drop | within 2% per rail | 0.73% VDD, 0.69% VSS | `signoff-4` |
| Cells | about 47,000 | 32,687 synthesized at 4 engines; 46,338 placed instances, of which 7,359 taps | `route-2` |
| Utilization at start | 52% | 51.5% after placement | `route-2` |
| Outline | about 1.3 times as wide as tall | 276.3 x 212.3 um, 1.30 | `route-2` |
| Routing congestion (R10) | no overflow | none before detailed routing, 0 router violations | `route-2` |
| SRAM inputs without hold buffers (R11) | every input | 2,202 of 2,202 | `route-2` |
| SLVT share | at most 32% | 0% | `signoff-4` |
| Layers | M1 to M7, grid ending on M7 | as specified | `signoff-4` |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | `signoff-5` |

The SRAM macros have a typical timing view alone, so every figure on their
paths is an estimate. The hold margin at FF is thin (+8.8 ps, from the
AXI4-Lite slave's request data into the free list, a path that also carries
the 50 ps of pin skew), and the congestion at the corners of the east
units' banks needed M6 to be derated less than the other layers (run
`route-2`).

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
| `make lint` | Lint at 2, 3 and 4 engines |
| `make synth` | Synthesized netlist `build/synth/ardmore_ecs.v` |
| `make floorplan place cts grt route` | Layout databases and DEF of each stage in `build/pnr/results/` |
| `make final` | Routed DEF and GDS in `build/pnr/final/` |
| `make views` | Hand-off views in `build/views/`: GDS, LEF, Liberty at SS and FF, scan netlist and chains, SPEF, SDC |
| `make floorplan-check`, `make vt-share` | The placed design against the floorplan, scan and SLVT targets |
| `make scan-shift`, `make reset-x` | Scan shift through every chain, and no unknown control output after reset |
| `make signoff` | Everything from a clean checkout to GDS and the views, then `signoff run` and the project's own checks |
| `make ci` | The CI steps below |

The test command that CI runs is `bash .ci/run`. It runs the model tests,
`signoff run signoff/ardmore_ecs.toml --only lock,design,bench,coverage,mutants`, the flow
through global placement with its checks (every constraint matches an object, no
unconstrained endpoint, macros legal, every supply pin connected), equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan, SLVT, scan shift and reset checks, and ends with a line
`N passed, N failed`.
