signoff-5: make signoff from a clean checkout of the revised design
===================================================================

``make signoff`` in a fresh clone of commit ``5ca7564`` beside the lock, with
an empty ``build/``: synthesis, the layout flow to GDS, the hand-off views with
their checks, ``signoff run signoff/ardmore_ecs.toml`` and the project's own
checks. It took 33 minutes.

The synthesized netlist and the final DEF have the MD5 sums of the layout that
``signoff-4`` judged (``74900a93...`` and ``98fa01a9...``), so the flow repeats
exactly at its pinned thread counts.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 1617 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ardmore_ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS (16 chains, 9176 flops, 1.7 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   vt_share: PASS, SLVT is 0.00% of cells, at most 32.0%
   Floorplan check: all passed
   own checks: PASS

Every check passed, and ``record`` found the main figures within 2% of
``runs/signoff.csv``. The figures are those of ``signoff-4``. Sign-off's DRC
deck checks a sample of the die's windows in each run (124 of 616 here), so a
rule broken only in a window that was not drawn would not show; no run so far
has reported one. The two mutant survivors are the ones the verification page
analyses.
