release-1.0: the release run of Ardmore-ECS 1.0
================================================

Release 1.0 is commit ``e528fc5`` (tag ``v1.0``). In a fresh clone of that
commit beside the lock, with an empty ``build/``,
``make signoff SIGNOFF_ARGS=--release`` rebuilt the design from the RTL to the
GDS and the hand-off views, checked the views, and ran
``signoff run signoff/ardmore_ecs.toml --release`` and the project's own
checks. Sign-off gave SIGNOFF PASS with nothing open, and every own check
passed. The run took 44 minutes: 13 to build the layout and the views and to
check the views, 31 in sign-off (slowed by the DRC runs below, which shared
the machine), and one for the own checks.

``runs/signoff.csv`` holds the figures of ``signoff-7`` (commit ``b1d7a98``,
the same layout). The release run's ``record`` check compared its figures with
it and found all 18 equal.

An earlier release run, of commit ``24044b5``, also gave SIGNOFF PASS with
nothing open and every own check passing, with the same netlist, DEF and
views. Its first call had asked for ``--release`` and ``--record`` together,
which sign-off refuses before it checks anything, as a release compares its
figures with a record written in a run of its own; that call signed nothing
off, and ``make signoff SIGNOFF_ARGS=--release`` in the same clone passed. The
release was then taken from ``e528fc5``, which adds the orientation check to
the own checks and the note on metal fill to the integration notes, and run
again there; the figures below are from that run.

Checksums
---------

Files of the release run, all rebuilt from committed files:

.. list-table::
   :header-rows: 1

   * - File
     - MD5
   * - Synthesized netlist ``build/synth/ardmore_ecs.v``
     - ``74900a93079aa60822b0ed7d7b730fc4``
   * - Final DEF ``build/pnr/final/6_final.def``
     - ``e4775504e57fa5da1c0a035768db1614``
   * - GDS view ``ardmore_ecs.gds``
     - ``5b48fad78acabcd05595a63ca704b918``
   * - LEF view ``ardmore_ecs.lef``
     - ``ca3ca254f6b857e066bcdb3f938707ad``
   * - Liberty view at SS ``ardmore_ecs_ss.lib``
     - ``93306174f8c0861ecf1e351616940a23``
   * - Liberty view at FF ``ardmore_ecs_ff.lib``
     - ``df7c39e12816c380ebc0caa84ff54e01``
   * - Scan netlist ``ardmore_ecs.v``
     - ``ec85456fe05ba115cafcc2a44d4c1529``
   * - Chain definitions ``ardmore_ecs_scan_chains.txt``
     - ``862bf0b458ad76d21f4c8b74973fe8e4``
   * - SPEF ``ardmore_ecs.spef``
     - ``7179a66b9745b9dc5c8d8dea52d129f7``
   * - SDC, functional and shift ``ardmore_ecs_func.sdc``, ``ardmore_ecs_shift.sdc``
     - ``b2c97bf49dee9954b30d16e4dfb423d8``, ``20ca169a237ff5bb74cc941b4f82c366``

The netlist and the DEF are those of ``signoff-6`` and ``signoff-7``: the flow
gives the same files from the same RTL and scripts. The GDS and the SPEF carry
the date they were written, so their checksums change from build to build;
the GDS of the run of ``24044b5`` compares equal to this one (KLayout's
``strmcmp``), and the two SPEF files differ in their date line alone. Every
other view is byte-identical between the two runs.

Sign-off summary
----------------

The summary lines of the release run with their notes, in the order the
checks ended. Sixteen notes of ``crossings`` are left out: one for each scan
input, each saying that the input is taken as 0, so that paths along the
chains are not searched.

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 68 s
           note: the design has 32657 of the 94000 cells planned
   PASS  structure    7 of 7 items passed, 74 s
           note: constant outputs that are listed: 2
           note: unread inputs that are listed: 16
   PASS  design       14 of 14 items passed, 104 s
   PASS  grid         7 of 7 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 201 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  bench        16 of 16 items passed, 305 s
   PASS  parasitics   3 of 3 items passed, 319 s
   PASS  crossings    6 of 6 items passed, 320 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  electrical   13 of 13 items passed, 323 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        36 of 36 items passed, 332 s
           note: paths that touch fakeram7_256x256, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      11 of 11 items passed, 336 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  lvs          7 of 7 items passed, 447 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 450 s
   PASS  rtl          6 of 6 items passed, 631 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  coverage     3 of 3 items passed, 876 s
   PASS  exceptions   3 of 3 items passed, 984 s
   PASS  constrained  19 of 19 items passed, 985 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  clocks       16 of 16 items passed, 986 s
   PASS  sdc          23 of 23 items passed, 990 s
   PASS  power        4 of 4 items passed, 1091 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram7_256x256, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 1095 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 1410 s
           note: static, with ideal supplies: VDD over its 26 pin shapes on M7; VSS over its 26 pin shapes on M7
   PASS  gatesim      24 of 24 items passed, 1411 s
   PASS  mutants      2 of 2 items passed, 1753 s
           note: all: set aside by rule, without proof, and redrawn: 10. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 23 (all): rtl/ecs_engine.sv:87: u_core_reset.delay_stage2 stuck at 1 in 'e2_valid <= 1'b0;', in the logic of g_engine[0].u_engine.e2_valid
           note: survivor 105 (control): rtl/ecs_config.sv:150: u_config.perform stuck at 1 as the condition of 'if (perform) begin', in the logic of u_config.resp_error
   PASS  drc          3 of 3 items passed, 1836 s
           note: black boxes with no layout, taken as their LEF pins: fakeram7_256x256, fakeram_256x64
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
           note: 42279 markers lie in 13 rules that stock blocks break too, and are not judged
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_ingest_beats_per_cycle=0.9878 bench_data_latency_cycles=3 bench_parity_latency_cycles=5 synth_cells=32678 die_area_um2=58658 core_area_um2=57578 cell_area_um2=6655 wire_length_um=6.3329e+05 power_mw=81.087 period_ns=1 setup_slack_ns=0.070011 hold_slack_ns=0.00934 timed_endpoints=53924 exceptions=5 excepted_endpoints=8 max_delays_ns=1
   SIGNOFF PASS ardmore_ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks and views
--------------------

::

   views: every check passed
   SCAN SHIFT PASS (16 chains, 9176 flops, 1.8 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   Floorplan check: all passed
   orientation: u_n at R0, south-west corner (20.016, 20.016) um
   orientation: u_n: 0 pin shapes off the tracks, 0 on the wrong edge
   orientation: u_fn at MY, south-west corner (350.028, 20.016) um
   orientation: u_fn: 0 pin shapes off the tracks, 0 on the wrong edge
   orientation: 3816 pin shapes checked
   orientation: PASS
   own checks: PASS

The orientation check is new in this release. ``make orientation-check-bad``
in the same clone, after the run, showed it failing on both bad inputs: the
``FN`` copy at x = 350.016 um, an origin that suits ``N``, broke the origin
rule and left 141 pins off the M5 tracks, and a LEF with ``s_axis_tvalid``
moved to the east edge failed on that pin at both orientations.

``views: every check passed`` covers each check of ``make views-check`` (run
record ``views-1`` lists them): the GDS and LEF against the DEF, each Liberty
model against flat timing of the routed netlist at its corner, the netlist
against the RTL by equivalence and against the DEF's connectivity, the chain
file against a scan shift of the view's netlist, and the SPEF against every
loaded net. Each Liberty model was written in a session that held its corner
alone. The scan shift above ran on the routed netlist; the views check shifted
the view's netlist as well.

Not checked, and why
--------------------

- DRC: the deck ran on 124 of the die's 616 windows of 10 um. Without
  ``--seed`` every run draws the same windows: those of the release run equal
  those of the run of ``24044b5``. Five further draws are recorded below. A
  rule broken only in a window that no draw took would not show. Sign-off
  does not judge the 42,279 markers of the release run in 13 rules that stock
  blocks break too, and they were not read one by one; by rule they are
  V4.M5.AUX.2 15,246, V2.M3.AUX.2 7,077, V5.M6.AUX.2 7,028, M1.S.2 5,294,
  LIG.S.4-5 5,001, V6.M7.AUX.2 1,209, M4.S.5 1,070, M5.S.5 175, V0.S.1 122,
  LIG.LISD.S.7 20, M4.S.3 14, M4.S.4 12 and GATE.S.1 11.
- Metal fill and density: no metal fill is inserted, and metal density was
  not checked, since the deck that sign-off runs for the kit has no density
  rule (integration notes, section What the views leave out).
- LVS: the kit has no LVS deck. The GDS's metal and vias were traced to the
  cells' pins, and no device was extracted. The SRAMs are black boxes with no
  layout.
- SRAM timing, power and IR drop are estimates: the macros have a typical
  timing view alone, derated 10% at each corner (integration notes, section
  Estimates).
- Glitch power: the activity comes from a run without cell delays.
- Same-cycle collisions and the two mutant assertions run only in the bench's
  own builds, with probes inside the block; sign-off's mutant check does not
  run them, so mutants 23 and 105 survive it (verification page).
- Equivalence of the netlist with the RTL holds with ``scan_en`` at 0; shift
  mode is checked by the scan shift simulation, not by a proof.
- A mirrored (``FN``) copy of the block has no layout run of its own. The
  orientation check places its LEF view on a chip's tracks only.
- Sign-off's crossings check is structural: Gray coding, pulse widths and the
  stability of data across the clocks are left to the bench.

DRC on further windows
----------------------

Sign-off's ``drc`` check was run again on the release layout with
``--seed`` 2 to 6, each in a folder of its own. Seeds 2 to 4 ran with the
commands that ``make drc-seeds`` now holds (with 12 cores) on the build of the
run of ``24044b5``, whose DEF is the same file and whose GDS compares equal
(``strmcmp``), and seeds 5 and 6 ran as
``make drc-seeds DRC_SEEDS="5 6"``, with the Makefile of commit ``85d8aba``,
in the clone of the release run. Every draw passed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Time
     - Markers not judged
   * - Release run, no seed
     - PASS, 3 of 3 items
     - (within the whole run)
     - 42,279
   * - ``--seed 2``
     - PASS, 3 of 3 items
     - 797 s
     - 43,254
   * - ``--seed 3``
     - PASS, 3 of 3 items
     - 901 s
     - 43,675
   * - ``--seed 4``
     - PASS, 3 of 3 items
     - 862 s
     - 44,366
   * - ``--seed 5``
     - PASS, 3 of 3 items
     - 1,007 s
     - 43,751
   * - ``--seed 6``
     - PASS, 3 of 3 items
     - 931 s
     - 44,453

Each draw took 124 windows. ``scripts/drc_windows.py`` tells the windows
apart by the boxes of their clipped shapes, layer by layer: the six draws
together took 304 of the die's 616 windows, 49%. The draws overlap more than
independent draws of 124 would, so a seventh draw adds fewer new windows than
its share. The other 312 windows were not checked by any run.
