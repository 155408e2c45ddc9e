signoff-1: first whole sign-off run
===================================

``signoff run signoff/ardmore_ecs.toml`` on the layout of ``route-1``, in both
modes at every corner, on the files of commit ``5f59e04``. It took 23 minutes with 10 cores.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 37 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  placement    4 of 4 items passed, 61 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  grid         7 of 7 items passed, 98 s
   PASS  bench        13 of 13 items passed, 116 s
   PASS  crossings    6 of 6 items passed, 131 s
   PASS  macros       11 of 11 items passed, 139 s
   PASS  coverage     3 of 3 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 174 s
   PASS  rtl          6 of 6 items passed, 175 s
   PASS  parasitics   3 of 3 items passed, 254 s
   PASS  electrical   13 of 13 items passed, 255 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  corners      11 of 11 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 344 s
   PASS  routing      6 of 6 items passed, 672 s
   PASS  gatesim      18 of 18 items passed, 754 s
   PASS  power        4 of 4 items passed, 755 s
   PASS  exceptions   3 of 3 items passed, 779 s
   PASS  constrained  19 of 19 items passed, 780 s
   PASS  clocks       16 of 16 items passed, 780 s
   PASS  sdc          23 of 23 items passed, 785 s
   PASS  ir           2 of 2 items passed, 1032 s
   PASS  mutants      2 of 2 items passed, 1061 s
   PASS  drc          3 of 3 items passed, 1402 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL ardmore_ecs (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check that judges the design passed. The one failure, ``record``, was
the project's: ``runs/signoff.csv`` had no row yet (``run once with --record,
and commit it``). The run that followed, ``signoff-2``, recorded the figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of every mode and corner
     - +101.7 ps
   * - Hold slack, worst of every mode and corner
     - +3.56 ps
   * - Static IR drop, VDD and VSS
     - 0.73% (5.08 mV) and 0.69% (4.84 mV), limit 2%
   * - Power on the workload run
     - 81.4 mW
   * - Die and core area
     - 58,658 and 57,578 um2
   * - Cell area, fill and taps aside
     - 6,689.6 um2
   * - Signal wire length
     - 641,590 um
   * - Timed endpoints
     - 53,887

N/A, with sign-off's reasons: ``frozen`` (nothing is frozen), ``antenna`` (the
kit has no antenna rules), ``rebuilt`` (no committed view is listed),
``levels`` (no hardened block) and ``faults`` (no project fault is listed). The
SRAM macros have a typical timing view alone, so their paths carry 10% derates
and every figure on them is an estimate. DRC ran the flow's KLayout deck for
ASAP7, which is the only one the kit has.
