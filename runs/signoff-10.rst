signoff-10: release 1.2's figures recorded
==========================================

``signoff run signoff/ardmore_ecs_spares.toml --record -j 8`` on the layout of
run ``spares-1`` (the stage of commit ``ad1d7ae``), in the working tree, gave
SIGNOFF PASS with 29 checks passed, and wrote release 1.2's 16 figures into
``runs/signoff.csv`` under the name ``ardmore_ecs_spares``. The rows of
releases 1.0 and 1.1 are unchanged. The run took 42 minutes, beside a DRC
seed run and the views' checks, DRC and mutants the longest of it. A run of
the same configuration just before, without ``--record``, passed every check
but ``record``, which had no rows to compare with::

   PASS  equiv        6 of 6 items passed, 244 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  frozen       8 of 8 items passed, 408 s
           note: clock_tree: frozen.except allows 50 changes
           note: netlist: frozen.except allows 775 changes
   PASS  lvs          7 of 7 items passed
   PASS  bench        16 of 16 items passed, 1496 s
   PASS  mutants      2 of 2 items passed, 2424 s
   PASS  drc          3 of 3 items passed, 2537 s
           note: the deck ran on 124 of the die's 616 windows; --seed draws others
   PASS  goals        11 of 11 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ardmore_ecs_spares: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``signoff-9``)
     - Release 1.2
   * - Setup slack at SS
     - +69.8 ps
     - +69.6 ps
   * - Hold slack
     - +9.80 ps
     - +9.80 ps
   * - Standard-cell area
     - 6,678 um2
     - 6,765 um2
   * - Wire length
     - 636,780 um
     - 637,396 um
   * - Power at TT (sign-off's, SRAMs counted twice)
     - 81.097 mW
     - 81.098 mW
   * - Cells added, removed, resized, moved (sign-off's count)
     - 408, 105, 0, 0
     - 775, 0, 0, 0
   * - Nets rerouted
     - 690
     - 177
