# Ardmore-ECS

Ardmore-ECS is the Reed-Solomon segment sealer of a storage target. It takes host
writes on a 256-bit AXI4-Stream port, appends them to the open segment of each of
eight streams, computes up to four parity shards in GF(2^8) on the fly, and sends
data beats, parity beats and a remap record for each sealed segment to the write
buffer. It is one flat ASAP7 block at 1.0 GHz with nine SRAM macros.

![Placed design: banks in two rows around their channels, logic in the centre band and channels](runs/images/placement.png)

The block specification is `doc/ardmore_ecs.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their tests are in
`doc/design_review.rst`.

## Status

The design is placed and globally routed at full size. It is not yet routed in
detail and not signed off. Figures come from the runs in
[runs/README.rst](runs/README.rst), on commit `984c378` unless the row says
otherwise.

| Target | Specification | Measured | Run |
| --- | --- | --- | --- |
| Clock `core_clk` at SS | 1.0 GHz | setup slack +69.4 ps after placement, +44.8 ps at global route | `ci-1`, `grt-1` |
| Hold at SS and FF | met | +7.25 ps at global route, after 5,109 hold buffers | `grt-1` |
| Sustained ingest, seals and headers included | at least 0.98 beats a cycle | 0.987 | `function-1` (`ab0ba75`) |
| Data latency | at most 5 cycles | 3 | `function-1` (`ab0ba75`) |
| Parity latency | at most 7 cycles | 5 | `function-1` (`ab0ba75`) |
| Cells | about 47,000 | 32,432 synthesized at 4 engines; 44,826 at global route, plus 7,359 taps and 9 macros | `synth-1`, `grt-1` |
| Utilization at start | 52% | 51.5% after placement | `ci-1` |
| Outline aspect ratio | about 1.3 | 1.30 (276.3 x 212.3 um) | `ci-1` |
| Routing congestion (R10) | no overflow, under 80% | 3 gcell edges over by 1 track; centre band 52.9%, bank rows 54.0% | `grt-1` |
| SLVT share | at most 32% | 0% | `ci-1` |
| Static IR drop | within 2% | not run | |
| Sign-off (`signoff run`) | SIGNOFF PASS | lock, design, bench, coverage, mutants, size, equiv, rtl, structure, crossings and gatesim pass; the early run passes; layout, timing and deck checks not run | `function-1`, `ci-1`, `netlist-1` |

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
| `make floorplan place grt` | Layout databases and DEF in `build/pnr/results/` |
| `make floorplan-check` | The placed design against the floorplan and scan targets |
| `make ci` | The CI steps below |

The test command that CI runs is `bash .ci/run`. It runs the model tests,
`signoff run signoff/ardmore_ecs.toml --only lock,design,bench,mutants`, the flow
through global placement with its checks (every constraint matches an object, no
unconstrained endpoint, macros legal, every supply pin connected), equivalence of
the placed netlist with the RTL, `signoff run --early` on the placed DEF, and the
floorplan check, and ends with a line `N passed, N failed`.
