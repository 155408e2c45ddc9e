grade-1: trial netlist and first full pass of the 1.2 GHz grade
===============================================================

The grade's RTL started as release 1.3's (``rtl_1g2/``, equal file for file to
release 1.0's RTL with the patches of releases 1.1 and 1.3 applied), with the
grade's constraints at 0.833 ns and a flow folder copied from release 1.0's
(``flow_1g2/``) that gives synthesis and repair LVT, RVT and SLVT. This run
took it from synthesis through the whole flow to GDS and a whole sign-off in
both modes, before any spare cell, at commit ``0e0c2f1`` with the flow's M6
derating at 0.10 (run ``signoff`` into ``build/signoff/1g2_pass1``).

Work list from the 1.0 GHz releases
-----------------------------------

At 0.833 ns every path loses 167 ps. Paths between the clocks are timed over
one ``core_clk`` period, and port budgets keep their outside delays, so they
lose the same. ``scripts/endpoint_classes.tcl`` on release 1.3's sign-off
database and parasitics (run ``release-1.3``) lists 234 endpoints with less
than 167 ps of setup slack at 1.0 GHz. The right column is the same class on
this run's sign-off at 0.833 ns.

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Class
     - Ends below 167 ps at 1.0 GHz
     - Worst at 1.0 GHz
     - Worst at 1.2 GHz
   * - ``cfg_clk`` to ``core_clk``
     - ``u_axil`` to ``u_config`` (read mux into ``resp_data``)
     - 114
     - +66.4 ps
     - +39.2 ps
   * - ``core_clk``
     - ``u_sequencer`` to ``u_seal_queue`` (occupancy counter)
     - 6
     - +69.6 ps
     - +105.1 ps
   * - ``cfg_clk`` to ``core_clk``
     - ``u_axil`` to ``u_free_list`` (``stored``)
     - 29
     - +74.9 ps
     - +63.7 ps
   * - ``core_clk``
     - ``u_config`` to ``u_config``
     - 30
     - +84.3 ps
     - above +250 ps
   * - ``core_clk``
     - ``u_seal_queue`` to ``u_seal_queue``
     - 5
     - +96.0 ps
     - +140.1 ps
   * - ``core_clk``
     - ``u_sequencer`` to the four ``u_port_par``
     - 20
     - +108.3 ps
     - +73.6 ps
   * - ``core_clk``
     - ``u_sequencer`` to ``u_sequencer`` (the sequencer's loop)
     - 9
     - +108.5 ps
     - +88.3 ps
   * - ``core_clk``
     - ``u_sequencer`` to ``u_port_data``
     - 5
     - +117.5 ps
     - +108.0 ps
   * - ``core_clk``
     - ``u_free_list`` to ``u_free_list``
     - 11
     - +139.4 ps
     - +106.8 ps
   * - ``core_clk``
     - ``u_ingest`` to ``u_sequencer``
     - 4
     - +141.6 ps
     - +114.2 ps
   * - ``core_clk``
     - ``u_sequencer`` to ``u_free_list``
     - 1
     - +149.1 ps
     - +131.6 ps

No class fails. At 1.0 GHz the logic was 95% RVT because synthesis and repair
had only LVT and RVT to choose from and took RVT wherever it met timing. With
SLVT added and the period shorter, they put LVT and SLVT on these cones and
sized them up. The occupancy counter still carries through eight ``AO221``
cells, all LVT in release 1.0, of which five are now SLVT. The ``cfg_clk``
read-data paths from the core reset synchronizer keep +143.0 ps.

Trial netlist and placement
---------------------------

Synthesis (``make grade-synth``) met 833 ps by its own layout estimate::

   [FLOW-040] 32555 cells, 9176 of them registers, area 27902.9; the clock of 833 ps is met with 2 ps to spare
   3643 _ASAP7_75t_L   27589 _ASAP7_75t_R   1314 _ASAP7_75t_SL

``scripts/endpoint_classes.tcl`` on the placed DEF with the flow's constraints
and placement parasitics (floorplan, scan flops, clock gates, 5% OCV and the
uncertainties in, clocks ideal) found three failing endpoints, all from
``scan_en``, and five classes within 5% of the period:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends below 42 ps
     - Worst
   * - Input ``scan_en`` (the flow's constraints leave it free at 333 ps)
     - 220
     - -50.2 ps
   * - ``u_ingest`` to ``u_sequencer``
     - 6
     - +11.7 ps
   * - ``u_axil`` to ``u_config``
     - 8
     - +14.6 ps
   * - ``g_engine[0].u_engine`` inside the engine
     - 2
     - +27.5 ps
   * - ``u_ingest`` to ``u_port_data``
     - 1
     - +33.9 ps
   * - Output ``scan_out``
     - 1
     - +35.4 ps

Functional timing after placement is within 5% of the period with no RTL
change, so the RTL was left as release 1.3's. The grade's RTL freeze is commit
``0e0c2f1``, and ``rtl_1g2/`` has not changed since. No register was added or
moved, so no equivalence proof between the two RTLs was needed: the files are
equal.

First full pass
---------------

``make grade-final`` went from the netlist to GDS in about 7 minutes on 6
threads. Global routing first left one M6 track over the derated capacity at
the north-east bank's corner, with free tracks on that edge, so the grade's
M6 derating went from 0.15 to 0.10 before this pass. Sign-off of the layout
failed only on ``record``, because the grade had no row in
``runs/signoff.csv`` yet::

   PASS  slack        36 of 36 items passed, 241 s
   PASS  clocks       16 of 16 items passed, 893 s
   PASS  drc          3 of 3 items passed, 2097 s
   PASS  mutants      2 of 2 items passed, 1942 s
   SIGNOFF FAIL ardmore_ecs_1g2 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - First full pass
   * - Setup at SS, ``func``
     - +39.2 ps (``u_axil.ar_address[3]`` to ``u_config.resp_data[1]``)
   * - Hold, worst of both modes and corners
     - +5.11 ps at FF
   * - Clock skew, latency
     - 34 ps, 305 ps
   * - IR drop, power at TT
     - 0.87%, 97.5 mW
   * - Logic cells, placed cells, utilization
     - 32,525, 40,873, 51.9%
   * - SLVT share
     - 4.2% (1,714 cells)
   * - Wire length
     - 642,831 um

Flow against sign-off
---------------------

``make grade-correlation`` times the routed design twice in OpenROAD with the
same netlist and constraints: once with the flow's own extraction and
libraries, once with sign-off's SPEF of each corner and sign-off's libraries.
On the ten worst endpoints of each mode, corner and check that sign-off finds:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off worst
     - Flow worst
     - Flow minus sign-off on the ten
   * - ``func`` SS setup
     - +39.2 ps
     - +28.0 ps
     - -16.3 to -10.6 ps
   * - ``func`` SS hold
     - +29.2 ps
     - +29.7 ps
     - -0.9 to +8.8 ps
   * - ``func`` FF hold
     - +5.1 ps
     - +12.1 ps
     - +6.8 to +7.5 ps
   * - ``shift`` FF hold
     - +5.1 ps
     - +12.1 ps
     - +6.8 to +7.5 ps

No ``func`` FF setup or ``shift`` SS setup endpoint lies within 200 ps. The
flow reads setup 11 to 16 ps low and hold at FF about 7 ps high. The worst
hold ends are all ``u_axil`` to ``u_config`` and ``u_free_list`` between the
clocks, where the flow repaired to 12 ps and sign-off found 5.1. The grade's
routed hold margin is therefore 15 ps (``HOLD_ROUTED_MARGIN`` in
``flow_1g2/config.mk``), which leaves the 6 ps that flat timing at the top may
take. Setup needs no margin in the flow, since the flow errs on the safe side.

Hold buffers by class
---------------------

``make grade-hold-classes`` counts the routed design's hold buffers at FF as
``make hold-classes`` does for release 1.0 (run ``route-3``):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - First full pass
   * - Scan shift
     - 72
     - 85
   * - Between ``core_clk`` and ``cfg_clk``
     - 86
     - 175
   * - SRAM inputs
     - 0
     - 0
   * - Inputs ``s_axis_``
     - 676
     - 677
   * - Inputs ``s_axil_``
     - 100
     - 75
   * - Other inputs
     - 24
     - 20
   * - Other paths inside ``core_clk``
     - 161
     - 65
   * - Total
     - 1,119
     - 1,097

Two classes grow. Between the clocks, the buffers serve 47 launching registers
and 72 distinct ends, against 40 and 43 in release 1.0 (the grade's copy of
the report, ``flow_1g2/report_hold_classes.tcl``, counts both). Their ends
are the register writes from ``u_axil`` into ``u_config``'s tables and
``u_free_list``'s entries, whose setup lost 167 ps. Setup repair made the last
cell before many of those registers faster, and that cell is on the short
path from the write data too: of the 1,415 ``D`` pins of those registers, 154
are now driven by an LVT cell, 95 by an SLVT cell and 153 by a hold buffer,
against 1,371 RVT drivers and 34 hold buffers in release 1.0. Scan shift grows
from 72 to 85 because the chains, regrouped by clock leaf as in release 1.0,
cross between leaves 845 times against 801. The other classes shrink.

SLVT
----

``scripts/vt_swap_timing.tcl`` swaps every SLVT cell of the sign-off database
for its LVT twin, with the same sizes and wires, and times ``func`` at SS
again::

   as routed: worst setup 39.2 ps, 0 ends miss setup
   swapped 1714 SLVT cells for their LVT twins
   SLVT swapped for LVT: worst setup -61.6 ps, 19 ends miss setup u_sequencer 4 u_port_par 8 u_seal_queue 2 u_config 5
   scan_en tree: 780 buffers and inverters, 609 of them SLVT as routed

So LVT alone misses setup by 62 ps on the sequencer's issue paths, the parity
ports' selects, the seal queue and the read mux. But 609 of the 1,714 SLVT
cells sit in the ``scan_en`` tree, which only shift mode uses, at 5 ns. The
flow's constraints leave ``scan_en`` free and time it at 833 ps with a 333 ps
port delay, which is what the failing ends at placement were. The next run
gives those paths the shift budget in the flow's constraints only.

Power by threshold voltage at TT, from sign-off's instance report
(``scripts/power_by_vt.py``):

.. list-table::
   :header-rows: 1

   * - Flavour
     - Cells
     - Leakage
     - Power
   * - LVT
     - 2,965
     - 5.6 uW
     - 5.46 mW
   * - RVT
     - 36,194
     - 4.8 uW
     - 16.26 mW
   * - SLVT
     - 1,714
     - 34.8 uW
     - 0.57 mW

Not done in this run
--------------------

No spare cells were placed, and the views, own checks and DRC seeds were not
run on this layout. They follow on the layout that carries the spares (run
``grade-2``).
