# Ardmore-ECS

Ardmore-ECS is the Reed-Solomon segment sealer of a storage target. It takes host
writes on a 256-bit AXI4-Stream port, appends them to the open segment of each of
eight streams, computes up to four parity shards in GF(2^8) on the fly, and sends
data beats, parity beats and a remap record for each sealed segment to the write
buffer. It is one flat ASAP7 block at 1.0 GHz with nine SRAM macros, and
release 2.0 is a 1.2 GHz grade of it for the same slot of the chip.

![Placed design: banks in two rows around their channels, logic in the centre band and channels](runs/images/placement.png)

The documents are in `doc/`: the Ardmore-ECS block specification, the
Ardmore-ECS interface (every port and register), the design review findings
with their tests, the verification page, the reference model and the
integration notes for the chip team.

## Status

Five releases are signed off. Release 1.0 is commit `e528fc5`, tagged `v1.0`
(run `release-1.0`). Release 1.1 adds one function, a write that clears the
error counters `HDR_ERRORS` and `TLAST_ERRORS`, made as an ECO on the routed
database of release 1.0: commit `6c83274`, tagged `v1.1` (run
`release-1.1`). Release 1.2 adds 825 spare and tie cells in 25 clusters to
release 1.1's routed layout and changes nothing else, so that a later fix can
be made in the metal layers alone: commit `9eccdb2`, tagged `v1.2` (run
`release-1.2`). Release 1.3 adds the free-list low flag `FREE_LOW` in
`STATUS[3]`, made in the metal layers alone with three of release 1.2's spare
cells: commit `bb5ff06`, tagged `v1.3` (run `release-1.3`). The RTL,
testbench, constraints and layout scripts of release 1.0 are unchanged.
Release 1.1's changes to the RTL, the bench and the reference model are
patches in `eco/`, which `make` applies to a copy, and the ECO is a script on
release 1.0's database (run `eco-1`). Release 1.2 is a script on release 1.1's
database (`spares/`, run `spares-1`). Release 1.3's changes are patches in
`metal/`, applied after release 1.1's to a copy of their own, and a gate patch
(`metal/patch.txt`) that a script makes on release 1.2's database (run
`metal-1`).

Release 2.0 is the 1.2 GHz grade of release 1.3: `core_clk` at 0.833 ns with
release 1.3's ports, registers and function, built through the whole flow
again from its own sources (`rtl_1g2/`, which equals release 1.3's RTL,
`constraints/ardmore_ecs_1g2_*.sdc`, `flow_1g2/`, `design_1g2.json`) under its
own locked limits (`signoff/ardmore_ecs_1g2.toml`). It carries its own spare
clusters, planned and placed by the flow, and its LEF has release 1.3's outline
and pins, so either grade drops into the slot. Its release commit is
`c14d6c4`, tagged `v2.0` (runs `grade-1`, `grade-2`, `signoff-12` and
`release-2.0`).

From a clean checkout of `c14d6c4`, `make signoff` rebuilt release 1.0 and
signed it off under `signoff/ardmore_ecs.toml`, built the ECO on its layout
(`signoff/ardmore_ecs_eco.toml`), added the spares
(`signoff/ardmore_ecs_spares.toml`), made the metal patch
(`signoff/ardmore_ecs_metal.toml`) and built release 2.0 from its own sources
(`signoff/ardmore_ecs_1g2.toml`), and signed each off, releases 1.0, 1.1 and
2.0 together and then 1.2 and 1.3. Releases 1.1 to 1.3 include release 1.0's
locked limits and add a frozen table and their own goals, and release 2.0
includes its own locked limits. All five gave SIGNOFF PASS, release 2.0 with
`--release`, and every own check passed on all five layouts (run
`release-2.0`). The final DEFs of releases 1.0 to 1.3 equal those of their
release runs. After `c14d6c4`, commit `133b902` corrects how the own checks
call the orientation check, which a clean run does not reach, and the other
commits change documents and records only. 
The figures below come from the
runs in the last column, and every run is listed in
[runs/README.rst](runs/README.rst). The hand-off, what changed between the
releases, how a fix in metal is made and what the chip team must know are in
the integration notes (`doc/integration.rst`).

![Release 1.2: the 25 spare clusters and their 40 um reach](runs/images/spares.png)

![Release 1.3: the three spares of cluster W3 and the patch's nine nets by layer](runs/images/metal.png)

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 2.0 at 1.2 GHz | Runs |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock `core_clk` at SS, setup | 1.0 GHz; 1.2 GHz for release 2.0 | +70.0 ps | +69.8 ps | +69.6 ps | +66.4 ps, on the patched read path | +29.0 ps at 1.2 GHz, on the read mux from AXI4-Lite into `u_config` | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Hold at SS and FF | met | +9.34 ps | +9.80 ps | +9.80 ps | +9.80 ps | +9.60 ps | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Paths between `core_clk` and `cfg_clk` | met with 50 ps of pin skew | met | met | met | met | met | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Sustained ingest, seals and headers included | at least 0.98 beats a cycle | 0.988 | 0.988 | 0.988 | 0.988 | 0.988 | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Data latency | at most 5 cycles | 3 | 3 | 3 | 3 | 3 | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Parity latency | at most 7 cycles | 5 | 5 | 5 | 5 | 5 | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Static IR drop at TT | within 2% per rail | 0.73% VDD, 0.69% VSS | 0.73% VDD, 0.69% VSS | 0.73% VDD, 0.69% VSS | 0.73% VDD, 0.69% VSS | 0.87% VDD, 0.82% VSS, with the macros at 5.4 and 1.44 mW | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Power at TT (estimate: SRAMs at the specification's figures) | no target | 55.4 mW to budget; sign-off's 81.1 mW counts the SRAMs twice | 55.4 mW to budget; sign-off's 81.1 mW | 55.4 mW to budget; sign-off's 81.1 mW, the spares' leakage 0.09 uW | 55.4 mW to budget; sign-off's 81.1 mW | 66.4 mW to budget; sign-off's 96.95 mW counts the SRAMs twice | `power-1`, `release-1.1`, `signoff-10`, `signoff-11`, `grade-2` |
| Die area | 58,650 to 58,660 um2 (the outline of the RTL freeze) | 58,658 um2, 276.3 x 212.3 um | the same outline | the same outline | the same outline | the same outline; LEF outline and pins equal to release 1.3's | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Cells | about 47,000 in the plan; the block specification (section Cells and threshold voltages) corrects it to what the full RTL synthesizes to at 4 engines | 32,687 synthesized (sign-off counts 32,678 logic cells) | 32,695 synthesized (32,686) | release 1.1's netlist | release 1.1's netlist with the patch | 32,546 synthesized (sign-off counts 32,525 logic cells), release 1.3's RTL unchanged | `release-1.0`, `release-1.1`, `signoff-12`, `release-2.0` |
| Placed instances | no target | 40,980 cells after routing, 7,359 taps, 9 macros | 408 added, 105 removed, none moved or resized | 825 spare and tie cells added (2.0% of the logic cells), none removed, moved or resized | none added, removed, moved or resized; 3 spares wired in | 41,193 cells after routing with 759 spare and tie cells, laid out anew | `route-3`, `eco-1`, `spares-1`, `metal-1`, `signoff-12`, `release-2.0` |
| ECO size (release 1.1's own goals) | cells added at most 450, removed at most 105, moved 0, nets rerouted at most 750 | | 408, 105, 0, 690 | | | | `release-1.1` |
| Spares (release 1.2's own goals) | cells added 775 as sign-off counts them (825 less the 50 spare flops, which it counts with the clock tree), none removed, resized or moved, nets rerouted at most 188 | | | 775, 0, 0, 0, 177 | | | `release-1.2` |
| Metal-only patch (release 1.3's own goals) | no cell added, removed, resized or moved, nets rerouted at most 12 (the 9 changed nets and a quarter more) | | | | 0, 0, 0, 0, 9 | | `release-1.3` |
| Spares' reach | every register within 40 um of a cluster with the whole mix | | | 37.0 um at worst | 37.0 um at worst with the used spares counted as gone (every kind of the mix); 331 registers have no cluster with the mix's full counts within 40 um | 38.08 um at worst, 23 clusters of its own, planned and placed by the flow | `spares-1`, `metal-1`, `signoff-12`, `release-2.0` |
| Frozen from the release before | ports, pins, pin order, outline, placement, clock tree (and the netlist for release 1.2, the base layers and V0, V7, M8, V8 and M9 for release 1.3) | | all kept; 105 removed gates excepted | all kept; `spare_*` excepted | all kept | nothing: a new layout in the same slot | `release-1.1` to `release-1.3`, `signoff-12`, `release-2.0` |
| Masks made again | no target | | | | M1 to M7 and V1 to V6 (13); no other layer changed | all | `metal-1`, `signoff-12`, `release-2.0` |
| Utilization at start | 52% | 51.5% after placement | unchanged | 52.1% with the spares | unchanged | 52.0% with the spares | `route-3`, `release-1.2`, `signoff-12`, `release-2.0` |
| Routing congestion (R10) | no overflow | none, 0 router violations | 0 router violations | 0 router violations | 0 router violations, no other net moved | no overflow, 0 router violations | `route-3`, `eco-1`, `spares-1`, `metal-1`, `grade-2` |
| SLVT share | at most 32% | 0% | 0% | 0% | 0% | 2.4% | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Layers | M1 to M7, grid ending on M7 | as specified | as specified | as specified | as specified | as specified | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Coverage | at least 90% of lines and branches | 98.4% of lines, 98.4% of branches | 98.4%, 98.4% | 98.4%, 98.4% | 98.4%, 98.4% | 98.4%, 98.4% | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |
| Mutants | at least 85% of all and 70% of control | 96.7%, 95% | 96.7%, 95%; two further draws leave no survivor | 96.7%, 95% | 96.7%, 95% | 96.7%, 95% | `release-1.0`, `release-1.1`, `signoff-9`, `release-1.2`, `release-1.3`, `signoff-12`, `release-2.0` |
| Sign-off (`signoff run`) | SIGNOFF PASS | SIGNOFF PASS with `--release`, 29 checks, nothing open | SIGNOFF PASS with `--release`, 30 checks with the lock, nothing open | SIGNOFF PASS with `--release`, 30 checks with the lock, nothing open | SIGNOFF PASS with `--release`, 30 checks with the lock, nothing open | SIGNOFF PASS with `--release`, 29 checks with the lock, nothing open | `release-1.0` to `release-1.3`, `signoff-12`, `release-2.0` |

### Closed, open and weak

Closed for release 1.0: the completed targets, the hand-off views held against
their sources (run `views-1`, and again in every `make signoff`), the
integration notes on placement, IR-drop share, hold margin, estimates and
metal fill, the check of the `N` and `FN` placements, the ready edges after
each reset, the AXI4-Lite write ordering, the same-cycle collisions and
resets from random and unknown start states (verification page), the scan
order that halved the hold buffers (run `route-3`), and the release run
(`release-1.0`). The power figure, which counted every SRAM macro twice, is
now given by its parts (run `power-1`).

Closed for release 1.1: the counter clear in the RTL, the reference model, the
interface specification and the bench (`error_clear`, `error_saturation`,
`errors_and_clear`, with a cover property for each meeting of a clear and an
error), the ECO on release 1.0's routed database with its record (`eco-1`),
its sign-off configuration with the frozen table and the ECO's goals, its
views and their comparison with release 1.0's (`make release-compare`), and
its release run (`release-1.1`).

Closed for release 1.2: the spare mix, clusters and tie-off derived in the
block specification (section Spare cells), the scripted stage on release 1.1's
routed database with its record (`spares-1`), its sign-off configuration with
the frozen table (netlist included) and its goals, the reach check from the
final DEF, its views compared with release 1.1's (`make
spares-release-compare`, `make spares-netlist-compare`), the integration
notes on fixes in metal, and its release run (`release-1.2`).

Closed for release 1.3: the flag in the RTL, the
reference model, the interface specification (register table and section
Free-list low flag) and the bench (`free_low`, signed off inside
`tables_and_free_low`, with a hit check and a cover property for each
situation), the gate patch from release 1.2's nets onto three spares of `W3`
with its derivation (block specification, section Release 1.3), the
metal-only stage on release 1.2's routed database with its record (`metal-1`),
its sign-off configuration with the frozen table, the kept layers and its
goals, its views compared with release 1.2's, the reach with the used spares
counted as gone, the netlist and route comparisons, DRC on every window that
a changed wire crosses, the integration notes (section Release 1.3) and the
reasons why no port sees mutant 105 (verification page), and its release run
(`release-1.3`).

Closed for release 2.0: the grade's locked limits copied with the lock, its
sources, constraints at 0.833 ns, flow folder and sign-off configuration, the
locked bench passing on its RTL at 4 and 2 engines, the work list from the
1.0 GHz sign-off with no RTL change needed (block specification, section
Release 2.0, the 1.2 GHz grade), the first full pass and the flow's margins
set from the table of flow against sign-off (`grade-1`), the threshold-voltage
plan with the swap of SLVT for LVT, the floorplan and clock derivations, the
hold buffers by class, spares planned and placed by the flow with no near
pair, the reach on the final layout, the power by corner and flavour and the
IR drop left to the chip (integration notes, section Release 2.0, the 1.2 GHz
grade), its views compared with release 1.3's, its own checks, and its
release run (`release-2.0`).

What stays open or weak, in every release unless stated:

- Setup has about +70 ps at SS, on the sequencer's path into the seal queue's
  occupancy counter, a chain of eight gates that no repair shortened. In
  release 1.3 the patched read path of `STATUS` bit 3 is the worst, at
  +66.4 ps. Hold has +9.34 ps (release 1.0) and +9.80 ps (releases 1.1 to
  1.3) at FF.
- Sign-off's DRC on ASAP7 checks a fifth of the die's 10 um windows (124 of
  616), the same windows in every run unless `--seed` draws others. With five
  further draws (`make drc-seeds`), six runs took 304 of the 616 windows of
  release 1.0 together, and all passed (run `release-1.0`). For release 1.1,
  the default draw and two further seeds passed and took 234 windows
  together, which hold 374 of the 513 cells that the ECO added or removed; the
  other 139 lie in windows that no draw took, where only the router's own
  check ran (run `release-1.1`). For release 1.2, the default draw and six
  further seeds (2 to 7) passed and took 323 windows together, which hold 650
  of the 825 spare and tie cells and cells of 23 of the 25 clusters; no draw
  took a cell of `U1A` or `W4` (run `release-1.2`). On release 1.3's layout,
  whose cells are release 1.2's, seed 15 took all of `W4` and seed 34 took 10
  of `U1A`'s 33 cells, and both passed. The other 23 cells of `U1A` lie in a
  window that none of 34 draws took, where only the router's own check ran
  (run `release-1.3`). For release 1.3, the default draw took five of the six
  windows that the patch's wires cross and seed 5 took all six, both passing
  (run `metal-1`). No metal fill is inserted, and the kit's
  design-rule deck has no density rule.
- The SRAM macros have a typical timing view alone, so every figure on their
  paths, the power and the IR drop are estimates (integration notes, sections
  Power and Estimates). Sign-off's power counts the SRAMs twice, at their
  Liberty power and at the specification's figures, so the IR drop is
  conservative.
- The router's estimate still finds 1.2% of the die above what detailed
  routing can fill, at the corners of the east units' bank b, although
  detailed routing ends clean.
- Not covered by a test that sign-off runs: the same-cycle collisions, the two
  mutant assertions (mutants 23 and 105 survive sign-off's check in every
  release, and no port sees either within the interface specification), and
  release 1.1's saturation of `TLAST_ERRORS`, which takes a million cycles and
  runs only in the bench's own builds (verification page).
- Release 1.3's bench checks that a `STATUS` read in the cycle of a segment
  open agrees with `FREE_COUNT` read at the same distance, not which count it
  returns, and a read in the cycle of a push cannot happen at the port. A push
  and an open in one cycle are not swept for the flag.
- Release 1.3's patch changes 13 masks (M1 to M7, V1 to V6), since the router
  took two of its nets to M7. Holding more masks would need the changed nets
  routed with every other net held as fixed wiring (integration notes, section
  Release 1.3). Cluster `W3` now holds one `NAND2x1`, `NOR2x1` and `OR2x2`, so
  331 registers have no cluster with the mix's full counts within 40 um,
  though every register still has every kind within reach.
- Release 1.1's new wires add coupling beside a few nets that the ECO does not
  change, so the timing models of eight ports outside AXI4-Lite (scan ports and
  two ingest data bits) move by up to 2.8 ps, and one output transition by
  3.5 ps (integration notes, section Release 1.1).
- Release 1.2's tie wires add coupling beside a few nets, so the clock-to-output
  of `m_par2_data[145]` is 4.3 ps later at SS and eight other ports move by up
  to 1.2 ps (integration notes, section Release 1.2). The router also moved 27
  nets of release 1.1 aside for the new pins, which the stage did not prevent.
- Sign-off counts the 50 spare flops as changes of the clock tree and not as
  added cells, so release 1.2's goal on cells added is 775, the specification's
  825 less the flops; the stage's report and `make spares-netlist-compare`
  count all 825.
- Release 1.1's bench does not test a clear whose response a `cfg_rst_n`
  pulse alone drops, which the interface specification lets take effect once
  or not at all.
- Release 2.0 has +29.0 ps of setup at SS, on the read mux from the
  AXI4-Lite slave into `u_config` between the clocks, and +9.60 ps of hold at
  FF on a scan path. The flow reads three ingest inputs up to 5.4 ps above
  sign-off, which its 10 ps setup margin covers (run `grade-2`). Its hold
  buffers between the clocks grew from 86 to 296 and on scan links from 72 to
  159 against release 1.0, for the reasons the block specification gives.
- Release 2.0's SLVT cells (2.4%) leak more than its LVT and RVT cells
  together, and 163 of them sit in the `scan_en` tree, which only shift mode
  uses; they were not traced further. Its spare plan gave 23 clusters on the
  final placement and 21 on an earlier one, so the count follows the
  placement.
- Release 2.0's DRC, as every release's, checks sampled windows. The default
  draw and seeds 2 to 4 passed and took 262 of the 616 windows together, which
  hold 413 of the 759 spare and tie cells; no draw took a cell of `C5`, `E1`,
  `E2`, `E5`, `U0A`, `U2A`, `U2B`, `U3B` or `W3`, where only the router's own
  check ran (run `release-2.0`).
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
| `make eco-src` | Release 1.1's sources: the patches in `eco/` applied to a copy in `build/eco/src` |
| `make eco-model-test`, `make eco-bench`, `make eco-sim`, `make eco-reset-random`, `make eco-reset-x`, `make eco-lint` | The checks above on release 1.1's sources, in the copy |
| `make eco-synth` | Release 1.1's synthesized netlist `build/eco/synth/ardmore_ecs.v` |
| `make eco` | The ECO on release 1.0's routed database: DEF and GDS in `build/eco/pnr/final/`, the record of its changes in `build/eco/pnr/reports/eco_changes.rpt` |
| `make eco-views`, `make eco-own-checks` | Release 1.1's hand-off views in `build/eco/views/`, and the project's own checks on its layout |
| `make release-compare`, `make release-compare-bad` | Release 1.1's views against release 1.0's, and the check on two bad inputs |
| `make spares` | Release 1.2's spare clusters on release 1.1's routed database: DEF and GDS in `build/spares/pnr/final/`, the record of its changes in `build/spares/pnr/reports/spares_changes.rpt`; `make spares-plan` writes `spares/clusters.txt` again |
| `make spares-views`, `make spares-own-checks`, `make spares-image` | Release 1.2's hand-off views in `build/spares/views/`, the project's own checks on its layout, and the picture of its clusters |
| `make spares-reach`, `make spares-reach-bad` | Every register within 40 um of a full cluster, every spare input tied, and the check on two bad inputs |
| `make spares-release-compare`, `make spares-netlist-compare`, `make spares-netlist-compare-bad` | Release 1.2's views against release 1.1's, and the netlist comparison on two bad inputs |
| `make metal-src`, `make metal-model-test`, `make metal-bench`, `make metal-sim`, `make metal-synth` | Release 1.3's sources (release 1.1's patches, then those in `metal/`, applied to a copy in `build/metal/src`), and the checks above on them |
| `make metal` | Release 1.3's metal-only patch on release 1.2's routed database: DEF and GDS in `build/metal/pnr/final/`, the record of its changes in `build/metal/pnr/reports/metal_changes.rpt` |
| `make metal-views`, `make metal-own-checks` | Release 1.3's hand-off views in `build/metal/views/`, and the project's own checks on its layout |
| `make metal-reach`, `make metal-routes`, `make metal-release-compare`, `make metal-netlist-compare`, and each `-bad` target | Reach with the used spares counted as gone, the routes and the netlist against release 1.2's, the views against release 1.2's, and the checks on bad inputs |
| `make grade-synth`, `make grade-place` to `make grade-final`, `make grade-sdc-check`, `make grade-lint` | Release 2.0, the 1.2 GHz grade: its synthesis, layout stages and checks in `build/1g2/`, with its spare clusters placed by the flow |
| `make grade-bench` | Release 1.3's locked bench, built from its patched copy, against the grade's RTL at 4 and 2 engines and 0.833 ns |
| `make grade-views`, `make grade-own-checks` | The grade's hand-off views in `build/1g2/views/`, and the project's own checks on its layout |
| `make grade-spares-reach`, `make grade-release-compare`, `make grade-port-compare`, and each `-bad` target | The grade's spare reach, its views against release 1.3's (outline and pins held), its port timing against release 1.3's, and the checks on bad inputs |
| `make grade-correlation`, `make grade-hold-classes`, `make grade-power`, `make grade-images`, `make grade-drc-seeds` | The flow's timing against sign-off's, hold buffers by class, power by corner and threshold voltage, the pictures, and DRC on further windows of the grade |
| `make signoff` | Everything from a clean checkout to GDS and the views of the five releases, then `signoff run` for each, releases 1.0, 1.1 and 2.0 together and then 1.2 and 1.3, and the project's own checks for each (`SIGNOFF_ARGS`, `ECO_SIGNOFF_ARGS`, `SPARES_SIGNOFF_ARGS`, `METAL_SIGNOFF_ARGS` and `GRADE_SIGNOFF_ARGS` pass `--record` or `--release` to the run of release 1.0, 1.1, 1.2, 1.3 and 2.0) |
| `make ci` | The CI steps below |

The test command that CI runs is `bash .ci/run`. For release 1.0 it runs the
model tests, `signoff run signoff/ardmore_ecs.toml --only
lock,design,bench,coverage,mutants`, the flow through global placement with its
checks (every constraint matches an object, no unconstrained endpoint, macros
legal, every supply pin connected), equivalence of the placed netlist with the
RTL, `signoff run --early` on the placed DEF, and the floorplan, SLVT, scan
shift and reset checks. For release 1.1 it applies the patches in `eco/`, runs
the patched reference model's tests and `signoff run
signoff/ardmore_ecs_eco.toml --only lock,design` on the patched copy. Release
1.1's bench, coverage and mutant checks moved from CI to `make signoff`, which
runs them in every release run, to keep CI within 20 minutes. The ECO's layout
is not built in CI, since its netlist is release 1.0's with the new cones,
whose equivalence sign-off proves in `make signoff`. For release 1.2 it runs
`signoff run signoff/ardmore_ecs_spares.toml --only lock,design`. Release 1.2
changes no RTL, so its bench, coverage and mutants are release 1.1's. For
release 1.3 it applies release 1.1's patches and those in `metal/` to a copy,
runs the patched reference model's tests and `signoff run
signoff/ardmore_ecs_metal.toml --only lock,design` on it. Release 1.3's bench,
coverage and mutant checks moved from CI to `make signoff` with release 2.0,
to keep CI within 20 minutes; release 2.0 runs the same bench on the same
function. For release 2.0 it runs `signoff run signoff/ardmore_ecs_1g2.toml
--only lock,design,bench,coverage,mutants`, the grade's flow through global
placement, started in the background beside the sign-off steps, and `signoff
run --early` on its placed DEF. The layouts of releases 1.2, 1.3 and 2.0 are
built to GDS and signed off only in `make signoff`. CI ends with a line `N
passed, N failed`; on `f7df9ec` it passed 19 steps in 13.2 minutes.
