release-1.2: the release run of Ardmore-ECS 1.2
================================================

Release 1.2 is commit ``9eccdb2`` (tag ``v1.2``). In a fresh clone of that
commit with an empty ``build/``, beside the project's folder so that sign-off
finds the lock, ``make signoff SPARES_SIGNOFF_ARGS=--release`` rebuilt release
1.0 from the RTL to the GDS and its views and signed it off, built release
1.1's ECO on its layout and signed it off, then added release 1.2's spare
cells to release 1.1's layout, wrote and checked release 1.2's views, and ran
``signoff run signoff/ardmore_ecs_spares.toml --release`` and the own checks
of each release. All three configurations gave SIGNOFF PASS, with the lock
check passing in each, release 1.2 with ``--release`` and nothing open, and
every own check passed on all three layouts. The whole run took 131 minutes,
beside DRC runs on further seeds.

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
     - ``signoff/ardmore_ecs_spares.toml``, ``--release``
     - SIGNOFF PASS, 30 passed, nothing open, own checks PASS

``runs/signoff.csv`` holds release 1.2's figures from run ``signoff-10`` (the
same layout). The release run's ``record`` check compared its figures with it
and found all 18 equal. Releases 1.0 and 1.1 gave the figures of
``release-1.0`` and ``release-1.1``.

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Release 1.0 synthesized netlist and final DEF
     - ``74900a93...`` and ``e4775504...``, as in ``release-1.0``
   * - Release 1.1 synthesized netlist and final DEF
     - ``8ec52fd7...`` and ``54fa635a...``, as in ``release-1.1``
   * - Release 1.2 final DEF ``build/spares/pnr/final/6_final.def``
     - ``9c1326e052f46211eac7916c92667279``
   * - Release 1.2 final netlist ``build/spares/pnr/results/6_final.v``
     - ``401110dc65f3e60312bc3bd082f5a742``
   * - GDS view ``ardmore_ecs.gds``
     - ``7fb26cd620ef09370779698d44f4376e``
   * - LEF view ``ardmore_ecs.lef``
     - ``ca3ca254f6b857e066bcdb3f938707ad``, release 1.0's and 1.1's
   * - Liberty view at SS ``ardmore_ecs_ss.lib``
     - ``0231c321cb6d8596776fd19622f6ee05``
   * - Liberty view at FF ``ardmore_ecs_ff.lib``
     - ``d71502948fd99595133b507cd4bb0715``
   * - Scan netlist ``ardmore_ecs.v``
     - ``83fddd07aaf1b24b9ac5025a0e77d8ca``
   * - Chain definitions ``ardmore_ecs_scan_chains.txt``
     - ``288bbf5d840ad84251cae10f737f8309``, release 1.1's
   * - SPEF ``ardmore_ecs.spef``
     - ``10936c4985667bd3e636ec0b1a53f643``
   * - SDC, functional and shift
     - ``0033fb117cab2aa0fab9c215a3b2bb81``, ``a7ea51b0f1a32dba9b2fcf336ae3ebb5``

Release 1.2's final DEF, final netlist, LEF, Liberty, netlist, chain and SDC
views are byte-identical to those that the working tree built for runs
``spares-1`` and ``signoff-10``. The GDS and the SPEF carry the date they were
written.

Sign-off summary of release 1.2
-------------------------------

The summary lines of ``signoff run signoff/ardmore_ecs_spares.toml --release``
in the order the checks ended, without the sixteen ``crossings`` notes on
scan inputs and the list of outputs that equivalence leaves out::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 74 s
           note: the design has 32665 of the 94000 cells planned
   PASS  structure    7 of 7 items passed, 95 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 16
   PASS  grid         7 of 7 items passed, 188 s
   PASS  parasitics   3 of 3 items passed, 225 s
   PASS  electrical   13 of 13 items passed, 235 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 255 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 257 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  placement    4 of 4 items passed, 262 s
   PASS  crossings    6 of 6 items passed, 298 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  frozen       8 of 8 items passed, 305 s
           note: clock_tree: frozen.except allows 50 changes
           note: netlist: frozen.except allows 775 changes
   PASS  design       14 of 14 items passed, 312 s
   PASS  equiv        6 of 6 items passed, 343 s
           note: compared only with scan_en = 0
   PASS  lvs          7 of 7 items passed, 492 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 564 s
   PASS  bench        16 of 16 items passed, 569 s
   PASS  rtl          6 of 6 items passed, 593 s
           note: compared only with scan_en = 0
   PASS  exceptions   3 of 3 items passed, 861 s
   PASS  clocks       16 of 16 items passed, 863 s
   PASS  constrained  19 of 19 items passed, 863 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          23 of 23 items passed, 866 s
   PASS  coverage     3 of 3 items passed, 978 s
   PASS  routing      6 of 6 items passed, 1133 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 1225 s
   PASS  power        4 of 4 items passed, 1253 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1516 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 26 pin shapes on M7
   PASS  mutants      2 of 2 items passed, 1851 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): build/eco/src/rtl/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;', in the logic of g_engine[0].u_engine.e2_valid
           note: survivor 105 (control): build/eco/src/rtl/ecs_config.sv:152: u_config.perform stuck at 1 as the condition of 'if (perform) begin', in the logic of u_config.resp_error
   PASS  drc          3 of 3 items passed, 1950 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 43089 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ingest_beats_per_cycle=0.9878 bench_data_latency_cycles=3 bench_parity_latency_cycles=5 synth_cells=32686 die_area_um2=58658 core_area_um2=57578 cell_area_um2=6764.9 wire_length_um=6.374e+05 power_mw=81.098 period_ns=1 setup_slack_ns=0.069634 hold_slack_ns=0.0098 timed_endpoints=53924 exceptions=5 excepted_endpoints=8 max_delays_ns=1
   SIGNOFF PASS ardmore_ecs_spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

Own checks and views
--------------------

Release 1.2's views check passed (``views: every check passed``), with the
50 spare flops left out of the netlist and chain checks by name. Its own
checks::

   scan_shift: 50 flops matching spare_* left out of the chains
   SCAN SHIFT PASS (16 chains, 9176 flops, 3.4 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   RESET X PASS (placed, 1 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   note: 50 flops matching spare_* left out of the scan checks
   Floorplan check: all passed
   orientation: PASS
   spares-reach: PASS, 9354 registers within 40.0 um of a full cluster (worst 37.015 um), 25 clusters of 27 cells, every spare input held, ties within 10 inputs
   compare_releases: PASS
   netlist-compare: PASS, build/spares/views/ardmore_ecs.v keeps every instance and net of build/eco/views/ardmore_ecs.v and only adds spare_*
   release 1.2 own checks: PASS

The reset bench ran on the patched RTL, release 1.1's synthesized netlist
and release 1.2's final netlist with the spares (``placed``).

DRC on further seeds
--------------------

``make drc-seeds DRC_CONFIG=signoff/ardmore_ecs_spares.toml
DRC_NAME=ardmore_ecs_spares DRC_CHANGED_DEFS="..."`` with seeds 2 to 7, on the
same layout in the working tree, then ``scripts/drc_windows.py`` over the
default draw of run ``signoff-10`` and the six seeds. Every run passed::

   drc_windows: 323 distinct windows in all
   drc_windows: 825 cells added or removed, 650 of them in a drawn window
   drc_windows: cluster C1   11 of 33 cells in a drawn window
   drc_windows: cluster C6    1 of 33 cells in a drawn window
   drc_windows: cluster E3    6 of 33 cells in a drawn window
   drc_windows: cluster U1A   0 of 33 cells in a drawn window
   drc_windows: cluster U1B   9 of 33 cells in a drawn window
   drc_windows: cluster W4    0 of 33 cells in a drawn window
   drc_windows: 23 of 25 spare clusters with a cell in a drawn window; none drawn: U1A W4

The other 19 clusters had all or all but one of their 33 cells in a drawn
window.

Not checked, and why
--------------------

- DRC: seven draws took 323 of the 616 windows, which hold 650 of the 825
  spare and tie cells. No draw took a cell of clusters ``U1A`` and ``W4``,
  and 175 cells lie in windows that no draw took, where only the router's own
  check ran (0 violations, run ``spares-1``). No metal fill; the kit's deck has
  no density rule.
- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted.
- Sign-off's ``cells_added`` leaves out the 50 spare flops, which it counts
  among the clock tree's changes, so the goal is 775; the stage's report and
  the netlist comparison count all 825.
- The router moved 27 nets of release 1.1 aside for the new pins; the Liberty
  models moved by up to 4.34 ps on one port (run ``spares-1``).
- SRAM timing, power and IR drop are estimates (typical-only views), and
  sign-off's power counts the SRAMs twice (run ``power-1``).
- Mutants 23 and 105 survive sign-off's draw, as in releases 1.0 and 1.1.
- Equivalence holds with ``scan_en`` at 0; shift mode is checked by the scan
  shift simulation.
