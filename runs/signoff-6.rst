signoff-6: make signoff from a clean checkout of the layout with ordered chains
==============================================================================

``make signoff`` in a fresh clone of commit ``338d976`` beside the lock, with
an empty ``build/``: synthesis, the layout flow to GDS, the hand-off views with
their checks, ``signoff run signoff/ardmore_ecs.toml`` and the project's own
checks. It took 31.5 minutes. The lock now holds the die-area goal and
``m_credit_enable`` among the east ports.

The synthesized netlist has the MD5 sum of ``signoff-5`` (``74900a93...``),
and the final DEF (``e4775504...``) is the one of ``route-3``, which was laid
out in a work folder from the same placement, so the flow repeats exactly.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 279 s
   PASS  drc          3 of 3 items passed, 1560 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ardmore_ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS (16 chains, 9176 flops, 2.1 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 1 s)
   own checks: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-5``
     - ``signoff-6``
   * - Setup at SS
     - +71.8 ps
     - +70.0 ps
   * - Hold, worst of both modes and all corners
     - +8.81 ps
     - +9.34 ps
   * - Static IR drop at TT, VDD and VSS
     - 0.73%, 0.69%
     - 0.73%, 0.69%
   * - Power at TT
     - 81.2 mW
     - 81.1 mW
   * - Die area
     - 58,658 um2
     - 58,658 um2, inside the goal of 58,650 to 58,660
   * - Clock skew, port-register skew
     - 24.6 ps, 13.6 ps
     - 24.6 ps, 14.9 ps

``record`` found the main figures within 2% of ``runs/signoff.csv``, which
this run did not rewrite. The bench in this commit is the one before the
write-ordering and collision runs were added, so the bench, coverage and
mutant figures here belong to that bench. Sign-off's DRC deck checks a sample
of the die's windows (124 of 616), so a rule broken only in a window that was
not drawn would not show.
