signoff-4: whole sign-off of the revised design, with the figures recorded
==========================================================================

``signoff run signoff/ardmore_ecs.toml -j 8 --record`` on the layout of
``route-2``, built from the files of commit ``568afde`` (the RTL frozen at
``c1acd33``, the constraints with 50 ps of pin skew, M6 derated by 15% in
global routing). The synthesized netlist and the final DEF have the MD5 sums
``74900a93...`` and ``98fa01a9...``. The run took 29 minutes beside other
work.

::

   PASS  bench        15 of 15 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS ardmore_ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the 16 main figures to ``runs/signoff.csv`` and compared
nothing. The project's own checks (``make own-checks``) pass on the same
layout: scan shift through 16 chains of 9,176 flops, the reset check on the RTL
and the netlist, SLVT at 0%, and the floorplan check with 51.5% utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``signoff-3``
     - ``signoff-4``
   * - Setup slack, worst of both modes and corners
     - +101.7 ps
     - +71.8 ps
   * - Hold slack, worst of both modes and corners
     - +3.56 ps
     - +8.81 ps
   * - Port registers from the mean ``core_clk`` arrival, SS
     - 14.5 ps
     - 11.0 ps
   * - Clock-pin slew at TT
     - 32.8 ps
     - 33.6 ps
   * - Static IR drop, VDD / VSS
     - 0.73% / 0.69%
     - 0.73% / 0.69%
   * - Power on the workload run
     - 81.4 mW
     - 81.2 mW
   * - Ingest beats a cycle, data and parity latency
     - 0.987, 3, 5
     - 0.987, 3, 5
   * - Coverage, lines / branches
     - 98.4% / 98.3%
     - 98.4% / 98.4%

Setup lost 30 ps, on the sequencer's loop from the skid buffer's valid bit to
the working shard register, because the placement moved, and hold gained 5 ps
from the repair margin of 12 ps. Every path between the two clock domains now
carries the 50 ps of pin skew. The two mutant survivors are those that the
verification page analyses (engine 0's E2 valid reset, and the configuration's
response error loaded in every cycle).
