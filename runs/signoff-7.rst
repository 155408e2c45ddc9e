signoff-7: make signoff from a clean checkout, with the figures recorded
========================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit ``b1d7a98``
beside the lock, with an empty ``build/``. That commit holds the layout of
``route-3``, the bench with the write-ordering, collision and start-state
runs, and the views' new checks. It took 38 minutes. The synthesized netlist
(``74900a93...``) and the final DEF (``e4775504...``) are those of
``signoff-6``, and ``runs/signoff.csv`` was written from this run.

::

   PASS  bench        16 of 16 items passed, 684 s
   PASS  coverage     3 of 3 items passed, 983 s
   PASS  mutants      2 of 2 items passed, 1578 s
   PASS  drc          3 of 3 items passed, 1652 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS ardmore_ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   views: every check passed
   SCAN SHIFT PASS (16 chains, 9176 flops, 1.7 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   Floorplan check: all passed
   own checks: PASS

``record`` is not applicable in a run that writes the file. The figures
recorded differ from those of ``signoff-4`` by the layout of ``route-3``
(setup +70.0 against +71.8 ps, hold +9.34 against +8.81 ps, cell area 6,655
against 6,682 um2, wire 633,293 against 628,514 um, power 81.1 against 81.2 mW)
and by the bench, whose workload now gives 0.9878 beats a cycle against
0.9873.

The views of ``route-3`` passed every check of ``make views-check``. The
models match flat timing within 7.45 ps (setup and hold, the largest
differences pessimistic, on ``s_axil_arvalid``) and 1.02 ps (clock-to-output),
and no arc is optimistic by more than 0.31 ps. The netlist view is equivalent
to the RTL with ``scan_en`` at 0 and has the DEF's 46,530 nets with all
153,799 pins, and the SPEF annotates every net with a load.

Coverage reached 98.4% of lines and 98.4% of branches, and mutants 96.7% (two
survivors, which the verification page analyses and the bench's own builds
catch by assertion). The DRC deck ran on a fifth of the die's windows, so a
rule broken only in a window that was not drawn would not show.
