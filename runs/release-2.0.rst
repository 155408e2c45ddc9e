release-2.0: the release run of Ardmore-ECS 2.0
===============================================

Release 2.0, the 1.2 GHz grade, is commit ``c14d6c4`` (tag ``v2.0``). In a
fresh clone of that commit with an empty ``build/``, beside the project's
folder so that sign-off finds the lock, ``make signoff
GRADE_SIGNOFF_ARGS=--release`` rebuilt release 1.0 from the RTL to the GDS and
its views, built release 1.1's ECO, release 1.2's spares and release 1.3's
metal patch on the layouts before them, and built release 2.0 from its own
RTL through synthesis, floorplan, scan, clock trees with the spare clusters,
routing and GDS, and wrote and checked the views of each. It then signed off
releases 1.0, 1.1 and 2.0 together on 5 threads each, then releases 1.2 and
1.3 on 7 threads each, and ran the own checks of all five layouts.
All five gave SIGNOFF PASS, with the lock check passing in each and the record
check comparing 18 figures with ``runs/signoff.csv`` in each, release 2.0 with
``--release`` and nothing open, and every own check passed on all five
layouts. The whole run took 170 minutes, from 05:01 to 07:52, beside DRC runs
on further seeds and views written again in the working tree.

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
     - ``signoff/ardmore_ecs_metal.toml``
     - SIGNOFF PASS, 30 passed, own checks PASS
   * - 2.0
     - ``signoff/ardmore_ecs_1g2.toml``, ``--release``
     - SIGNOFF PASS, 29 passed, nothing open, own checks PASS

``runs/signoff.csv`` holds release 2.0's figures from run ``signoff-12`` (the
same layout), and the release run's ``record`` check compared them. Releases
1.0 to 1.3 gave the figures of their own release runs.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Final DEFs of releases 1.0, 1.1, 1.2 and 1.3
     - ``e4775504...``, ``54fa635a...``, ``9c1326e0...`` and ``c8d12407...``,
       as in their release runs
   * - Release 2.0 final DEF ``build/1g2/pnr/final/6_final.def``
     - ``39c31e7f93cae574d6d366281345492e``
   * - Release 2.0 final netlist ``build/1g2/pnr/results/6_final.v``
     - ``8003ea1f6b3c93286f5fe6f8a6e07a87``
   * - Release 2.0 synthesized netlist ``build/1g2/synth/ardmore_ecs.v``
     - ``7b89cef183cd2ec97a8f7db62ced1ff8``
   * - GDS view ``ardmore_ecs.gds``
     - ``414ffc05c1c2a13b01a7e8c57a5e3b61``
   * - LEF view ``ardmore_ecs.lef``
     - ``6ca42fd2f02dbc8b57c6c3b1081bada1``
   * - Liberty view at SS ``ardmore_ecs_ss.lib``
     - ``074038d4be501a019dc0393bbc23cf1d``
   * - Liberty view at FF ``ardmore_ecs_ff.lib``
     - ``be35609d20d47c2115f75f316620ebe5``
   * - Scan netlist ``ardmore_ecs.v``
     - ``575857fe613c4c1657224d0c135d99b1``
   * - Chain definitions ``ardmore_ecs_scan_chains.txt``
     - ``2717bef7eadbf7545cf509c413764d90``
   * - SPEF ``ardmore_ecs.spef``
     - ``b5360a1573e18240dbf6864d50bacf5c``
   * - SDC, functional and shift
     - ``baac1840ca30467c9a389674a94575df``, ``5f19ed4a2e4a8710f7cf4c4ac96e88c6``

Release 2.0's final DEF, synthesized and final netlists, and its LEF, Liberty,
netlist, chain and SDC views are byte-identical to those that the working
tree built for run ``signoff-12``. The GDS and the SPEF carry the date they
were written. The working tree's SS model and SPEF had first differed: its
own checks had rebuilt them from release 1.0's database, because the
orientation check was called with the views folder alone and the working
tree's views were older than that database. Commit ``133b902`` passes every
release's full view settings to that check. A clean run builds the views last,
so this run was not affected, and the working tree's views, written again,
equal the clean run's.

Sign-off summary of release 2.0
-------------------------------

The summary lines of ``signoff run signoff/ardmore_ecs_1g2.toml --release``
in the order the checks ended, without the sixteen ``crossings`` notes on
scan inputs and the list of outputs that equivalence leaves out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 69 s
   PASS  size         2 of 2 items passed, 78 s
           note: the design has 32525 of the 94000 cells planned
   PASS  design       14 of 14 items passed, 85 s
   PASS  structure    7 of 7 items passed, 86 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 16
   PASS  grid         7 of 7 items passed, 187 s
   PASS  lvs          7 of 7 items passed, 580 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    6 of 6 items passed, 651 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 1033 s
           note: compared only with scan_en = 0
   PASS  rtl          6 of 6 items passed, 1440 s
           note: compared only with scan_en = 0
   PASS  bench        16 of 16 items passed, 2403 s
   PASS  coverage     3 of 3 items passed, 2503 s
   PASS  macros       11 of 11 items passed, 2599 s
   PASS  routing      6 of 6 items passed, 2683 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  power        4 of 4 items passed, 2865 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  parasitics   3 of 3 items passed, 2903 s
   PASS  electrical   13 of 13 items passed, 2903 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 2906 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 2906 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  ir           2 of 2 items passed, 3275 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 26 pin shapes on M7
   PASS  gatesim      24 of 24 items passed, 3359 s
   PASS  exceptions   3 of 3 items passed, 3635 s
   PASS  clocks       16 of 16 items passed, 3636 s
   PASS  constrained  19 of 19 items passed, 3636 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          23 of 23 items passed, 3640 s
   PASS  drc          3 of 3 items passed, 4264 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 43524 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 4285 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): rtl_1g2/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;', in the logic of g_engine[0].u_engine.e2_valid
           note: survivor 105 (control): rtl_1g2/ecs_config.sv:153: u_config.perform stuck at 1 as the condition of 'if (perform) begin', in the logic of u_config.resp_error
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ardmore_ecs_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks of release 2.0
-------------------------

``make grade-own-checks`` in the release run: scan shift through every chain
of the final netlist, the four-state reset run on the RTL, the synthesized
and the final netlists, the SLVT share, the floorplan and scan targets, the
orientation check, the spares' reach, the views against release 1.3's and
the locked bench at 4 and 2 engines (16 and 7 runs, all passing)::

   SCAN SHIFT PASS (16 chains, 9176 flops, 1.6 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 0 s)
   RESET X PASS (placed, 1 s)
   vt_share: PASS, SLVT is 2.41% of cells, at most 32.0%
   Floorplan check: all passed
   orientation: PASS
   spares-reach: PASS, 9354 registers within 40.0 um of a full cluster (worst 38.083 um), 23 clusters of 27 cells, every spare input held, ties within 10 inputs
   LEF: outline 276.3 BY 212.3 ;, 1912 pins, 0 changed; obstructions changed
   compare_releases: PASS
   release 2.0 own checks: PASS

DRC on further windows
----------------------

Sign-off's DRC draws 124 of the die's 616 windows of 10 um. ``make
grade-drc-seeds`` runs the same check on other draws of the grade's layout
in the working tree: the default draw and seeds 2, 3
and 4 all passed and took 262 distinct windows together. They hold 413 of
the 759 spare and tie cells and cells of 14 of the 23 clusters. No draw took a
cell of ``C5``, ``E1``, ``E2``, ``E5``, ``U0A``, ``U2A``, ``U2B``, ``U3B`` or
``W3``, where only the router's own check ran::

   drc-seeds: seed 2 passed: the deck ran on 124 of the die's 616 windows; --seed draws others
   drc-seeds: seed 3 passed: the deck ran on 124 of the die's 616 windows; --seed draws others
   drc-seeds: seed 4 passed: the deck ran on 124 of the die's 616 windows; --seed draws others
   drc_windows: 262 distinct windows in all
   drc_windows: 759 cells added or removed, 413 of them in a drawn window
   drc_windows: 14 of 23 spare clusters with a cell in a drawn window; none drawn: C5 E1 E2 E5 U0A U2A U2B U3B W3

