spares-1: spare-cell clusters on the layout of release 1.1
==========================================================

Release 1.2 adds spare cells to the routed layout of release 1.1 so that a
later fix can be made in the metal layers alone (Ardmore-ECS block
specification, section Spare cells). Nothing else changes, so there is no RTL
patch. ``make spares`` runs it in three steps on release 1.1's database, rebuilt
by ``make eco`` with the final DEF of ``release-1.1`` (``54fa635a...``):

1. ``spares/plan_clusters.py`` reads release 1.1's final DEF and covers its
   9,354 registers with 25 cluster centres (``make spares-plan``). Its output,
   ``spares/clusters.txt``, is committed, so the stage does not depend on the
   planner's run.
2. ``spares/spares_layout.tcl`` runs in the layout flow on a copy of release
   1.1's ``6_final.odb``. For each cluster it creates the 27 spares of
   ``spares/mix.txt`` and six ``TIELOx1`` cells in rows about 6 um wide around
   the centre, each tie followed by the ten inputs it holds, and legalizes them
   into free sites with every cell of release 1.1 held ``FIRM``. It marks the
   new cells and tie nets ``dont_touch``, checks that no cell of release 1.1
   moved or changed and that no net of release 1.1 changed its pins, routes the
   150 tie nets and fills the free sites again. It traces the scan chains again
   and writes ``build/spares/pnr/reports/spares_changes.rpt``.
3. The flow's final report writes the DEF, the netlist, the SPEF and the GDS,
   and ``make spares-views`` writes and checks the hand-off views.

The stage took about 20 s on this machine, 1 s of it in detailed routing, and
the final report and GDS about two minutes more.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Note
   * - Cells added
     - 825
     - 675 spares and 150 tie cells in 25 clusters of 33, by type in the
       block specification and by name and place in
       ``runs/spares-1-changes.rpt``
   * - Cells removed, resized or moved
     - 0
     - checked by the script and by sign-off's frozen check
   * - Tie nets routed
     - 150
     - each holds 9 or 10 spare inputs of its own cluster
   * - Nets of release 1.1 whose routes changed
     - 27
     - moved by the router to reach the new pins, with their pins unchanged
   * - Fill and decap cells replaced
     - 1,122 removed or changed, 894 new
     - only in the gaps that the spares split; a split gap is filled again
       whole, so changed fill lies up to 26 um from a cluster's centre in
       long gaps
   * - Scan chains
     - 16, unchanged
     - the chain file traced after the stage equals release 1.1's line for
       line

Sign-off counts 775 cells added, 0 removed, 0 resized, 0 moved and 177 nets
rerouted (the 150 tie nets and the 27 moved ones). It counts the 50 spare
flops among the changes of the clock tree, which the frozen table's
exception allows, and not among the added cells, so its 775 are the other
spares and the tie cells. The configuration holds these figures to goals
from the block specification's count: cells added exactly 775, none
removed, resized or moved, and nets rerouted at most 188. The margin of 38
nets over the 150 tie nets follows from release 1.1, where the router moved
21% more nets than the script routed (``eco-1``: 572 routed, 690 counted),
rounded up to a quarter. The frozen table keeps the ports, pins, pin order,
outline, placement, clock tree and netlist of release 1.1, with the cells and
nets named ``spare_*`` excepted.

Reach
-----

``make spares-reach`` measures the target from the final DEF. Every one of the
9,354 registers lies within 40 um of a cluster that holds the whole mix, the
furthest (``g_engine[1].u_engine.parity_data[59]``) 37.0 um from ``U1B``.
Every spare input is on a tie net of its own cluster, with at most 10 inputs
on each tie, and every spare output is open. The check failed on two bad
copies of the DEF, as it should: without cluster ``C3``, 388 registers lay out
of reach, and without ``W3``'s full adder, ``W3`` was incomplete and 331
registers lay out of reach. The legalized centres lie 0.7 to 0.9 um from the
planned ones, mostly because a cell's origin is its lower-left corner.

.. image:: images/spares.png

The die of release 1.2, drawn from its final DEF by
``scripts/spare_picture.py`` (``make spares-image``). The nine SRAM macros are
outlined and the logic cells are a dim tint. Each cluster is drawn in yellow
with its name and its centre, and the blue diamonds are each cluster's 40 um
reach, clipped to the die.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Setup at SS, sign-off
     - +69.8 ps
     - +69.6 ps
   * - Hold at FF, sign-off
     - +9.80 ps
     - +9.80 ps
   * - Setup, the flow's own extraction
     - +38.71 ps
     - +38.71 ps
   * - Hold, the flow's own extraction
     - +12.08 ps
     - +12.08 ps
   * - Power at TT, sign-off
     - 81.097 mW
     - 81.098 mW (leakage +0.09 uW)

Setup and hold stay on release 1.1's worst paths, from
``u_sequencer.snap_need_one[0]`` to the seal queue's occupancy counter (SS)
and a scan link in engine 1 (FF), which lost 0.14 ps and nothing. The spares'
inputs are constant, so they add no timing path. Their wires
couple to a few neighbouring nets. The largest effect is on
``g_engine[2].u_port_par.out_payload[145]``, a register in the east band
beside cluster ``E4``, whose output net gained 0.36 fF, so the clock-to-output
of ``m_par2_data[145]`` rose by 4.3 ps at SS (from the views' SPEF, OpenSTA)::

   release 1.1  3.05  57.30  109.64  421.45 v g_engine[2].u_port_par.out_payload[145]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   release 1.2  3.41  61.30  112.08  423.92 v g_engine[2].u_port_par.out_payload[145]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

Views
-----

``make spares-release-compare`` compares the views with release 1.1's. The
LEF and the chain file are unchanged byte for byte. In the Liberty models,
``m_par2_data[145]`` moves by 4.34 ps at SS and 1.72 ps at FF, eight other
ports by 0.5 to 1.21 ps, no output transition by more than 0.57 ps and no pin
capacitance by more than 0.26 fF, within the check's bounds of 5 ps and
0.5 fF. The SDC views name another reference register for the port budgets,
since the register nearest the mean clock arrival changed. ``make
spares-netlist-compare`` finds every instance and connection of release 1.1
in the netlist view, and 825 added instances and 150 added nets that touch
only the added instances. It failed on a spare renamed out of its pattern and
on an old cell's input moved to a tie net.

The comparison of the Liberty models read an infinite change on
``m_par3_data[44]`` at first, because the view writer had stored its fall
transition on different index points in the two releases. The comparison now
interpolates both tables onto the union of their points. Release 1.1 against
1.0 still passes with it.

Own checks
----------

Scan shift passes through the 16 chains of 9,176 flops, and the floorplan
check passes. Both leave out the flops named ``spare_*``, and without that
pattern both fail on the 50 spare flops, which are in no chain. The reset
bench passes on the RTL, the synthesized netlist and the final netlist with
the spares. The SLVT share is 0%, and the orientation check passes.

Not done or not clean
---------------------

- Sign-off's DRC draws windows, and so do the further seeds; the clusters
  that no window took are named in run ``release-1.2``.
- The stage was judged at detailed routing only, since it adds no logic
  path. The router's moves of 27 nets of release 1.1 were not prevented.
