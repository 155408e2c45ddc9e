# Ardmore-ECS

Ardmore-ECS is the Reed-Solomon segment sealer of a storage target. It takes host
writes on a 256-bit AXI4-Stream port, appends them to the open segment of each of
eight streams, computes up to four parity shards in GF(2^8) on the fly, and sends
data beats, parity beats and a remap record for each sealed segment to the write
buffer. It is one flat ASAP7 block at 1.0 GHz with nine SRAM macros. Release 3.0
lays it out in the chip's compact slot of 254.172 by 196.2 um.

![Release 3.0 routed in the compact slot: banks in two rows, the engines' channels between them](runs/images/compact_routed.png)

Release 3.0's targets against its sign-off (run `signoff-13`, from the sources of
commit `eb03464`):

| Target | Specification | Release 3.0 |
| --- | --- | --- |
| Clock `core_clk` at SS, setup | 1.0 GHz, 30 ps uncertainty, 5% OCV | +98.8 ps, on the sequencer's path into the seal queue |
| Hold at SS and FF | met | +7.58 ps at FF |
| Paths between `core_clk` and `cfg_clk` | met with 50 ps of pin skew | met |
| Port budgets outside the block | 450 ps west, 400 ps east, 1.0 ns AXI4-Lite | met |
| Sustained ingest, seals and headers included | at least 0.98 beats a cycle | 0.988 |
| Data and parity latency | at most 5 and 7 cycles | 3 and 5 |
| Die | 254.172 x 196.2 um, 49,865 to 49,872 um2 | 49,868.5 um2 |
| Static IR drop at TT | within 2% per rail | 0.76% VDD, 0.72% VSS |
| SLVT share | at most 32% | 0% |
| Layers | M1 to M7, grid ending on M7 | as specified |
| Global routing, detailed routing | no overflow | no gcell edge over, 0 router violations |
| Coverage, mutants | 90% of lines and branches; 85% of all and 70% of control mutants | 98.4% of lines and branches; 96.7% and 95% of mutants |
| Spares' reach | every register within 40 um of a full cluster | 37.77 um at worst, 18 clusters |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS, 28 checks (`signoff-13`), and with `--release`, 29 checks, nothing open (`release-3.0`) |

Power at TT is 56.4 mW to the chip's budget (standard cells and the SRAM
macros at the specification's figures). Figures that rest on the SRAMs'
typical-only views are estimates.

## Releases

| Release | What it is | Commit, tag | Runs |
| --- | --- | --- | --- |
| 1.0 | The block at 1.0 GHz | `e528fc5`, `v1.0` | `release-1.0` |
| 1.1 | Error-counter clear, an ECO on release 1.0's routed database | `6c83274`, `v1.1` | `eco-1`, `release-1.1` |
| 1.2 | 825 spare and tie cells on release 1.1's routed layout | `9eccdb2`, `v1.2` | `spares-1`, `release-1.2` |
| 1.3 | Free-list low flag, made in metal with release 1.2's spares | `bb5ff06`, `v1.3` | `metal-1`, `release-1.3` |
| 2.0 | Release 1.3 at 1.2 GHz in the same slot | `c14d6c4`, `v2.0` | `grade-1`, `grade-2`, `signoff-12`, `release-2.0` |
| 3.0 | Release 1.3 at 1.0 GHz in the compact slot, a new LEF | `83303a1`, `v3.0` | `compact-1`, `compact-2`, `signoff-13`, `release-3.0` |

Every run, its record and each release's figures are in
[runs/README.rst](runs/README.rst). The documents are in `doc/`: the block
specification (a section for each release), the interface specification, the
design review findings with their tests, the verification page, the reference
model, and the integration notes, which say what each release changes for the
chip.

## Closed and open

All six releases are signed off. From a clean checkout of `83303a1`, `make
signoff` gave SIGNOFF PASS for releases 1.0 to 1.3, 2.0 and 3.0, release 3.0
with `--release` and nothing open, and every own check passed on all six
layouts (run `release-3.0`). Release 3.0 closed the
compact slot with a new arrangement and layer plan, 1,716 repair buffers
against release 2.0's 4,243, and 5 `BUFx4` hold buffers against 322. Open or weak: DRC
samples windows (release 3.0: 226 of 520 by four draws, clusters `C4`, `U1A`, `W1` and `W3` undrawn); the SRAM figures are estimates; mutants 23 and 105
survive in every release; release 3.0's hold buffers on the ingest inputs grew
against release 1.0's, and its spare count follows the placement. The full
lists, by release, are in [runs/README.rst](runs/README.rst), section Closed,
open and weak.

## Building

Required tools: the `signoff` command (the project's sign-off, version 1.6d),
OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD,
OpenSTA, Yosys, Verilator and Python 3.11. The implementation tools for
synthesis, layout, simulation and equivalence, their versions and which step
each runs, are listed in [tools/README.rst](tools/README.rst). `build/` holds
every generated file.

| Command | Result |
| --- | --- |
| `make model-test`, `make bench`, `make bench-n2`, `make sim`, `make lint` | Reference model tests, the testbench at 4 and 2 engines in Verilator and the four-state simulator, lint |
| `make synth`, `make floorplan place cts grt route final`, `make views` | Release 1.0: netlist, layout stages in `build/pnr/`, hand-off views in `build/views/` |
| `make place-check`, `make floorplan-check`, `make vt-share`, `make scan-shift`, `make reset-x`, `make orientation-check` | The project's own checks on release 1.0's layout |
| `make eco`, `make spares`, `make metal` and their `-views`, `-own-checks` | Releases 1.1 to 1.3 on the routed database of the release before, in `build/eco`, `build/spares`, `build/metal` |
| `make grade-final`, `make grade-views`, `make grade-own-checks` | Release 2.0 in `build/1g2` |
| `make compact-final`, `make compact-views`, `make compact-own-checks` | Release 3.0 in `build/compact` |
| `make compact-place-check`, `make compact-floorplan-check`, `make compact-vt-share`, `make compact-scan-shift`, `make compact-reset-x` | The project's own checks on release 3.0's placed design, as CI runs them, and the reset check on its RTL and synthesized netlist |
| `make compact-study`, `make compact-correlation`, `make compact-power`, `make compact-hold-classes`, `make compact-buffer-classes`, `make compact-drc-seeds` | Release 3.0's arrangement study, flow against sign-off, power by corner, hold and repair buffers by class, DRC on further windows |
| `make signoff` | Everything from a clean checkout to GDS and the views of the six releases, `signoff run` for each, and the own checks (`SIGNOFF_ARGS`, `ECO_SIGNOFF_ARGS`, `SPARES_SIGNOFF_ARGS`, `METAL_SIGNOFF_ARGS`, `GRADE_SIGNOFF_ARGS` and `COMPACT_SIGNOFF_ARGS` pass `--record` or `--release` to each release's run) |
| `make ci` | The CI steps |

The test command that CI runs is `bash .ci/run`. It runs the model tests,
`signoff run --only lock,design` on releases 1.1 to 2.0 and `--only
lock,design,bench,coverage,mutants` on releases 1.0 and 3.0. For release 1.0
and for release 3.0 it runs the flow through global placement and then, on
that release's placed design, the constraint check of both modes, the check of
macros, placement legality and supply connections, equivalence of the placed
netlist, `signoff run --early`, and the floorplan, SLVT share and scan-shift
checks. The four-state reset check runs on each of the two releases' RTL and
synthesized netlist, release 3.0's RTL being the delivered release 1.3 RTL.
The floorplan check's bad cases close the run. Release 1.1's and 1.3's bench,
coverage and mutants, and release 2.0's function sign-off and flow, run in
`make signoff` only, to keep CI within 20 minutes. CI ends with a line
`N passed, N failed`. On `9ddc32c` it passed 27 steps, 0 failed, in 9.8 minutes
on a clean clone with an empty HOME.
