metal-1: release 1.3's metal-only patch on release 1.2's layout
================================================================

``make metal`` ran ``metal/metal_layout.tcl`` on release 1.2's routed
database (``build/spares/pnr/results/6_final.odb``, whose DEF is release 1.2's
final DEF), with the gate patch in ``metal/patch.txt``, then the flow's final
report and GDS merge. The stage took about two minutes on 6 threads. The
derivation of the patch is in the block specification, section Release 1.3.
Excerpts of the stage's report and of ``make metal-routes`` are in
``runs/metal-1-changes.rpt``.

The patch
---------

Release 1.2's netlist has no net for bits 3 and 4 of the free-list count,
which synthesis merged into the read mux. The patch therefore reads the status
decode ``u_config._0358_``, the inverted output of ``stored[4]`` (``_00086_``)
and ``u_config._0532_``, which is 0 while ``stored[3:0] + head_valid`` is
below 8, and ORs its term into ``u_config._0536_``, the read mux's term for
bit 3, ahead of the inverter ``u_config._1553_``. These nets were found by
simulating the netlist's cones on random register values and comparing each
net with the intended functions, and the patched cone was compared with
``old D | perform & hit_status & (count < 8)`` on the same samples before the
stage ran.

.. list-table::
   :header-rows: 1

   * - Spare
     - Inputs
     - Output
   * - ``spare_W3_NAND2x1_2``
     - ``u_config._0358_``, ``_00086_``
     - ``free_low_nand``
   * - ``spare_W3_NOR2x1_2``
     - ``free_low_nand``, ``u_config._0532_``
     - ``free_low_status``
   * - ``spare_W3_OR2x2_2``
     - ``u_config._0536_``, ``free_low_status``
     - ``free_low_read``, now the input of ``u_config._1553_``

A mapping with ``AND3x1`` and ``AOI21x1`` takes two spares, but it leaves
``W3`` without either kind: with ``W3``'s ``AND3x1`` removed, ``make
spares-reach`` found 331 registers beyond 40 um of a full cluster. The three
cells chosen are the second of their kind in ``W3``.

Changed nets
------------

The stage checked every edit against release 1.2 (a spare input must leave a
hold net, a spare output must be free, an old cell may move an input only),
created the three nets, destroyed the wires of the nine nets whose pins
changed and routed those. The router reported 0 violations and the antenna
check 0 nets. No cell, fill cell, pin or supply wire changed, and the router
moved no other net.

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Length (release 1.2)
     - Layers
   * - ``_00086_``
     - 8
     - 29.3 um (8.4 um)
     - M1 to M5
   * - ``u_config._0358_``
     - 14
     - 35.8 um (15.7 um)
     - M1 to M6
   * - ``u_config._0532_``
     - 3
     - 22.3 um (0.2 um)
     - M1 to M6
   * - ``u_config._0536_``
     - 2
     - 30.7 um (2.9 um)
     - M1 to M7
   * - ``free_low_nand``
     - 2
     - 0.8 um
     - M1 to M3
   * - ``free_low_status``
     - 2
     - 0.4 um
     - M1, M2
   * - ``free_low_read``
     - 2
     - 32.8 um
     - M1 to M7
   * - ``spare_W3_hold_net_1``
     - 9
     - 4.1 um (4.4 um)
     - M1 to M3
   * - ``spare_W3_hold_net_2``
     - 7
     - 5.4 um (5.2 um)
     - M1 to M3

The shapes changed on M1 to M7 and V1 to V6, 13 masks, and on no other layer.
``u_config._0536_`` and ``free_low_read`` run from ``W3`` to the read mux on
M6 and M7. A trial with the changed nets' global route held to M2 to M4
(``set_routing_layers`` ahead of the incremental global route) gave the same
layers, since the detailed router leaves a guide where it is blocked. A second
trial held the detailed router itself to M4, and it began to route anew the
9,673 nets with a wire above M4, so it was stopped. Keeping masks would take a
routing of the nine nets with every other net held as fixed wiring.

Timing before sign-off
----------------------

The stage timed the database with its own extraction, before and after.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Worst setup slack, SS / FF
     - +38.71 / +260.17 ps
     - +38.71 / +260.17 ps
   * - Worst hold slack, SS / FF
     - +28.28 / +12.08 ps
     - +28.28 / +12.08 ps
   * - Path through the patch, setup at SS / FF
     -
     - +57.71 / +495.76 ps
   * - Path through the patch, hold at SS / FF
     -
     - +234.31 / +96.36 ps

The setup path through the patch starts at ``u_axil.req_write`` in the
``cfg_clk`` domain, runs through the read mux's term for bit 3 and the OR2
(60 ps with its 31 um output wire) and ends at ``resp_data[3]``. In the
stage's timing it is not the worst path. Sign-off times it at +66.4 ps, 3.2 ps
below release 1.2's worst path, so it becomes release 1.3's worst setup path
(run ``signoff-11``). Hold on it has over 95 ps at FF.

DRC
---

The patch's new wires cross six of the die's 10 um windows, all at x 20 to
50 um and y 110 to 130 um (``scripts/drc_windows.py --wires``). Sign-off's
default draw took five of them, all but the window at (20, 110), and ``make
drc-seeds`` with seed 5 on release 1.3's configuration took all six and
passed. Seed 5 was chosen because its draw on release 1.2's layout held all
six windows, and its draw was the same on release 1.3. The two draws together
took 194 of the 616 windows, and every window that a changed wire crosses was
checked at least once.

Own checks
----------

``make metal-own-checks`` passed: scan shift through the 16 chains (9,176
flops, spare flops left out), the reset checks on the patched RTL, its
synthesized netlist and the final netlist, SLVT 0%, the floorplan check, the
orientation check on the new LEF view, the reach with the three spares counted
as gone (``make metal-reach``: every register within 40 um of a cluster with
every kind of the mix, worst 37.0 um, and 331 registers without a cluster of
the full counts within reach), the routes against release 1.2's (``make
metal-routes``), the views against release 1.2's (``make
metal-release-compare``: LEF unchanged, no Liberty arc moved by more than
0.08 ps) and the netlist against release 1.2's (``make
metal-netlist-compare``). ``make metal-reach-bad``, ``make metal-routes-bad``
and ``make metal-netlist-compare-bad`` each failed on their bad inputs, as they
should.
