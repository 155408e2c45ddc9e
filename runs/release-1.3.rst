release-1.3: the release run of Ardmore-ECS 1.3
================================================

Release 1.3 is commit ``bb5ff06`` (tag ``v1.3``). In a fresh clone of that
commit with an empty ``build/``, beside the project's folder so that sign-off
finds the lock, ``make signoff METAL_SIGNOFF_ARGS=--release`` rebuilt release
1.0 from the RTL to the GDS and its views, built release 1.1's ECO on its
layout, added release 1.2's spare cells to release 1.1's layout, made release
1.3's metal-only patch on release 1.2's layout, wrote and checked the views of
each, then ran the four sign-off configurations two at a time, on 7 threads
each, and the own checks of each release. All four gave SIGNOFF PASS, with the
lock check passing in each and the record check comparing 18 figures with
``runs/signoff.csv`` in each, release 1.3 with ``--release`` and nothing open,
and every own check passed on all four layouts. The whole run took 114
minutes, from 21:32 to 23:26, beside DRC runs on further seeds. The commits
after ``bb5ff06`` change documents and records only.

.. list-table::
   :header-rows: 1

   * - Release
     - Configuration
     - Verdict
   * - 1.0
     - ``signoff/ardmore_ecs.toml``
     - SIGNOFF PASS, 29 passed, own checks PASS
   * - 1.1
     - ``signoff/ardmore_ecs_eco.toml``
     - SIGNOFF PASS, 30 passed, own checks PASS
   * - 1.2
     - ``signoff/ardmore_ecs_spares.toml``
     - SIGNOFF PASS, 30 passed, own checks PASS
   * - 1.3
     - ``signoff/ardmore_ecs_metal.toml``, ``--release``
     - SIGNOFF PASS, 30 passed, nothing open, own checks PASS

``runs/signoff.csv`` holds release 1.3's figures from run ``signoff-11`` (the
same layout), and the release run's ``record`` check found all 18 equal.
Releases 1.0 to 1.2 gave the figures of their own release runs.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Final DEFs of releases 1.0, 1.1 and 1.2
     - ``e4775504...``, ``54fa635a...`` and ``9c1326e0...``, as in their
       release runs
   * - Release 1.3 final DEF ``build/metal/pnr/final/6_final.def``
     - ``c8d124071cbb712693a47eaefa659c7b``
   * - Release 1.3 final netlist ``build/metal/pnr/results/6_final.v``
     - ``becf5016d4f966f85bfdb2c4aeaccc5a``
   * - Release 1.3 synthesized netlist ``build/metal/synth/ardmore_ecs.v``,
       which only equivalence reads
     - ``e13d80abffd26dbd9a1d2add060a1af6``
   * - GDS view ``ardmore_ecs.gds``
     - ``3abf0c53a3e07560276950cc595a6276``
   * - LEF view ``ardmore_ecs.lef``
     - ``ca3ca254f6b857e066bcdb3f938707ad``, as in releases 1.0 to 1.2
   * - Liberty view at SS ``ardmore_ecs_ss.lib``
     - ``d55912a028c43f0064a11b95401e743c``
   * - Liberty view at FF ``ardmore_ecs_ff.lib``
     - ``70e1bff6868f9fb1de7273f116098c07``
   * - Scan netlist ``ardmore_ecs.v``
     - ``704eee1189369fa7dbeebc69f811c806``
   * - Chain definitions ``ardmore_ecs_scan_chains.txt``
     - ``288bbf5d840ad84251cae10f737f8309``, as in releases 1.1 and 1.2
   * - SPEF ``ardmore_ecs.spef``
     - ``0adb72000ce4dec79bec95abdb6afd5c``
   * - SDC, functional and shift
     - ``0033fb117cab2aa0fab9c215a3b2bb81``, ``a7ea51b0f1a32dba9b2fcf336ae3ebb5``,
       as in release 1.2

Every final DEF, the synthesized and final netlists, and the LEF, Liberty,
netlist, chain and SDC views of release 1.3 are byte-identical to those that
the working tree built for runs ``metal-1`` and ``signoff-11``. The GDS and the
SPEF carry the date they were written.

Sign-off summary of release 1.3
-------------------------------

The summary lines of ``signoff run signoff/ardmore_ecs_metal.toml --release``
in the order the checks ended, without the sixteen ``crossings`` notes on
scan inputs and the list of outputs that equivalence leaves out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 68 s
           note: the design has 32349 of the 94000 cells planned
   PASS  structure    7 of 7 items passed, 79 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 16
   PASS  placement    4 of 4 items passed, 248 s
   PASS  crossings    6 of 6 items passed, 266 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  grid         7 of 7 items passed, 268 s
   PASS  design       14 of 14 items passed, 269 s
   PASS  frozen       12 of 12 items passed, 311 s
   PASS  parasitics   3 of 3 items passed, 326 s
   PASS  electrical   13 of 13 items passed, 327 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 331 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 332 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  equiv        6 of 6 items passed, 356 s
           note: compared only with scan_en = 0
   PASS  bench        16 of 16 items passed, 492 s
   PASS  lvs          7 of 7 items passed, 545 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 594 s
   PASS  rtl          6 of 6 items passed, 718 s
           note: compared only with scan_en = 0
   PASS  coverage     3 of 3 items passed, 892 s
   PASS  power        4 of 4 items passed, 994 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  exceptions   3 of 3 items passed, 1070 s
   PASS  clocks       16 of 16 items passed, 1071 s
   PASS  constrained  19 of 19 items passed, 1072 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          23 of 23 items passed, 1076 s
   PASS  gatesim      24 of 24 items passed, 1254 s
   PASS  ir           2 of 2 items passed, 1286 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 26 pin shapes on M7
   PASS  routing      6 of 6 items passed, 1387 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  mutants      2 of 2 items passed, 2022 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): build/metal/src/rtl/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;', in the logic of g_engine[0].u_engine.e2_valid
           note: survivor 105 (control): build/metal/src/rtl/ecs_config.sv:153: u_config.perform stuck at 1 as the condition of 'if (perform) begin', in the logic of u_config.resp_error
   PASS  drc          3 of 3 items passed, 2128 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 43097 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ingest_beats_per_cycle=0.9878 bench_data_latency_cycles=3 bench_parity_latency_cycles=5 synth_cells=32370 die_area_um2=58658 core_area_um2=57578 cell_area_um2=6764.9 wire_length_um=6.3752e+05 power_mw=81.098 period_ns=1 setup_slack_ns=0.066446 hold_slack_ns=0.0098 timed_endpoints=53924 exceptions=5 excepted_endpoints=8 max_delays_ns=1
   SIGNOFF PASS ardmore_ecs_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and views
--------------------

Release 1.3's views check passed (``views: every check passed``), with the
50 unused spare flops left out of the netlist and chain checks by name. Its
own checks passed: scan shift through the 16 chains (9,176 flops), the reset
checks on the patched RTL, its synthesized netlist and the final netlist, SLVT
0%, the floorplan check, the orientation check, the reach with the three used
spares counted as gone (worst 37.0 um), the routes against release 1.2's (9
nets changed, none moved, 13 layers), the views against release 1.2's and the
netlist against release 1.2's::

   SCAN SHIFT PASS (16 chains, 9176 flops, 1.7 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   RESET X PASS (placed, 0 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   Floorplan check: all passed
   orientation: PASS
   spares-reach: PASS, 9354 registers within 40.0 um of a full cluster (worst 37.015 um), 25 clusters of 27 cells, every spare input held, ties within 10 inputs
   compare-routes: PASS
   compare_releases: PASS
   netlist-compare: PASS, build/metal/views/ardmore_ecs.v keeps every instance of build/spares/views/ardmore_ecs.v and moves only the pins that metal/patch.txt names
   release 1.3 own checks: PASS

DRC on further seeds
--------------------

Sign-off's default draw took five of the six 10 um windows that the patch's
wires cross, and seed 5 all six (run ``metal-1``). To answer release 1.2's
open point that no draw had taken clusters ``U1A`` and ``W4``, further seeds
were drawn on release 1.3's layout, whose cells are release 1.2's. For each
seed from 9 to 27 the drawn windows were compared with the clusters' cells
once sign-off had clipped them, and the run was kept only where it took a
cluster not yet drawn. Seed 15 took all 33 cells of ``W4`` and passed (``drc
3 of 3 items passed``). None of seeds 9 to 27 took a cell of ``U1A``, whose
cells lie in two windows, at (180, 20) and (190, 20) um. After the release
run, seeds 28 to 34 were drawn the same way, and seed 34 took the window at
(190, 20) um with 10 of ``U1A``'s 33 cells, and passed. The other 23 cells
of ``U1A`` lie in a window that no draw of any release has taken, and only
the router's own DRC checked them (0 violations, run ``spares-1``).

Not checked, and why
--------------------

- DRC: sign-off draws 124 of the 616 windows a run. The windows that the
  patch crosses were all drawn. 23 of ``U1A``'s 33 cells lie in a window at
  (180, 20) um that no draw took.
- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- The patch's masks: 13 layers changed (M1 to M7, V1 to V6), since the router
  took two nets to M7 (integration notes, section Release 1.3).
- Mutants 23 and 105 survive, and no port sees either within the interface
  specification (verification page, section Surviving mutants).
- SRAM timing, power and IR drop are estimates, as in every release.
