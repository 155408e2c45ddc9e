Runs
====

Each row is one run of the flow or of sign-off. WNS and TNS are setup slack at
the SS corner in ps. Hold is the worst hold slack over both corners in ps.
Overflow is global-routing overflow in tracks after repair, and area is the
standard-cell and macro area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - ``function-1``
     - ``ab0ba75``
     - RTL: sign-off lock, design, bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - `function-1.rst <function-1.rst>`_
   * - ``synth-1``
     - ``984c378``
     - Synthesis, 32,432 cells
     - 0 (estimate)
     -
     -
     -
     -
     - 27,891
     - `synth-1.rst <synth-1.rst>`_
   * - ``place-0``
     - before ``845350a``
     - Global route
     - +42.0
     - 0
     - +9.45
     - 1
     - not run
     - 30,253
     - `place-0.rst <place-0.rst>`_
   * - ``ci-1``
     - ``984c378``
     - Placement, with the CI checks
     - +69.4
     - 0
     - not judged
     -
     -
     - 29,670
     - `ci-1.rst <ci-1.rst>`_
   * - ``grt-1``
     - ``984c378``
     - Global route
     - +44.8
     - 0
     - +7.25
     - 3
     - not run
     - 30,228
     - `grt-1.rst <grt-1.rst>`_
   * - ``netlist-1``
     - ``e03a3c0``
     - Sign-off netlist checks on the ``grt-1`` DEF
     -
     -
     -
     -
     -
     -
     - `netlist-1.rst <netlist-1.rst>`_
   * - ``route-1``
     - ``8121ab9``
     - GDS
     - +101.7
     - 0
     - +3.6
     - 0
     - 0 (router)
     - 29,402
     - `route-1.rst <route-1.rst>`_
   * - ``signoff-1``
     - ``5f59e04``
     - Whole sign-off: every check but ``record`` passes
     - +101.7
     - 0
     - +3.56
     - 0
     - 0
     - 29,736
     - `signoff-1.rst <signoff-1.rst>`_
   * - ``signoff-2``
     - ``5f59e04``
     - Whole sign-off, recorded: SIGNOFF PASS
     - +101.7
     - 0
     - +3.56
     - 0
     - 0
     - 29,736
     - `signoff-2.rst <signoff-2.rst>`_
   * - ``signoff-3``
     - ``3b564a4``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +101.7
     - 0
     - +3.56
     - 0
     - 0
     - 29,736
     - `signoff-3.rst <signoff-3.rst>`_
   * - ``review2-1``
     - ``74ab5f3``
     - The second review's cases on the design as it stood: cases 1 to 3 fail, case 4 holds
     -
     -
     - -37.7 with 50 ps of pin skew
     -
     -
     -
     - `review2-1.rst <review2-1.rst>`_
   * - ``route-2``
     - ``141a326``
     - GDS of the revised RTL
     - +71.8 (sign-off)
     - 0
     - +8.81 (sign-off)
     - 0
     - 0 (router)
     - 29,943
     - `route-2.rst <route-2.rst>`_
   * - ``signoff-4``
     - ``568afde``
     - Whole sign-off, recorded: SIGNOFF PASS, own checks pass
     - +71.8
     - 0
     - +8.81
     - 0
     - 0
     - 29,943
     - `signoff-4.rst <signoff-4.rst>`_
   * - ``signoff-5``
     - ``5ca7564``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +71.8
     - 0
     - +8.81
     - 0
     - 0
     - 29,943
     - `signoff-5.rst <signoff-5.rst>`_
   * - ``route-3``
     - ``338d976``
     - GDS with the scan chains ordered by clock leaf: 1,119 hold buffers
     - +70.0 (sign-off)
     - 0
     - +9.34 (sign-off)
     - 0
     - 0 (router)
     - 29,701
     - `route-3.rst <route-3.rst>`_
   * - ``signoff-6``
     - ``338d976``
     - ``make signoff`` from a clean checkout: SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `signoff-6.rst <signoff-6.rst>`_
   * - ``views-1``
     - ``5ca7564`` layout, checks of ``1b2b95e``
     - Hand-off views of ``route-2`` against their sources: two faults found and mended, then every check passes
     -
     -
     -
     -
     -
     -
     - `views-1.rst <views-1.rst>`_
   * - ``signoff-7``
     - ``b1d7a98``
     - ``make signoff`` from a clean checkout, figures recorded: SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `signoff-7.rst <signoff-7.rst>`_
   * - ``release-1.0``
     - ``e528fc5`` (tag ``v1.0``)
     - ``make signoff SIGNOFF_ARGS=--release`` from a clean checkout: SIGNOFF PASS with nothing open, own checks pass; DRC on five further seeds
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `release-1.0.rst <release-1.0.rst>`_
   * - ``signoff-8``
     - ``ee2c3ce``
     - ``make signoff`` from a clean checkout, figures recorded (unchanged): SIGNOFF PASS, own checks pass
     - +70.0
     - 0
     - +9.34
     - 0
     - 0
     - 29,701
     - `signoff-8.rst <signoff-8.rst>`_
   * - ``power-1``
     - release 1.0's layout, doc fix ``d791756``
     - Sign-off's power check on release 1.0: 81.1 mW split into standard cells, the SRAMs' Liberty share and the specification's SRAM figures
     -
     -
     -
     -
     -
     -
     - `power-1.rst <power-1.rst>`_
   * - ``eco-1``
     - scripts of ``24c06cc``
     - Release 1.1 as an ECO on release 1.0's routed database: 408 cells added, 105 removed, 572 nets routed again, none moved
     - +69.8
     - 0
     - +9.80
     - 0
     - 0
     - 29,724
     - `eco-1.rst <eco-1.rst>`_
   * - ``signoff-9``
     - ``7100de4``, layout of ``eco-1``
     - ``signoff run`` on release 1.1's configuration with its figures recorded: SIGNOFF PASS, own checks pass
     - +69.8
     - 0
     - +9.80
     - 0
     - 0
     - 29,724
     - `signoff-9.rst <signoff-9.rst>`_
   * - ``release-1.1``
     - ``6c83274`` (tag ``v1.1``)
     - ``make signoff ECO_SIGNOFF_ARGS=--release`` from a clean checkout: release 1.0 SIGNOFF PASS and release 1.1 SIGNOFF PASS with nothing open, own checks pass on both; DRC on two further seeds
     - +69.8
     - 0
     - +9.80
     - 0
     - 0
     - 29,724
     - `release-1.1.rst <release-1.1.rst>`_
   * - ``spares-1``
     - scripts of ``ad1d7ae``
     - Release 1.2: 825 spare and tie cells in 25 clusters on release 1.1's routed database, 150 tie nets routed, none moved; reach 37.0 um at worst
     - +69.6
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `spares-1.rst <spares-1.rst>`_
   * - ``signoff-10``
     - ``ad1d7ae``, layout of ``spares-1``
     - ``signoff run`` on release 1.2's configuration with its figures recorded: SIGNOFF PASS
     - +69.6
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `signoff-10.rst <signoff-10.rst>`_
   * - ``release-1.2``
     - ``9eccdb2`` (tag ``v1.2``)
     - ``make signoff SPARES_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0, 1.1 and 1.2 SIGNOFF PASS, release 1.2 with nothing open, own checks pass on all three; DRC on six further seeds
     - +69.6
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `release-1.2.rst <release-1.2.rst>`_
   * - ``metal-1``
     - scripts of ``e8a56dc``
     - Release 1.3: ``FREE_LOW`` made in metal on release 1.2's routed database with three spares of ``W3``; 9 nets routed, none moved, no cell changed; 13 masks (M1 to M7, V1 to V6); DRC on all six windows that the patch crosses
     - +66.4
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `metal-1.rst <metal-1.rst>`_
   * - ``signoff-11``
     - ``fd95205``, layout of ``metal-1``
     - ``signoff run`` on release 1.3's configuration with its figures recorded: SIGNOFF PASS
     - +66.4
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `signoff-11.rst <signoff-11.rst>`_
   * - ``release-1.3``
     - ``bb5ff06`` (tag ``v1.3``)
     - ``make signoff METAL_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0 to 1.3 SIGNOFF PASS, release 1.3 with nothing open, own checks pass on all four; DRC seeds 15 and 34 take cluster ``W4`` and 10 of ``U1A``'s 33 cells
     - +66.4
     - 0
     - +9.80
     - 0
     - 0
     - 29,811
     - `release-1.3.rst <release-1.3.rst>`_
   * - ``grade-1``
     - ``0e0c2f1``
     - Release 2.0, the 1.2 GHz grade: trial netlist and first full pass, with release 1.3's RTL unchanged; sign-off 28 passed, ``record`` failed as the grade had no row yet; work list from 1.0 GHz, flow against sign-off, hold buffers by class, SLVT swapped for LVT
     - +39.2
     - 0
     - +5.11
     - 0
     - 0
     - 29,694
     - `grade-1.rst <grade-1.rst>`_
   * - ``signoff-12``
     - ``c14d6c4``, sources of ``1ff8aba``
     - Release 2.0 after two more passes (run ``grade-2``): spares planned and placed by the flow, routed hold margin 15 ps, setup margin 10 ps, ``scan_en`` at the shift budget in the flow; ``signoff run`` with its figures recorded: SIGNOFF PASS
     - +29.0
     - 0
     - +9.60
     - 0
     - 0
     - 29,749
     - `grade-2.rst <grade-2.rst>`_
   * - ``release-2.0``
     - ``c14d6c4`` (tag ``v2.0``)
     - ``make signoff GRADE_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0 to 1.3 and 2.0 SIGNOFF PASS, release 2.0 with nothing open, own checks pass on all five; DRC seeds 2 to 4 on the grade, 262 windows, 14 of 23 clusters drawn
     - +29.0
     - 0
     - +9.60
     - 0
     - 0
     - 29,749
     - `release-2.0.rst <release-2.0.rst>`_
   * - ``compact-1``
     - ``ad8ca5b``
     - Release 3.0, the compact slot: five arrangements through placement and global route with the full-size netlist; the router's region adjustment found to take tracks away; arrangement D chosen
     - +70.4 (flow, D)
     - 0
     - +2.61 (flow, D)
     - 0
     -
     -
     - `compact-1.rst <compact-1.rst>`_
   * - ``compact-2``
     - ``ad8ca5b``, ``45c803b``
     - Release 3.0's first and second full passes: SIGNOFF PASS in both, routed hold margin set from the table of flow against sign-off (15 ps, then 11 ps)
     - +98.8
     - 0
     - +5.93
     - 0
     - 0
     - 29,707
     - `compact-2.rst <compact-2.rst>`_
   * - ``signoff-13``
     - sources of ``eb03464``
     - Release 3.0's third pass, routed hold margin 12 ps; ``signoff run`` with its figures recorded: SIGNOFF PASS
     - +98.8
     - 0
     - +7.58
     - 0
     - 0
     - 29,709
     - `compact-2.rst <compact-2.rst>`_
   * - ``release-3.0``
     - ``83303a1`` (tag ``v3.0``)
     - ``make signoff COMPACT_SIGNOFF_ARGS=--release`` from a clean checkout: releases 1.0 to 1.3, 2.0 and 3.0 SIGNOFF PASS, release 3.0 with nothing open, own checks pass on all six; release 3.0's files equal ``signoff-13``'s; DRC seeds 2 to 4, 226 windows, 14 of 18 clusters drawn
     - +98.8
     - 0
     - +7.58
     - 0
     - 0
     - 29,709
     - `release-3.0.rst <release-3.0.rst>`_


Releases
--------

Release 3.0 is release 1.3's function at the
1.0 GHz targets, laid out anew in the chip's compact slot of 254.172 by
196.2 um from release 1.3's own patched RTL (``build/metal/src/rtl``, no third
copy) and release 1.0's constraints, with its own flow folder
(``flow_compact/``), design file (``design_compact.json``) and sign-off
configuration (``signoff/ardmore_ecs_compact.toml``, which includes its locked
limits). Its LEF is new, so it does not drop into the slot of releases 1.0 to
2.0. The arrangement study is run ``compact-1``, the full passes run
``compact-2``, the recorded sign-off run ``signoff-13``, and the release run
``release-3.0`` (commit ``83303a1``, tag ``v3.0``). In that run ``make
signoff`` from a clean checkout gave SIGNOFF PASS for all six releases,
release 3.0 with ``--release`` and nothing open, and every own check passed on
all six layouts.

Five releases were signed off before. Release 1.0 is commit ``e528fc5``, tagged ``v1.0``
(run ``release-1.0``). Release 1.1 adds one function, a write that clears the
error counters ``HDR_ERRORS`` and ``TLAST_ERRORS``, made as an ECO on the routed
database of release 1.0: commit ``6c83274``, tagged ``v1.1`` (run
``release-1.1``). Release 1.2 adds 825 spare and tie cells in 25 clusters to
release 1.1's routed layout and changes nothing else, so that a later fix can
be made in the metal layers alone: commit ``9eccdb2``, tagged ``v1.2`` (run
``release-1.2``). Release 1.3 adds the free-list low flag ``FREE_LOW`` in
``STATUS[3]``, made in the metal layers alone with three of release 1.2's spare
cells: commit ``bb5ff06``, tagged ``v1.3`` (run ``release-1.3``). The RTL,
testbench, constraints and layout scripts of release 1.0 are unchanged.
Release 1.1's changes to the RTL, the bench and the reference model are
patches in ``eco/``, which ``make`` applies to a copy, and the ECO is a script on
release 1.0's database (run ``eco-1``). Release 1.2 is a script on release 1.1's
database (``spares/``, run ``spares-1``). Release 1.3's changes are patches in
``metal/``, applied after release 1.1's to a copy of their own, and a gate patch
(``metal/patch.txt``) that a script makes on release 1.2's database (run
``metal-1``).

Release 2.0 is the 1.2 GHz grade of release 1.3: ``core_clk`` at 0.833 ns with
release 1.3's ports, registers and function, built through the whole flow
again from its own sources (``rtl_1g2/``, which equals release 1.3's RTL,
``constraints/ardmore_ecs_1g2_*.sdc``, ``flow_1g2/``, ``design_1g2.json``) under its
own locked limits (``signoff/ardmore_ecs_1g2.toml``). It carries its own spare
clusters, planned and placed by the flow, and its LEF has release 1.3's outline
and pins, so either grade drops into the slot. Its release commit is
``c14d6c4``, tagged ``v2.0`` (runs ``grade-1``, ``grade-2``, ``signoff-12`` and
``release-2.0``).

From a clean checkout of ``c14d6c4``, ``make signoff`` rebuilt release 1.0 and
signed it off under ``signoff/ardmore_ecs.toml``, built the ECO on its layout
(``signoff/ardmore_ecs_eco.toml``), added the spares
(``signoff/ardmore_ecs_spares.toml``), made the metal patch
(``signoff/ardmore_ecs_metal.toml``) and built release 2.0 from its own sources
(``signoff/ardmore_ecs_1g2.toml``), and signed each off, releases 1.0, 1.1 and
2.0 together and then 1.2 and 1.3. Releases 1.1 to 1.3 include release 1.0's
locked limits and add a frozen table and their own goals, and release 2.0
includes its own locked limits. All five gave SIGNOFF PASS, release 2.0 with
``--release``, and every own check passed on all five layouts (run
``release-2.0``). The final DEFs of releases 1.0 to 1.3 equal those of their
release runs. After ``c14d6c4``, commit ``133b902`` corrects how the own checks
call the orientation check, which a clean run does not reach, and the other
commits change documents and records only. The hand-off, what changed between
the releases, how a fix in metal is made and what the chip team must know are
in the integration notes (``doc/integration.rst``).

Figures of releases 1.0 to 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 2.0 at 1.2 GHz
     - Runs
   * - Clock ``core_clk`` at SS, setup
     - 1.0 GHz; 1.2 GHz for release 2.0
     - +70.0 ps
     - +69.8 ps
     - +69.6 ps
     - +66.4 ps, on the patched read path
     - +29.0 ps at 1.2 GHz, on the read mux from AXI4-Lite into ``u_config``
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Hold at SS and FF
     - met
     - +9.34 ps
     - +9.80 ps
     - +9.80 ps
     - +9.80 ps
     - +9.60 ps
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Paths between ``core_clk`` and ``cfg_clk``
     - met with 50 ps of pin skew
     - met
     - met
     - met
     - met
     - met
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Sustained ingest, seals and headers included
     - at least 0.98 beats a cycle
     - 0.988
     - 0.988
     - 0.988
     - 0.988
     - 0.988
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Data latency
     - at most 5 cycles
     - 3
     - 3
     - 3
     - 3
     - 3
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Parity latency
     - at most 7 cycles
     - 5
     - 5
     - 5
     - 5
     - 5
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Static IR drop at TT
     - within 2% per rail
     - 0.73% VDD, 0.69% VSS
     - 0.73% VDD, 0.69% VSS
     - 0.73% VDD, 0.69% VSS
     - 0.73% VDD, 0.69% VSS
     - 0.87% VDD, 0.82% VSS, with the macros at 5.4 and 1.44 mW
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Power at TT (estimate: SRAMs at the specification's figures)
     - no target
     - 55.4 mW to budget; sign-off's 81.1 mW counts the SRAMs twice
     - 55.4 mW to budget; sign-off's 81.1 mW
     - 55.4 mW to budget; sign-off's 81.1 mW, the spares' leakage 0.09 uW
     - 55.4 mW to budget; sign-off's 81.1 mW
     - 66.4 mW to budget; sign-off's 96.95 mW counts the SRAMs twice
     - ``power-1``, ``release-1.1``, ``signoff-10``, ``signoff-11``, ``grade-2``
   * - Die area
     - 58,650 to 58,660 um2 (the outline of the RTL freeze)
     - 58,658 um2, 276.3 x 212.3 um
     - the same outline
     - the same outline
     - the same outline
     - the same outline; LEF outline and pins equal to release 1.3's
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Cells
     - about 47,000 in the plan; the block specification (section Cells and threshold voltages) corrects it to what the full RTL synthesizes to at 4 engines
     - 32,687 synthesized (sign-off counts 32,678 logic cells)
     - 32,695 synthesized (32,686)
     - release 1.1's netlist
     - release 1.1's netlist with the patch
     - 32,546 synthesized (sign-off counts 32,525 logic cells), release 1.3's RTL unchanged
     - ``release-1.0``, ``release-1.1``, ``signoff-12``, ``release-2.0``
   * - Placed instances
     - no target
     - 40,980 cells after routing, 7,359 taps, 9 macros
     - 408 added, 105 removed, none moved or resized
     - 825 spare and tie cells added (2.0% of the logic cells), none removed, moved or resized
     - none added, removed, moved or resized; 3 spares wired in
     - 41,193 cells after routing with 759 spare and tie cells, laid out anew
     - ``route-3``, ``eco-1``, ``spares-1``, ``metal-1``, ``signoff-12``, ``release-2.0``
   * - ECO size (release 1.1's own goals)
     - cells added at most 450, removed at most 105, moved 0, nets rerouted at most 750
     - 
     - 408, 105, 0, 690
     - 
     - 
     - 
     - ``release-1.1``
   * - Spares (release 1.2's own goals)
     - cells added 775 as sign-off counts them (825 less the 50 spare flops, which it counts with the clock tree), none removed, resized or moved, nets rerouted at most 188
     - 
     - 
     - 775, 0, 0, 0, 177
     - 
     - 
     - ``release-1.2``
   * - Metal-only patch (release 1.3's own goals)
     - no cell added, removed, resized or moved, nets rerouted at most 12 (the 9 changed nets and a quarter more)
     - 
     - 
     - 
     - 0, 0, 0, 0, 9
     - 
     - ``release-1.3``
   * - Spares' reach
     - every register within 40 um of a cluster with the whole mix
     - 
     - 
     - 37.0 um at worst
     - 37.0 um at worst with the used spares counted as gone (every kind of the mix); 331 registers have no cluster with the mix's full counts within 40 um
     - 38.08 um at worst, 23 clusters of its own, planned and placed by the flow
     - ``spares-1``, ``metal-1``, ``signoff-12``, ``release-2.0``
   * - Frozen from the release before
     - ports, pins, pin order, outline, placement, clock tree (and the netlist for release 1.2, the base layers and V0, V7, M8, V8 and M9 for release 1.3)
     - 
     - all kept; 105 removed gates excepted
     - all kept; ``spare_*`` excepted
     - all kept
     - nothing: a new layout in the same slot
     - ``release-1.1`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Masks made again
     - no target
     - 
     - 
     - 
     - M1 to M7 and V1 to V6 (13); no other layer changed
     - all
     - ``metal-1``, ``signoff-12``, ``release-2.0``
   * - Utilization at start
     - 52%
     - 51.5% after placement
     - unchanged
     - 52.1% with the spares
     - unchanged
     - 52.0% with the spares
     - ``route-3``, ``release-1.2``, ``signoff-12``, ``release-2.0``
   * - Routing congestion (R10)
     - no overflow
     - none, 0 router violations
     - 0 router violations
     - 0 router violations
     - 0 router violations, no other net moved
     - no overflow, 0 router violations
     - ``route-3``, ``eco-1``, ``spares-1``, ``metal-1``, ``grade-2``
   * - SLVT share
     - at most 32%
     - 0%
     - 0%
     - 0%
     - 0%
     - 2.4%
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Layers
     - M1 to M7, grid ending on M7
     - as specified
     - as specified
     - as specified
     - as specified
     - as specified
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Coverage
     - at least 90% of lines and branches
     - 98.4% of lines, 98.4% of branches
     - 98.4%, 98.4%
     - 98.4%, 98.4%
     - 98.4%, 98.4%
     - 98.4%, 98.4%
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Mutants
     - at least 85% of all and 70% of control
     - 96.7%, 95%
     - 96.7%, 95%; two further draws leave no survivor
     - 96.7%, 95%
     - 96.7%, 95%
     - 96.7%, 95%
     - ``release-1.0``, ``release-1.1``, ``signoff-9``, ``release-1.2``, ``release-1.3``, ``signoff-12``, ``release-2.0``
   * - Sign-off (``signoff run``)
     - SIGNOFF PASS
     - SIGNOFF PASS with ``--release``, 29 checks, nothing open
     - SIGNOFF PASS with ``--release``, 30 checks with the lock, nothing open
     - SIGNOFF PASS with ``--release``, 30 checks with the lock, nothing open
     - SIGNOFF PASS with ``--release``, 30 checks with the lock, nothing open
     - SIGNOFF PASS with ``--release``, 29 checks with the lock, nothing open
     - ``release-1.0`` to ``release-1.3``, ``signoff-12``, ``release-2.0``

Closed, open and weak
---------------------

Closed for release 3.0: its locked limits copied with the lock; its sources
without a third copy of the RTL; the arrangement study of five arrangements
with the derivation of the slot's bands, channels, east band, pin spread and
layer plan (block specification, section Release 3.0, the compact slot; run
``compact-1``); the floorplan check's targets for each level, its bin density
and its three bad cases; the whole flow with scan, clock trees, spares,
routing and GDS; the routed hold margin from the table of flow against
sign-off (run ``compact-2``); the clock leads, ``cfg_clk`` chain, hold buffers
by class and repair buffers by net class; hold buffers taken to the smallest
size that keeps hold; power by corner and flavour and the IR drop left to the
chip; the views and their comparison with release 1.3's (outline and pins, and
port timing by interface); the design review's new rows R25 to R33; its own
checks; and its release run (``release-3.0``).

Closed for release 1.0: the completed targets, the hand-off views held against
their sources (run ``views-1``, and again in every ``make signoff``), the
integration notes on placement, IR-drop share, hold margin, estimates and
metal fill, the check of the ``N`` and ``FN`` placements, the ready edges after
each reset, the AXI4-Lite write ordering, the same-cycle collisions and
resets from random and unknown start states (verification page), the scan
order that halved the hold buffers (run ``route-3``), and the release run
(``release-1.0``). The power figure, which counted every SRAM macro twice, is
now given by its parts (run ``power-1``).

Closed for release 1.1: the counter clear in the RTL, the reference model, the
interface specification and the bench (``error_clear``, ``error_saturation``,
``errors_and_clear``, with a cover property for each meeting of a clear and an
error), the ECO on release 1.0's routed database with its record (``eco-1``),
its sign-off configuration with the frozen table and the ECO's goals, its
views and their comparison with release 1.0's (``make release-compare``), and
its release run (``release-1.1``).

Closed for release 1.2: the spare mix, clusters and tie-off derived in the
block specification (section Spare cells), the scripted stage on release 1.1's
routed database with its record (``spares-1``), its sign-off configuration with
the frozen table (netlist included) and its goals, the reach check from the
final DEF, its views compared with release 1.1's (``make
spares-release-compare``, ``make spares-netlist-compare``), the integration
notes on fixes in metal, and its release run (``release-1.2``).

Closed for release 1.3: the flag in the RTL, the
reference model, the interface specification (register table and section
Free-list low flag) and the bench (``free_low``, signed off inside
``tables_and_free_low``, with a hit check and a cover property for each
situation), the gate patch from release 1.2's nets onto three spares of ``W3``
with its derivation (block specification, section Release 1.3), the
metal-only stage on release 1.2's routed database with its record (``metal-1``),
its sign-off configuration with the frozen table, the kept layers and its
goals, its views compared with release 1.2's, the reach with the used spares
counted as gone, the netlist and route comparisons, DRC on every window that
a changed wire crosses, the integration notes (section Release 1.3) and the
reasons why no port sees mutant 105 (verification page), and its release run
(``release-1.3``).

Closed for release 2.0: the grade's locked limits copied with the lock, its
sources, constraints at 0.833 ns, flow folder and sign-off configuration, the
locked bench passing on its RTL at 4 and 2 engines, the work list from the
1.0 GHz sign-off with no RTL change needed (block specification, section
Release 2.0, the 1.2 GHz grade), the first full pass and the flow's margins
set from the table of flow against sign-off (``grade-1``), the threshold-voltage
plan with the swap of SLVT for LVT, the floorplan and clock derivations, the
hold buffers by class, spares planned and placed by the flow with no near
pair, the reach on the final layout, the power by corner and flavour and the
IR drop left to the chip (integration notes, section Release 2.0, the 1.2 GHz
grade), its views compared with release 1.3's, its own checks, and its
release run (``release-2.0``).

What stays open or weak, in every release unless stated:

- Setup has about +70 ps at SS, on the sequencer's path into the seal queue's
  occupancy counter, a chain of eight gates that no repair shortened. In
  release 1.3 the patched read path of ``STATUS`` bit 3 is the worst, at
  +66.4 ps. Hold has +9.34 ps (release 1.0) and +9.80 ps (releases 1.1 to
  1.3) at FF.
- Sign-off's DRC on ASAP7 checks a fifth of the die's 10 um windows (124 of
  616), the same windows in every run unless ``--seed`` draws others. With five
  further draws (``make drc-seeds``), six runs took 304 of the 616 windows of
  release 1.0 together, and all passed (run ``release-1.0``). For release 1.1,
  the default draw and two further seeds passed and took 234 windows
  together, which hold 374 of the 513 cells that the ECO added or removed; the
  other 139 lie in windows that no draw took, where only the router's own
  check ran (run ``release-1.1``). For release 1.2, the default draw and six
  further seeds (2 to 7) passed and took 323 windows together, which hold 650
  of the 825 spare and tie cells and cells of 23 of the 25 clusters; no draw
  took a cell of ``U1A`` or ``W4`` (run ``release-1.2``). On release 1.3's layout,
  whose cells are release 1.2's, seed 15 took all of ``W4`` and seed 34 took 10
  of ``U1A``'s 33 cells, and both passed. The other 23 cells of ``U1A`` lie in a
  window that none of 34 draws took, where only the router's own check ran
  (run ``release-1.3``). For release 1.3, the default draw took five of the six
  windows that the patch's wires cross and seed 5 took all six, both passing
  (run ``metal-1``). No metal fill is inserted, and the kit's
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
  release 1.1's saturation of ``TLAST_ERRORS``, which takes a million cycles and
  runs only in the bench's own builds (verification page).
- Release 1.3's bench checks that a ``STATUS`` read in the cycle of a segment
  open agrees with ``FREE_COUNT`` read at the same distance, not which count it
  returns, and a read in the cycle of a push cannot happen at the port. A push
  and an open in one cycle are not swept for the flag.
- Release 1.3's patch changes 13 masks (M1 to M7, V1 to V6), since the router
  took two of its nets to M7. Holding more masks would need the changed nets
  routed with every other net held as fixed wiring (integration notes, section
  Release 1.3). Cluster ``W3`` now holds one ``NAND2x1``, ``NOR2x1`` and ``OR2x2``, so
  331 registers have no cluster with the mix's full counts within 40 um,
  though every register still has every kind within reach.
- Release 1.1's new wires add coupling beside a few nets that the ECO does not
  change, so the timing models of eight ports outside AXI4-Lite (scan ports and
  two ingest data bits) move by up to 2.8 ps, and one output transition by
  3.5 ps (integration notes, section Release 1.1).
- Release 1.2's tie wires add coupling beside a few nets, so the clock-to-output
  of ``m_par2_data[145]`` is 4.3 ps later at SS and eight other ports move by up
  to 1.2 ps (integration notes, section Release 1.2). The router also moved 27
  nets of release 1.1 aside for the new pins, which the stage did not prevent.
- Sign-off counts the 50 spare flops as changes of the clock tree and not as
  added cells, so release 1.2's goal on cells added is 775, the specification's
  825 less the flops; the stage's report and ``make spares-netlist-compare``
  count all 825.
- Release 1.1's bench does not test a clear whose response a ``cfg_rst_n``
  pulse alone drops, which the interface specification lets take effect once
  or not at all.
- Release 2.0 has +29.0 ps of setup at SS, on the read mux from the
  AXI4-Lite slave into ``u_config`` between the clocks, and +9.60 ps of hold at
  FF on a scan path. The flow reads three ingest inputs up to 5.4 ps above
  sign-off, which its 10 ps setup margin covers (run ``grade-2``). Its hold
  buffers between the clocks grew from 86 to 296 and on scan links from 72 to
  159 against release 1.0, for the reasons the block specification gives.
- Release 2.0's SLVT cells (2.4%) leak more than its LVT and RVT cells
  together, and 163 of them sit in the ``scan_en`` tree, which only shift mode
  uses; they were not traced further. Its spare plan gave 23 clusters on the
  final placement and 21 on an earlier one, so the count follows the
  placement.
- Release 2.0's DRC, as every release's, checks sampled windows. The default
  draw and seeds 2 to 4 passed and took 262 of the 616 windows together, which
  hold 413 of the 759 spare and tie cells; no draw took a cell of ``C5``, ``E1``,
  ``E2``, ``E5``, ``U0A``, ``U2A``, ``U2B``, ``U3B`` or ``W3``, where only the router's own
  check ran (run ``release-2.0``).
- A mirrored (``FN``) copy of the block is allowed by the integration notes.
  It has no layout run of its own; ``make orientation-check`` places the LEF
  view at ``N`` and ``FN`` on a chip's tracks and finds every signal pin on a
  track and on its edge.
- Release 3.0 has +98.8 ps of setup at SS, on the sequencer's path into the
  seal queue's occupancy counter, and +7.58 ps of hold at FF. Its hold buffers
  grew against release 1.0's on the ingest inputs (769 against 676), between
  the clocks (142 against 86) and on scan links (94 against 72), for the
  reasons the block specification gives; the scan links were not traced.
- Release 3.0's AXI4-Lite outputs leave up to 145 ps later than release
  1.3's at SS (612 ps at worst, within the port budget); the cause was not
  traced (integration notes, section Release 3.0, the compact slot).
- Release 3.0's spare plan gave 18 clusters; as in release 2.0 the count
  follows the placement.
- Release 3.0's DRC, as every release's, checks sampled windows. The default
  draw and seeds 2 to 4 passed and took 226 of the 520 windows together, which
  hold 391 of the 594 spare and tie cells; no draw took a cell of ``C4``,
  ``U1A``, ``W1`` or ``W3``, where only the router's own check ran (0
  violations). Seeds 5 and 6 were stopped to leave the machine to the release
  run.
- The second round of run ``compact-1`` ran at 2 threads (arrangements A, B,
  C and E) and 4 (D), and ``make compact-study`` now runs at release 3.0's 8
  threads, so a repeat may differ slightly for A, B, C and E; D's figures
  were the same at 4 and 8.
