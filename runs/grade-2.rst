grade-2: spare cells, margins and closure of the 1.2 GHz grade
==============================================================

The first full pass (run ``grade-1``) met every check of sign-off but carried
no spare cell, left 5.1 ps of hold at FF where the flow had read 12 ps, and put
a third of its SLVT cells into the ``scan_en`` tree. Two more passes through
the whole flow closed those points. The third is the grade's layout, signed
off with its figures recorded (run ``signoff-12``, commit ``c14d6c4``, built
from the sources of ``1ff8aba``).

Changes
-------

Second pass (commit ``9f47d82``):

- Spare clusters are planned and placed by the flow after the clock tree and
  its repair (``flow_1g2/spare_cells.tcl``, ``flow_1g2/plan_spares.py``). Two
  earlier places failed the reach check on the final layout. Planned before
  detailed placement, the tree builder then moved a clock gate from (96, 147)
  to (155, 124) um, 48 um from the nearest cluster. Planned after the tree but
  before its repair, legalizing a resized register then moved it 8.4 um, past
  the 3 um that the plan keeps in hand.
- The routed hold margin is 15 ps, from the correlation table of ``grade-1``.
- The flow's constraints give the paths from ``scan_en`` the shift budget
  (block specification, section Release 2.0, the 1.2 GHz grade). A first
  version counted the hold multicycle in ``core_clk`` periods on paths into
  ``cfg_clk`` registers and asked for 2.5 ns of hold there; it was caught in
  the placement report and stopped, and both counts now name the capturing
  clock.
- The east band's ends are held to 50% density during global placement, M6
  keeps 5% of its tracks in reserve, and global routing runs once more in full
  after the last repair. Three trials had left one to six tracks over the
  derated capacity at the north-east bank's outer corner after the incremental
  route of the repaired nets (``tools/pnr.mk`` then refuses to route), always
  with free tracks on the edge, and the full route ended clean.

Third pass (commit ``1ff8aba``): setup is repaired to 10 ps in hand at every
stage. In the second pass the hold repair, free to take setup slack down to 0
in the flow's view, put six hold buffers on the worst path between the clocks
(``u_axil.req_write`` to ``u_config.resp_error``), which sign-off then timed at
+10.6 ps::

   u_config._1294_/Y (AND2x2_ASAP7_75t_SL)   0.5727
   hold10275/Y (BUFx2_ASAP7_75t_R)           0.5976
   hold10276/Y (BUFx4_ASAP7_75t_R)           0.6320
   ...
   hold9613/Y (BUFx4_ASAP7_75t_R)            0.8193
   hold9614/Y (BUFx4_ASAP7_75t_R)            0.8598
   u_config._2066_/Y (AO32x2_ASAP7_75t_L)    0.9005
   hold10259/Y (BUFx4_ASAP7_75t_R)           0.9420
   hold10260/Y (BUFx4_ASAP7_75t_R)           0.9826
   u_config.resp_error$_DFFE_PP_/D           0.9827

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``grade-1``)
     - Second pass
     - Third pass (``signoff-12``)
   * - Sign-off
     - 28 passed, ``record`` failed (no row yet)
     - SIGNOFF PASS
     - SIGNOFF PASS, figures recorded
   * - Setup at SS, ``func``
     - +39.2 ps
     - +10.6 ps
     - +29.0 ps
   * - Hold, worst of both modes and corners
     - +5.1 ps at FF
     - +12.0 ps at FF
     - +9.6 ps at FF
   * - Flow's setup after routing (its final report)
     - +19.7 ps
     - +5.7 ps
     - +22.1 ps
   * - SLVT cells
     - 1,714 (4.2%)
     - 674 (1.6%)
     - 992 (2.4%)
   * - Spare clusters, worst reach
     - none
     - 21, 37.99 um
     - 23, 38.08 um
   * - Placed cells (sign-off)
     - 40,873
     - 41,100
     - 41,193
   * - Hold buffers (the flow's count)
     - 1,097
     - 1,022
     - 1,058
   * - Power at TT, IR drop
     - 97.5 mW, 0.87%
     - 96.9 mW, 0.87%
     - 96.95 mW, 0.87%
   * - Clock skew, latency
     - 34 ps, 305 ps
     - 29 ps, 291 ps
     - 30 ps, 292 ps
   * - Wire length
     - 642,831 um
     - 648,807 um
     - 652,288 um
   * - Global-route overflow before detailed routing, router violations
     - 0, 0
     - 0, 0
     - 0, 0

The third pass's last lines of sign-off::

   PASS  slack        36 of 36 items passed, 244 s
   PASS  ir           2 of 2 items passed, 1613 s
   PASS  drc          3 of 3 items passed, 1925 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ardmore_ecs_1g2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Flow against sign-off on the final layout (``make grade-correlation``):

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off worst
     - Flow worst
     - Flow minus sign-off on the ten worst
   * - ``func`` SS setup
     - +29.0 ps
     - +22.3 ps
     - -12.9 to +5.4 ps
   * - ``func`` SS hold
     - +26.2 ps
     - +28.4 ps
     - -0.1 to +2.5 ps
   * - ``func`` and ``shift`` FF hold
     - +9.6 ps
     - +14.7 ps
     - +4.1 to +6.6 ps

The flow still reads hold at FF up to 6.6 ps above sign-off, so the 15 ps
margin leaves 9.6 ps, and it reads most setup paths low. Three ingest inputs
(``s_axis_tdata``) are the exception, up to 5.4 ps optimistic, which the
10 ps setup margin covers.

The five worst setup paths, four from the AXI4-Lite slave into the read mux of
``u_config`` and one ingest input, drawn on the placement with the spare
clusters (``make grade-images``):

.. image:: images/grade_paths.png

The global-route congestion of the final layout, from OpenROAD's own global
route of the flow's layers and derating, with the tops of the north-east and
south-east banks b, where the parity buses turn into their pins, the most
crowded:

.. image:: images/grade_congestion.png

Spare plan
----------

The plan of the third pass, from the flow's log::

   plan_spares: greedy cover 28 clusters
   plan_spares: without merging 23 clusters, closest centres 16 um apart, at least 5 registers that one cluster alone reaches
   plan_spares: spread, 23 clusters 30 um apart at the closest, at least 8 registers that one cluster alone reaches

``make grade-spares-reach`` on the final DEF::

   spares-reach: PASS, 9354 registers within 40.0 um of a full cluster (worst 38.083 um), 23 clusters of 27 cells, every spare input held, ties within 10 inputs

``make grade-spares-reach-bad`` drops the cluster nearest to the most
registers and takes the full adder out of another, and both fail.

Not done or weak
----------------

- The plan's cluster count follows the placement: 21 clusters in the second
  pass and 23 in the third, for the same method.
- 163 SLVT cells remain in the ``scan_en`` tree, placed there by repair
  passes other than the setup repair that the multicycle governs; they were
  not traced further.
- Hold buffers between the clocks grew from 86 in release 1.0 to 296, and
  scan-shift buffers from 72 to 159 (block specification, section Release 2.0,
  the 1.2 GHz grade).
