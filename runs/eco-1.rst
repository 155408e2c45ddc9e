eco-1: the error-counter clear as an ECO on the layout of release 1.0
=====================================================================

Release 1.1 makes ``HDR_ERRORS`` and ``TLAST_ERRORS`` clearable by a write
(Ardmore-ECS interface, section Clearing the error counters). The change was
made on the routed database of release 1.0, rebuilt by ``make final`` with the
same final DEF as ``release-1.0`` (``e4775504...``), and not by laying the
block out again. ``make eco`` runs it in four steps:

1. ``make eco-src`` applies ``eco/rtl.patch`` (and the bench and model
   patches) to a copy of the sources in ``build/eco/src``, and synthesis turns
   the patched RTL into ``build/eco/synth/ardmore_ecs.v`` with the script of
   release 1.0, 32,695 cells against 32,687.
2. ``eco/eco_cones.py`` takes the fan-in cones of the registers whose next
   state the patch changes (``eco/changed_registers.txt``: the 16 bits of each
   counter and ``u_config.resp_error``) from that netlist, back to registers,
   macros and ports. The 33 cones hold 295 cells and read the outputs of 115
   registers of release 1.0 (35 in ``u_config``, 33 in ``u_axil``, 20 in
   ``u_sequencer``, 19 in ``u_ingest``, 6 in ``u_free_list``, 2 reset
   synchronizers), and no port. ``resp_error`` brings in the write check, which
   reads the free list's count and the streams' open and table bits.
3. ``eco/eco_layout.tcl`` runs in the layout flow on a copy of release 1.0's
   ``6_final.odb``. It adds the cone cells, taps each of the 115 shared nets
   through a new ``BUFx2`` and hangs the cones on the buffers' outputs, moves
   the 33 registers' ``D`` pins to the new cones, and sweeps the gates that
   then drive nothing. It places the new cells in free sites with every cell
   of release 1.0 held ``FIRM``, repairs slew, setup and hold of the new logic
   alone (every other cell and net is ``dont_touch`` meanwhile), removes the
   wires of every net whose pins changed, routes them and fills the free sites
   again. It checks that no cell of release 1.0 moved, traces the scan chains
   again and writes ``build/eco/pnr/reports/eco_changes.rpt``.
4. The flow's final report writes the DEF, the netlist, the SPEF and the
   GDS, and ``make eco-views`` writes and checks the hand-off views.

The whole of ``make eco`` took under four minutes on this machine, 2.6 s of
it in detailed routing.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Change
     - Count
     - Note
   * - Cells added
     - 408
     - 295 cone cells and 115 tap buffers, with 2 buffers that repair added
       and 4 inverters that it took out of the cones; none of them is a
       register
   * - Cells removed
     - 105
     - the old cones' gates left without a load: 101 in ``u_config``, 4
       ``remap`` buffers; no hold buffer, clock-tree cell or register
   * - Cells resized
     - 0
     - of release 1.0; repair resized 87 of the new cells and none of the
       taps
   * - Cells moved
     - 0
     - checked by the script and by sign-off's frozen check
   * - Nets whose pins changed, routed again
     - 572
     - 164 nets of release 1.0 and 408 new nets
   * - Nets whose routes changed with the same pins
     - 13
     - moved by the router around the new wires
   * - Fill and decap cells replaced
     - 578 removed or changed, 363 new
     - only in the gaps that the new cells and the removed gates changed
   * - Scan chains
     - 16, unchanged
     - the chain file traced after the ECO equals release 1.0's line for line

The names of every cell added, removed and resized and of every net routed
again are in ``runs/eco-1-changes.rpt``, the script's report of the release
run.

Sign-off counts 408 cells added, 105 removed, 0 resized, 0 moved and 690
nets rerouted (the 177 nets of release 1.0 whose routes changed, the 408 new
nets and the 105 that went with the removed gates). The ECO's configuration
holds these to goals derived from the patch's size (cells added at most 450,
removed at most 105, moved 0, nets at most 750), and its frozen table keeps
the ports, pins, pin order, outline, placement and clock tree of release 1.0,
with the 105 removed gates listed as exceptions.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - First ECO, no taps
     - Release 1.1
   * - Setup at SS, sign-off
     - +70.0 ps
     - +60.4 ps
     - +69.8 ps
   * - Hold at FF, sign-off
     - +9.34 ps
     - +9.79 ps
     - +9.80 ps
   * - Setup, the flow's own extraction
     - +38.73 ps
     - +38.72 ps
     - +38.71 ps
   * - Hold, the flow's own extraction
     - +12.10 ps
     - +12.05 ps
     - +12.08 ps
   * - Worst setup at the 33 changed registers (flow)
     -
     - +74.0 ps
     - +63.5 ps
   * - Worst hold at the 33 changed registers (flow)
     -
     - +43.0 ps
     - +49.8 ps

The first run hung the patched netlist's cells straight on the nets of
release 1.0. Two of them, an ``INVx2`` and an ``INVx8``, went on the output of
``u_sequencer.work_open``, which begins the worst path of release 1.0 into
the seal queue's occupancy counter. Its load rose from 5.5 to 11.8 fF, the
flop's clock-to-output from 66.3 to 76.6 ps, and that path lost 14.7 ps
(sign-off, SS)::

   release 1.0   5   5.4739  29.7093  66.2994  368.2049 v u_sequencer.work_open$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
                                                75.0912   slack (MET)
   first ECO     7  11.8035  44.4083  76.6024  378.7543 v u_sequencer.work_open$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_L)
                                                60.4067   slack (MET)

Repair could not mend it, because every cell and net of release 1.0 was
``dont_touch``. The script now taps each shared net through a buffer of its
own, so that a net of release 1.0 carries one ``BUFx2`` input whatever the
cones hang on it, and repair may not resize the taps. Setup at SS came back to
+69.8 ps, on release 1.0's worst path, 0.2 ps below it, and hold at FF is
+9.80 ps, on a scan path in engine 1
that the ECO does not touch (release 1.0's worst hold path, between the
domains, gained 0.45 ps because a removed gate no longer loads it).

Faults found in the scripts
---------------------------

A reading of the scripts against this run's outputs found faults that did
not change this layout but would have broken another, and they were mended
before the final run: a clean checkout had no rule for release 1.0's final
database; a failed cone extraction passed, because its log went through
``tee``; a cone cell with two outputs (a full adder) stopped the cone script
where the cones read one of them; the ECO cleared the ``dont_touch`` marks
that the flow had put on the hand-built clock delay buffers; repair upsized
seven tap buffers; the chain tracer neither counted inverters nor took each
chain's edge from its clock path; and a change of the ECO's settings or of the
flow's settings did not run the ECO again. The same reading checked all 105
removed gates against release 1.0's netlist (every load was another removed
gate or a changed register's ``D`` pin), found the 33 registers to be exactly
those whose next state the patch changes, and found that every net whose pins
changed is routed again and that no old cell moved or changed its master.

Not done or not clean
---------------------

- The hold repair on the new logic reports about 1,100 endpoints below its
  20 ps margin. They are release 1.0's, which repair may not touch. The
  changed registers' own worst hold is +49.8 ps, and sign-off's hold is met.
- The new wires change the coupling of a few neighbouring nets, so the
  timing models of ports that the ECO does not touch moved slightly
  (Ardmore-ECS integration, section Changes in release 1.1).
