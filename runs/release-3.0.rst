release-3.0: the release run of Ardmore-ECS 3.0
===============================================

Release 3.0, the compact slot, is commit ``83303a1`` (tag ``v3.0``). In a
fresh clone of that commit with an empty ``build/``, beside the project's
folder so that sign-off finds the lock, ``make signoff
COMPACT_SIGNOFF_ARGS=--release`` rebuilt release 1.0 from the RTL to the GDS
and its views, built release 1.1's ECO, release 1.2's spares and release 1.3's
metal patch on the layouts before them, built release 2.0 and release 3.0
from their own sources through synthesis, floorplan, scan, clock trees with
the spare clusters, routing and GDS, and wrote and checked the views of each.
It then signed off releases 1.0, 1.1 and 2.0 together, then releases 1.2, 1.3
and 3.0, on 5 threads each, and ran the own checks of all six layouts.
All six gave SIGNOFF PASS, with the lock check passing and the record check
comparing 18 figures with ``runs/signoff.csv`` in each, release 3.0 with
``--release`` and nothing open, and every own check passed on all six layouts.
The whole run took 202 minutes, from 12:20 to 15:42, beside DRC runs on
further seeds and CI in the working tree.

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
     - ``signoff/ardmore_ecs_1g2.toml``
     - SIGNOFF PASS, 29 passed, own checks PASS
   * - 3.0
     - ``signoff/ardmore_ecs_compact.toml``, ``--release``
     - SIGNOFF PASS, 29 passed, nothing open, own checks PASS

The clone's ``runs/signoff.csv`` held release 3.0's figures from its second
pass (setup +98.8 ps, hold +5.93 ps), and the release run's ``record`` check
compared the third pass's layout with them; the committed file now holds the
third pass's figures (run ``signoff-13``, the same layout as this run).

Checksums
---------

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Final DEFs of releases 1.0, 1.1, 1.2, 1.3 and 2.0
     - ``e4775504...``, ``54fa635a...``, ``9c1326e0...``, ``c8d12407...`` and
       ``39c31e7f...``, as in their release runs
   * - Release 3.0 final DEF ``build/compact/pnr/final/6_final.def``
     - ``a00889593a590b9d9a5871d65a081b50``
   * - Release 3.0 final netlist ``build/compact/pnr/results/6_final.v``
     - ``230c466f7c6963dc184064d85490cf51``
   * - Release 3.0 synthesized netlist ``build/compact/synth/ardmore_ecs.v``
     - ``e13d80abffd26dbd9a1d2add060a1af6``
   * - GDS view ``ardmore_ecs.gds``
     - ``8022d6c0a310689cecf277746f86788c``
   * - LEF view ``ardmore_ecs.lef``
     - ``0dc43a0b8c3bf3501bd5a78d91d84260``
   * - Liberty view at SS ``ardmore_ecs_ss.lib``
     - ``4eda6bb81575cc8bd38b8bbdf6678216``
   * - Liberty view at FF ``ardmore_ecs_ff.lib``
     - ``5d30ca33ef1ece97d01d0bba1b46c320``
   * - Scan netlist ``ardmore_ecs.v``
     - ``33fae47d09344d99ec1ad2d735b36184``
   * - Chain definitions ``ardmore_ecs_scan_chains.txt``
     - ``b7acb8d6650e6da753d5796fee5ae9e7``
   * - SPEF ``ardmore_ecs.spef``
     - ``71a0944a4a6fd0e3c0419a5661181ef7``
   * - SDC, functional and shift
     - ``97f9a74a8e3e4c9296e6e6279d1f0ae0``, ``6ffa988c00c1195cbdebea198f7a8940``

Release 3.0's final DEF, synthesized and final netlists, and its LEF,
Liberty, netlist, chain and SDC views are byte-identical to those that the
working tree built for run ``signoff-13``. The GDS and the SPEF carry the date
they were written.

DRC beyond sign-off's draw
--------------------------

Sign-off's DRC draws 104 of the 520 windows of release 3.0's die. In the
working tree, on the same layout, seeds 2, 3 and 4 (``make
compact-drc-seeds``) passed, and the four draws took 226 distinct windows,
which hold 391 of the 594 spare and tie cells and cells of 14 of the 18
clusters. No draw took a cell of ``C4``, ``U1A``, ``W1`` or ``W3``, where
only the router's own check ran (0 violations). Seeds 5 and 6 were stopped
to leave the machine to this run.

.. code-block:: text

   drc_windows: 226 distinct windows in all
   drc_windows: 594 cells added or removed, 391 of them in a drawn window
   drc_windows: 14 of 18 spare clusters with a cell in a drawn window; none drawn: C4 U1A W1 W3

CI
--

On a clean clone of ``cec2093`` with an empty ``HOME``, ``bash .ci/run``
passed 23 steps and failed none in 1,167 s (19.5 minutes), while this release
run shared the machine.

Sign-off summary of release 3.0
-------------------------------

The summary lines of ``signoff run signoff/ardmore_ecs_compact.toml --release``
in the order the checks ended, without the sixteen ``crossings`` notes on
scan inputs::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 54 s
   PASS  size         2 of 2 items passed, 55 s
           note: the design has 32349 of the 94000 cells planned
   PASS  structure    7 of 7 items passed, 64 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 16
   PASS  grid         7 of 7 items passed, 91 s
   PASS  design       14 of 14 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 268 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    6 of 6 items passed, 339 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  lvs          7 of 7 items passed, 387 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  parasitics   3 of 3 items passed, 471 s
   PASS  electrical   13 of 13 items passed, 471 s
           note: neither Liberty nor the SDC limits fanout
   PASS  corners      11 of 11 items passed, 472 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  slack        36 of 36 items passed, 474 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  rtl          6 of 6 items passed, 614 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 615 s
   PASS  exceptions   3 of 3 items passed, 1099 s
   PASS  clocks       16 of 16 items passed, 1101 s
   PASS  constrained  19 of 19 items passed, 1101 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          23 of 23 items passed, 1107 s
   PASS  coverage     3 of 3 items passed, 1270 s
   PASS  routing      6 of 6 items passed, 1339 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  bench        16 of 16 items passed, 1340 s
   PASS  power        4 of 4 items passed, 1367 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 1609 s
           note: static, with ideal supplies: VDD over its 24 pin shapes on M7; VSS over its 24 pin shapes on M7
   PASS  gatesim      24 of 24 items passed, 1787 s
   PASS  drc          3 of 3 items passed, 2446 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 37942 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 2451 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): ../../var/cache/ardmore_ecs/rel30_build/metal/src/rtl/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;', in the logic of g_engine[0].u_engine.e2_valid
           note: survivor 105 (control): ../../var/cache/ardmore_ecs/rel30_build/metal/src/rtl/ecs_config.sv:153: u_config.perform stuck at 1 as the condition of 'if (perform) begin', in the logic of u_config.resp_error
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ardmore_ecs_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

