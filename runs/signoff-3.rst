signoff-3: make signoff from a clean checkout
=============================================

``make signoff`` in a fresh clone of commit ``3b564a4``, with an empty
``build/``: synthesis, the layout flow to GDS, the hand-off views with their
checks, ``signoff run signoff/ardmore_ecs.toml`` and the project's own checks.
It took about 37 minutes, most of it in sign-off.

The synthesized netlist and the final DEF have the MD5 sums of the layout that
``signoff-2`` judged (``5920caa4...`` and ``aecb0505...``), so the flow
repeats exactly at its pinned thread counts.

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ardmore_ecs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SCAN SHIFT PASS (16 chains, 9169 flops, 1.5 s)
   RESET X PASS (rtl, 0 s)
   RESET X PASS (netlist, 0 s)
   own checks: PASS

Every check passed, and ``record`` found the main figures within 2% of
``runs/signoff.csv``. The two mutant survivors of ``function-1`` are the
only ones again.
