compact-2: full passes of release 3.0
=====================================

Arrangement D of run ``compact-1`` went through the whole flow to GDS and a
whole sign-off three times, changing only the routed hold margin: the flow
settings of ``flow_compact/`` at commits ``ad8ca5b`` (first pass, release
2.0's 15 ps), ``45c803b`` (second, 11 ps) and ``eb03464`` (third, 12 ps).
Each pass ran at 8 threads, and the three share every stage up to global
route, which ended with no gcell edge over the adjusted capacity. Detailed
routing ended with 0 violations in each.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass, 15 ps
     - Second pass, 11 ps
     - Third pass, 12 ps
   * - Sign-off
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 28 passed
   * - Setup at SS
     - +98.8 ps
     - +98.8 ps
     - +98.8 ps
   * - Hold at SS and FF
     - +11.36 ps
     - +5.93 ps
     - +7.58 ps
   * - Hold buffers added after routing, all hold buffers
     - 260, 1,316
     - 104, 1,160
     - 130, 1,186
   * - Cell area, wire length
     - 6,670.8 um2, 647,638 um
     - 6,661.2 um2, 647,570 um
     - 6,662.6 um2, 647,581 um
   * - Power at TT (sign-off's, SRAMs counted twice)
     - 82.08 mW
     - 82.08 mW
     - 82.08 mW

Flow against sign-off
---------------------

``make compact-correlation`` times sign-off's ten worst endpoints of each
mode, corner and check with the flow's own extraction (ps):

.. code-block:: text

   first pass, routed hold margin 15 ps
   case              ends   signoff      flow  min_diff  max_diff
   func_SS_max         10      98.8      93.8     -17.8      -4.9
   func_SS_min         10      33.6      32.8      -2.2       3.3
   func_FF_min         10      11.4      14.4       3.0       4.3
   shift_FF_min        10      11.4      14.4       3.0       4.3

   second pass, routed hold margin 11 ps
   func_SS_max         10      98.8      93.8     -17.8      -4.9
   func_SS_min         10      25.0      27.4      -1.1       4.6
   func_FF_min         10       5.9      10.2       2.0       5.9
   shift_FF_min        10       5.9      10.2       2.0       5.9

   third pass, routed hold margin 12 ps
   func_SS_max         10      98.8      93.8     -17.9      -4.9
   func_SS_min         10      26.8      28.1      -2.3       4.6
   func_FF_min         10       7.6      11.2       2.6       5.7
   shift_FF_min        10       7.6      11.2       2.6       5.7

Flat timing at the top may read a block's hold up to 6 ps worse than the
block alone, so the block keeps 6 ps at sign-off. The first pass put the
routed margin at 6 + 4.3 ps, rounded up to 11 ps. The second pass left
+5.93 ps at sign-off, and its worst FF ends read 5.9 ps above sign-off in the
flow, so the third pass takes 6 + 5.9 ps, rounded up to 12 ps. Setup keeps
10 ps in the flow, which reads it 5 to 18 ps below sign-off.

The third pass's sign-off is run ``signoff-13``, whose figures are recorded in
``runs/signoff.csv`` under ``ardmore_ecs_compact``:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
   PASS  goals        5 of 5 items passed
   figures: ... die_area_um2=49869 core_area_um2=48846 cell_area_um2=6662.6
     wire_length_um=6.4758e+05 power_mw=82.078 period_ns=1 setup_slack_ns=0.098782
     hold_slack_ns=0.007582 ...
   SIGNOFF PASS ardmore_ecs_compact: 28 passed; not applicable: frozen, antenna,
     rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (``signoff-13``)
   * - Worst setup, SS
     - +98.8 ps, ``u_sequencer`` into the seal queue's occupancy counter
   * - Worst hold, FF
     - +7.58 ps
   * - ``core_clk`` mean arrival, skew, port-register skew
     - 275 ps at SS, 30.6 ps, 15.5 ps
   * - Clock slew
     - 29 ps
   * - IR drop, ``VDD`` and ``VSS``
     - 0.76% and 0.72%
   * - Power at TT
     - 82.08 mW (19.19 mW standard cells)
   * - Placed cells, utilization
     - 40,553, 61.2%
   * - Coverage, mutants
     - 98.4% of lines and branches; 29 of 30 and 19 of 20 (23 and 105 survive)
   * - Router violations, DRC
     - 0, 0 on 104 sampled windows

.. image:: images/compact_paths.png
   :alt: Release 3.0's placement with its five worst setup paths at SS

The worst paths run from the sequencer into the seal queue's occupancy
counter, as in release 1.0, and from the AXI4-Lite slave into the free list
and the configuration unit between the clocks. The SRAM clock leads came to
24 to 49 ps at FF, and no SRAM input needs a hold buffer. The project's own
checks pass on the third pass's layout (``make compact-own-checks``): scan
shift through 16 chains and 9,176 flops, the four-state reset run on the RTL,
synthesized and final netlists, 0% SLVT, the floorplan check, the orientation
check, the spares' reach (37.77 um at worst), the abstract against release
1.3's and the locked bench at 4 and 2 engines.

Nothing was left unchecked that sign-off or the own checks cover, but DRC ran
on sampled windows (run ``release-3.0`` adds further seeds).
