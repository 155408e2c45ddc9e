release-1.1: the release run of Ardmore-ECS 1.1
================================================

Release 1.1 is commit ``6c83274`` (tag ``v1.1``). In a fresh clone of that
commit with an empty ``build/``, ``make signoff ECO_SIGNOFF_ARGS=--release``
rebuilt release 1.0 from the RTL to the GDS and its views, ran
``signoff run signoff/ardmore_ecs.toml`` and release 1.0's own checks, then
applied the patches in ``eco/``, synthesized the patched RTL, ran the ECO on
release 1.0's routed database, wrote and checked release 1.1's views, and ran
``signoff run signoff/ardmore_ecs_eco.toml --release`` and release 1.1's own
checks. Both configurations gave SIGNOFF PASS, release 1.1 with nothing open,
and every own check passed on both layouts. The whole run took 75 minutes.

The clone lay apart from the project's folder, where sign-off finds no lock
to compare, so its lock check was not applicable in that run. In the same
clone, once the lock could be reached, ``signoff run --only lock`` passed for
both configurations, and a second ``signoff run
signoff/ardmore_ecs_eco.toml --release`` on the same build gave SIGNOFF PASS
with 30 checks passed, the lock among them, and nothing open::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ardmore_ecs_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

``runs/signoff.csv`` holds release 1.1's figures from run ``signoff-9`` (the
same layout). The release run's ``record`` check compared its figures with it
and found all 18 equal. Release 1.0's sign-off in the same run gave the
figures of ``release-1.0``.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Release 1.0 synthesized netlist ``build/synth/ardmore_ecs.v``
     - ``74900a93079aa60822b0ed7d7b730fc4``, as in ``release-1.0``
   * - Release 1.0 final DEF ``build/pnr/final/6_final.def``
     - ``e4775504e57fa5da1c0a035768db1614``, as in ``release-1.0``
   * - Release 1.1 synthesized netlist ``build/eco/synth/ardmore_ecs.v``
     - ``8ec52fd709fd0eb04c62f40b65096db3``
   * - Release 1.1 final DEF ``build/eco/pnr/final/6_final.def``
     - ``54fa635a9a8ea4936d33477b7dc70ce5``
   * - GDS view ``ardmore_ecs.gds``
     - ``751ff84d5c78f3ca95ea72f03ae942e5``
   * - LEF view ``ardmore_ecs.lef``
     - ``ca3ca254f6b857e066bcdb3f938707ad``, release 1.0's
   * - Liberty view at SS ``ardmore_ecs_ss.lib``
     - ``e230051078a0e248a31ff7bac070c2a2``
   * - Liberty view at FF ``ardmore_ecs_ff.lib``
     - ``5edb9b165d2b80995324580efdd148ca``
   * - Scan netlist ``ardmore_ecs.v``
     - ``109ef7a024a31edaaa2abee6923ffed7``
   * - Chain definitions ``ardmore_ecs_scan_chains.txt``
     - ``288bbf5d840ad84251cae10f737f8309``
   * - SPEF ``ardmore_ecs.spef``
     - ``da047b102d0e1bd3711e671120e2f99d``
   * - SDC, functional and shift ``ardmore_ecs_func.sdc``, ``ardmore_ecs_shift.sdc``
     - ``b2c97bf49dee9954b30d16e4dfb423d8``, ``20ca169a237ff5bb74cc941b4f82c366``, release 1.0's

Release 1.1's netlist and final DEF are byte-identical to those that the
working tree built for runs ``eco-1`` and ``signoff-9``. The chain file
differs from release 1.0's only in its comment lines. The GDS and the SPEF
carry the date they were written.

Sign-off summary of release 1.1
-------------------------------

The summary lines of ``signoff run signoff/ardmore_ecs_eco.toml --release``
in the order the checks ended, without the sixteen ``crossings`` notes on
scan inputs and the list of outputs that equivalence leaves out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 47 s
           note: the design has 32665 of the 94000 cells planned
   PASS  structure    7 of 7 items passed, 54 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 16
   PASS  design       14 of 14 items passed, 152 s
   PASS  grid         7 of 7 items passed, 158 s
   PASS  equiv        6 of 6 items passed, 162 s
           note: compared only with scan_en = 0
   PASS  parasitics   3 of 3 items passed, 176 s
   PASS  electrical   13 of 13 items passed, 177 s
           note: neither Liberty nor the SDC limits fanout
   PASS  placement    4 of 4 items passed, 182 s
   PASS  slack        36 of 36 items passed, 182 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 184 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  frozen       7 of 7 items passed, 211 s
           note: placement: frozen.except allows 105 changes
   PASS  macros       11 of 11 items passed, 220 s
   PASS  crossings    6 of 6 items passed, 234 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 321 s
   PASS  rtl          6 of 6 items passed, 343 s
           note: compared only with scan_en = 0
   PASS  lvs          7 of 7 items passed, 385 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  exceptions   3 of 3 items passed, 652 s
   PASS  constrained  19 of 19 items passed, 653 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  clocks       16 of 16 items passed, 653 s
   PASS  sdc          23 of 23 items passed, 655 s
   PASS  power        4 of 4 items passed, 792 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  bench        16 of 16 items passed, 806 s
   PASS  routing      6 of 6 items passed, 818 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1109 s
   PASS  ir           2 of 2 items passed, 1191 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 26 pin shapes on M7
   PASS  mutants      2 of 2 items passed, 1497 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): build/eco/src/rtl/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;', in the logic of g_engine[0].u_engine.e2_valid
           note: survivor 105 (control): build/eco/src/rtl/ecs_config.sv:152: u_config.perform stuck at 1 as the condition of 'if (perform) begin', in the logic of u_config.resp_error
   PASS  drc          3 of 3 items passed, 1578 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 42473 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        9 of 9 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ingest_beats_per_cycle=0.9878 bench_data_latency_cycles=3 bench_parity_latency_cycles=5 synth_cells=32686 die_area_um2=58658 core_area_um2=57578 cell_area_um2=6678.2 wire_length_um=6.3678e+05 power_mw=81.097 period_ns=1 setup_slack_ns=0.069775 hold_slack_ns=0.009799 timed_endpoints=53924 exceptions=5 excepted_endpoints=8 max_delays_ns=1
   SIGNOFF PASS ardmore_ecs_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Release 1.0's sign-off in the same run::

   figures: bench_ingest_beats_per_cycle=0.9878 bench_data_latency_cycles=3 bench_parity_latency_cycles=5 synth_cells=32678 die_area_um2=58658 core_area_um2=57578 cell_area_um2=6655 wire_length_um=6.3329e+05 power_mw=81.087 period_ns=1 setup_slack_ns=0.070011 hold_slack_ns=0.00934 timed_endpoints=53924 exceptions=5 excepted_endpoints=8 max_delays_ns=1
   SIGNOFF PASS ardmore_ecs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Own checks and views
--------------------

Release 1.0 and release 1.1 each::

   views: every check passed
   SCAN SHIFT PASS (16 chains, 9176 flops, 1.8 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   Floorplan check: all passed
   orientation: PASS

then ``own checks: PASS`` and, for release 1.1, with the comparison of its
views with release 1.0's::

   LEF: outline 276.3 BY 212.3 ;, 1912 pins, 0 changed; obstructions same
   netlist: 40989 to 41292 cells, 408 added, 105 removed, 0 resized
   compare_releases: PASS
   release 1.1 own checks: PASS

Release 1.1's reset check runs on the patched RTL and its synthesized
netlist, its floorplan and SLVT checks on its final layout, its scan shift on
its routed netlist with the traced chain file, and its views check holds its
netlist view equal to the patched RTL.

DRC on further seeds
--------------------

``make drc-seeds DRC_CONFIG=signoff/ardmore_ecs_eco.toml
DRC_NAME=ardmore_ecs_eco DRC_SEEDS="2 3"`` on the same layout in the working
tree::

   drc-seeds: seed 2 passed: the deck ran on 124 of the die's 616 windows; --seed draws others
   drc-seeds: seed 3 passed: the deck ran on 124 of the die's 616 windows; --seed draws others
   drc_windows: 234 distinct windows in all
   drc_windows: 513 cells added or removed, 374 of them in a drawn window

Not checked, and why
--------------------

- DRC: three draws took 234 of the 616 windows, which hold 374 of the 513
  cells that the ECO added or removed. The other 139 lie in windows that no
  draw took, and only the router's own check ran there (0 violations, run
  ``eco-1``). No metal fill; the kit's deck has no density rule.
- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- SRAM timing, power and IR drop are estimates (typical-only views), and
  sign-off's power counts the SRAMs twice (run ``power-1``).
- ``TLAST_ERRORS`` at 65,535 is reached only in ``error_saturation``, a run
  of the bench's own lists, since it takes a million cycles and sign-off
  repeats every run many times.
- Mutants 23 and 105 survive sign-off's draw, as in release 1.0.
- A clear whose response a ``cfg_rst_n`` pulse alone drops is not tested.
- Equivalence holds with ``scan_en`` at 0; shift mode is checked by the scan
  shift simulation.
