Ardmore-ECS integration
=======================

Ardmore-ECS is handed to the chip as one hard block, ``ardmore_ecs``, 276.3 um
wide and 212.3 um tall. It is routed on M1 to M7 and holds its nine SRAM macros
inside. You place it as a block, connect the chip's grid on M8 to its M7 supply
straps, and route to its pins at the west, east and north edges. The block is
designed for 1.0 GHz on ``core_clk`` at the SS corner, and release 2.0 is a
grade of it for 1.2 GHz (section Release 2.0, the 1.2 GHz grade). Its ports, registers and
resets are specified in the interface specification (Ardmore-ECS interface).

Views
-----

Every view is written from the final routed database into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``ardmore_ecs.gds``
     - The routed layout, streamed from its DEF with the kit's cell layouts. It
       equals the GDS that the layout flow writes and sign-off reads.
   * - LEF
     - ``ardmore_ecs.lef``
     - Abstract of class ``BLOCK``: signal pins, the ``VDD`` and ``VSS`` straps
       on M7, and M1 to M7 blocked over the whole outline.
   * - Liberty
     - ``ardmore_ecs_ss.lib``, ``ardmore_ecs_ff.lib``
     - Timing models at SS (0.63 V, 100 C) and FF (0.77 V, 0 C), each written
       in a session that held that corner alone.
   * - Netlist
     - ``ardmore_ecs.v``
     - The scan-inserted netlist of the routed design, without taps, fillers
       and decaps.
   * - Scan chains
     - ``ardmore_ecs_scan_chains.txt``
     - The 16 chains, each from its ``scan_in`` bit through its flops in order
       to its ``scan_out`` bit.
   * - SPEF
     - ``ardmore_ecs.spef``
     - Resistance, capacitance and coupling of every routed net, extracted by
       OpenROAD with the kit's rules and via resistances, as sign-off extracts
       them. The kit has one set of rules, so the file serves both corners.
   * - SDC
     - ``ardmore_ecs_func.sdc``, ``ardmore_ecs_shift.sdc``
     - The sign-off constraints of each mode, written out by the timer after
       it read them on the routed design. Times are in ps and loads in fF.

The netlist, SPEF and SDC let you time the block alone. The SDC names internal
register pins, so it applies to that netlist and not to the Liberty model.

Building the views
------------------

``make views`` writes every view, checks them all and lists the files. Each
view also has a target of its own: ``views-gds``, ``views-lef``,
``views-lib``, ``views-netlist``, ``views-spef`` and ``views-sdc``. The views
are written one session at a time with 4 threads (``VIEWS_THREADS``). The
checks of the full block take about five and a half minutes, three of them in
flat timing at both corners, with two OpenSTA sessions side by side.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``VIEWS_ODB``
     - ``build/pnr/results/6_final.odb``
     - Routed database
   * - ``VIEWS_DEF``
     - the DEF beside ``VIEWS_ODB``
     - DEF of the same database, for the GDS
   * - ``VIEWS_CHAINS``
     - ``build/pnr/results/scan_chains.txt``
     - Chain file that the layout flow wrote with the database
   * - ``VIEWS_ESTIMATE``
     - 0
     - With 1, a database without routed wires gets a SPEF estimated from its
       global routes. With 0 the SPEF target refuses such a database.
   * - ``VIEWS_DIR``
     - ``build/views``
     - Folder of the views, their logs and the checks' files

``make views-check`` reads the views as you will, holds each of them against
what it was written from, and fails on the first problem:

- The GDS has the one top cell ``ardmore_ecs`` inside the die, and no empty
  cell but the SRAM macros. Where the flow's GDS lies beside the DEF, the two
  must be equal (``strmcmp``).
- OpenROAD reads the LEF with both models and links a parent that holds the
  block. The outline equals the die of the DEF, every signal pin touches the
  outline, ``VDD`` and ``VSS`` are on M7, and each model has exactly the LEF's
  1,910 signal pins.
- The LEF is compared with the DEF and the GDS. The outline must equal the
  DEF's die and the GDS's die marker. Every signal pin must have the DEF pin's
  layer and rectangle exactly, and its label in the GDS must lie on a pin
  shape of that layer and rectangle, which also fixes its edge. The ``VDD``
  and ``VSS`` straps must equal the DEF's supply pins, its M7 stripes and the
  GDS's M7 pin shapes. Every metal layer that carries wires in the DEF or
  shapes in the GDS must be blocked over those shapes, and a layer that
  carries none (M8 and M9) must have neither an obstruction nor a pin.
- OpenSTA reads the two models as two corners of one session without a
  warning, and every clock-to-output delay, early and late, is shorter at FF
  than at SS. A fast model that took the slow delays fails here.
- Each model is compared with flat timing of the netlist at its corner, in
  OpenSTA with the corner's SPEF and the functional SDC without port drivers,
  clock uncertainty and port budgets. Each input's setup and hold requirement
  and each output's early and late clock-to-output delay are taken with ideal
  clock and input edges and the SDC's output load. The check fails where a
  model is optimistic by more than 2 ps (``VIEWS_MODEL_LIMIT``), that is where
  it would let your design pass what flat timing refuses, and it reports the
  largest difference either way.
- OpenSTA reads the netlist with the SPEF and each mode's SDC at both corners,
  and reports the worst slacks. Every chain of the chain file starts and ends
  at its ports and runs through scan flops of the netlist, and the chains hold
  every flop.
- The netlist must have the DEF's cells, masters, ports and nets, pin by pin,
  leaving out the cells without signal pins (taps, fillers and decaps). It
  must be equivalent to the RTL with ``scan_en`` at 0, as the placed netlist is
  proven (Tools, section Equivalence).
- Each chain is traced through the netlist from its ``scan_in`` bit, through
  buffers and inverters, and must reach the chain file's flops in its order and
  end at its ``scan_out`` bit. The simulator then shifts through every chain of
  the netlist with the chain file.
- Every net of the netlist that has a load must have a ``D_NET`` in the SPEF.
  Nets whose only pin drives them (unused carry outputs of full adders) have
  none, and are listed in ``build/views/logs/unannotated_nets.txt``.

The kit's extraction rules hold one corner, so the SPEF view serves the flat
timing of both models. To compare with other parasitics, set
``VIEWS_FLAT_SPEF_SS`` and ``VIEWS_FLAT_SPEF_FF``.

``make views-check-bad`` runs the checks on a bad copy of a view each, and
passes only if each of them fails: a fast model with the slow delays, an
abstract whose ground straps are moved to M6, a chain file with one flop
renamed, an abstract with one signal pin moved along its edge, a fast model
with one hold requirement 25 ps shorter, a netlist with one input moved to
another net, a netlist with one XOR made an XNOR, a chain file with two
neighbouring flops swapped, and a SPEF without the parasitics of one net.

Release 1.1
-----------

Release 1.1 adds one function to release 1.0: a write clears ``HDR_ERRORS``
or ``TLAST_ERRORS`` (Ardmore-ECS interface, section Clearing the error
counters). It was made as an ECO on the routed database of release 1.0, so
the outline, the pins, the place of every cell of release 1.0, the clock tree
and the scan chains are those of release 1.0. ``make eco`` rebuilds it from
release 1.0's database, and ``make eco-views`` writes its views into
``build/eco/views/`` and checks them as above, against the patched RTL. The
ECO and its figures are recorded in run ``eco-1``.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.1 against release 1.0
   * - GDS
     - Changed: 408 cells added and 105 removed in the centre band, and 572
       nets routed again. No cell of release 1.0 moved.
   * - LEF
     - Unchanged, byte for byte.
   * - Liberty
     - Delays and constraints on nine AXI4-Lite ports move by up to 2.3 ps.
       On eight other ports (``scan_en``, ``scan_in[1]``, ``scan_in[2]``,
       ``scan_out[0]``, ``scan_out[1]``, ``scan_out[15]`` and two bits of
       ``s_axis_tdata``) they move by up to 2.8 ps, the output transition of
       ``scan_out[0]`` by up to 3.5 ps, and the capacitance of ``scan_out[0]``
       and ``scan_out[1]`` by 0.25 and 0.11 fF. These ports' nets are not
       changed, but new wires run beside them and add coupling.
   * - Netlist and chains
     - The netlist has the new cells. The chain file is traced again from the
       database and lists the same chains and flops in the same order.
   * - SPEF
     - Changed with the routing.
   * - SDC
     - Unchanged.

To move from release 1.0 to release 1.1, you replace the GDS, the Liberty
models, the netlist and the SPEF, and run your timing again. Your
floorplan, the block's placement and your routing to its pins stay as they
are. ``make release-compare`` holds the two sets of views to these
statements: the LEF's outline and pins must be equal, and on ports outside
AXI4-Lite no delay or constraint may move by more than 3 ps, no transition by
more than 5 ps and no capacitance by more than 0.5 fF.

Release 1.2
-----------

Release 1.2 adds 825 spare cells in 25 clusters to release 1.1 and changes
nothing else. The function, the outline, the pins, the place of every cell of
release 1.1, the clock tree and the scan chains are those of release 1.1. The
spares are placed so that a later fix can be made in the metal layers alone
(block specification, section Spare cells). ``make spares`` rebuilds release
1.2 from release 1.1's database, and ``make spares-views`` writes its views
into ``build/spares/views/`` and checks them as above. The stage and its
figures are recorded in run ``spares-1``.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.2 against release 1.1
   * - GDS
     - 825 cells added in free sites, 150 tie nets routed, and 27 nets of
       release 1.1 routed again where the router moved them aside for the new
       pins. No cell of release 1.1 moved, and fill changed only in the gaps
       that the spares took.
   * - LEF
     - Unchanged, byte for byte.
   * - Liberty
     - Clock-to-output of ``m_par2_data[145]`` is up to 4.3 ps later at SS
       (1.7 ps at FF), because a new wire runs beside its register's output
       and adds 0.36 fF. Eight other ports move by more than 0.5 ps and by
       at most 1.2 ps, no output transition by more than 0.6 ps, and no pin
       capacitance by more than 0.26 fF.
   * - Netlist and chains
     - The netlist gains exactly the 675 spare cells, the 150 tie cells and
       the 150 tie nets. The chain file is traced again and is unchanged.
   * - SPEF
     - Changed with the routing.
   * - SDC
     - The port budgets name another reference register, which is picked
       anew as the register whose clock arrives closest to the mean, and
       that mean moved by a fraction of a picosecond. The budgets are
       unchanged.

To move from release 1.1 to release 1.2, you replace the GDS, the Liberty
models, the netlist, the SPEF and the SDC, and run your timing again. ``make
spares-release-compare`` holds the two sets of views to the statements
above: the LEF's outline and pins must be equal, and on every port no delay,
constraint or transition may move by more than 5 ps and no capacitance by
more than 0.5 fF. ``make spares-netlist-compare`` checks that the netlist
gains the spares and their tie cells alone.

Release 1.3
-----------

Release 1.3 adds ``FREE_LOW`` in ``STATUS[3]`` (Ardmore-ECS interface,
section Free-list low flag), so ``STATUS`` resets to 0xA. The change is made
in the metal layers alone on release 1.2's layout, with three spare cells of
cluster ``W3`` (block specification, section Release 1.3). The outline, the
pins, every cell and fill cell and its place, the clock tree, the scan chains
and the supply wiring are those of release 1.2. ``make metal`` rebuilds
release 1.3 from release 1.2's database, and ``make metal-views`` writes its
views into ``build/metal/views/`` and checks them as above. The stage and its
figures are recorded in run ``metal-1``.

.. list-table::
   :header-rows: 1

   * - View
     - Release 1.3 against release 1.2
   * - GDS
     - The wires of 9 nets: the 3 new nets of the patch, the 4 nets of
       release 1.2 that the patch reads or cuts, and the 2 tie nets that lose
       the spares' inputs. No other net, no cell and no fill cell changed.
   * - LEF
     - Unchanged, byte for byte.
   * - Liberty
     - No delay, constraint or transition moved by more than 0.08 ps
       (``s_axis_tready`` at SS), and no pin capacitance changed.
   * - Netlist and chains
     - The same instances. Ten pins of the three spares and of
       ``u_config._1553_`` are on other nets, as ``metal/patch.txt`` lists.
       The chain file is unchanged.
   * - SPEF
     - Changed on the 9 nets and their neighbours' coupling.
   * - SDC
     - Unchanged.

The chip makes again the masks of the layers whose shapes changed, which are
M1 to M7 and V1 to V6, 13 masks. M1 changes only where the router reaches
the spares' and the logic's pins. V0 and below, M8, M9, V7 and V8 are
unchanged, and so is every supply wire on M7. The router took four of the
nine nets up to M6 and two of them on to M7. A trial with their global route
held to M2 to M4 gave the same layers, because the detailed router leaves its
guides where they are blocked, and holding the detailed router itself to M4
would have routed anew every net with a wire above M4 (9,673 nets). A fix
that must keep more masks needs its own routing of the changed nets, with
every other net held as fixed wiring.

To move from release 1.2 to release 1.3, you replace the GDS, the netlist
and the SPEF, and can keep the Liberty models, the LEF and the SDC. ``make
metal-release-compare`` holds the two sets of views to the bounds of release
1.2 (5 ps, 0.5 fF). ``make metal-netlist-compare`` checks that only the pins
of the patch moved, and ``make metal-routes`` that only the changed nets'
wires and only the allowed layers changed.

After release 1.3, 672 spares remain. ``W3`` holds one ``NAND2x1``,
``NOR2x1`` and ``OR2x2`` and the rest of its mix, and the other 24 clusters
hold their whole mix. Every register still lies within 40 um of a cluster
with at least one spare of every kind.

Release 2.0, the 1.2 GHz grade
------------------------------

Release 2.0 is a speed grade of release 1.3 with ``core_clk`` at 1.2 GHz. It
has release 1.3's ports, registers and reset values, and it is laid out anew
from its own sources (block specification, section Release 2.0, the 1.2 GHz
grade). ``make grade-final`` builds it in ``build/1g2/pnr/``, and ``make
grade-views`` writes its views into ``build/1g2/views/`` under the same file
names as every release's and checks them as above. Its sign-off configuration
is ``signoff/ardmore_ecs_1g2.toml``.

.. list-table::
   :header-rows: 1

   * - For the chip
     - Release 1.3
     - Release 2.0
   * - ``core_clk``, ``cfg_clk``
     - 1.0 ns, 2.0 ns
     - 0.833 ns, 1.666 ns
   * - Pin skew between the clocks
     - 50 ps either way
     - 50 ps either way
   * - Outside delays of the ports
     - 450 ps west, 400 ps east, 1.0 ns AXI4-Lite
     - The same
   * - Outline, pins, pin order, layers, supply straps
     - 276.3 by 212.3 um, 1,910 signal pins, M1 to M7
     - The same; the LEF's outline and pins are equal
   * - Threshold voltages under the block
     - LVT and RVT
     - LVT, RVT and SLVT
   * - Power to budget at TT
     - 55.4 mW
     - 66.4 mW
   * - The block's own IR drop, ``VDD`` and ``VSS``
     - 0.73%, 0.69%
     - 0.87%, 0.82%
   * - Spare clusters
     - 25 of release 1.2, 672 spares left
     - 23 of its own, 621 spares

Your clock controller delivers both clocks at the grade's periods with the
same 50 ps bound between the pins, and the chip's paths to the block's ports
keep their outside delays. The block's side of each port then has 167 ps less
than at 1.0 GHz: 383 ps west, 433 ps east and 666 ps on AXI4-Lite.

``make grade-release-compare`` holds the grade's views against release 1.3's
and fails if the outline or any pin of the LEF differs, and ``make
grade-release-compare-bad`` shows it failing on a moved pin. Either grade
therefore drops into the same slot. The LEF differs only in its
obstructions, which add the SLVT implant layers (``SLVTN``, ``SLVTP``) over
the whole outline, because the grade uses SLVT cells. The GDS, netlist,
chains, SPEF and constraints are the grade's own, and the constraints carry
the grade's periods.

The Liberty models differ in every arc, because the grade's netlist,
placement, clock tree and routing are new. ``make grade-port-compare`` lists
the flat timing of each interface in both releases. At SS the largest moves
are:

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.3 at SS
     - Release 2.0 at SS
   * - ``s_axis_tready`` clock-to-output
     - 556 to 563 ps
     - 431 to 433 ps
   * - ``m_seal_valid`` clock-to-output
     - 513 to 529 ps
     - 438 to 449 ps
   * - ``s_axil_arready``, ``s_axil_bvalid`` clock-to-output
     - 433 to 458 ps
     - 484 to 507 ps
   * - ``s_axil_bready`` setup
     - -108 to -104 ps
     - -4 to +1 ps
   * - ``scan_en`` setup
     - 99 to 227 ps
     - 146 to 409 ps

The ``scan_en`` tree is built for the shift budget rather than the functional
period, so its setup grew. The other moves come with the new netlist,
placement and routing, and no arc was held to release 1.3's value.

Every arc is timed against the grade's own constraints, and sign-off met every
port budget at both corners. The models' clock-tree paths are 184 to 317 ps
for ``core_clk`` and 283 to 339 ps for ``cfg_clk`` at SS, and 110 to 196 ps and
148 to 174 ps at FF. As for release 1.3, check the two clock pins' arrivals
against each other, not against these paths.

Power of the grade
~~~~~~~~~~~~~~~~~~

Sign-off computes the grade's power at TT with the bench's workload at the
grade's periods: 96.95 mW, of which 21.72 mW are the standard cells, 30.59 mW
the macros' Liberty power and 44.64 mW the specification's figures for the
macros at 1.2 GHz (8 times 5.4 mW and 1.44 mW), so the macros are again
counted twice and the IR drop is conservative. ``make grade-power`` computes
every instance's power at SS, TT and FF with sign-off's activity and sign-off's
own parasitics of each corner, and its TT figures equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Block to budget
   * - SS, 0.63 V, 100 C
     - 17.5 mW
     - 44.6 mW
     - 62.1 mW
   * - TT, 0.7 V, 25 C
     - 21.7 mW
     - 44.6 mW
     - 66.4 mW
   * - FF, 0.77 V, 0 C
     - 27.9 mW
     - 44.6 mW
     - 72.6 mW

The macros' share is the specification's figure at every corner, since they
have a typical view alone. Leakage by threshold voltage, in uW:

.. list-table::
   :header-rows: 1

   * - Corner
     - LVT, 2,216 cells
     - RVT, 37,985 cells
     - SLVT, 992 cells
   * - SS
     - 51.0
     - 69.5
     - 82.7
   * - TT
     - 5.0
     - 5.2
     - 13.4
   * - FF
     - 2.6
     - 4.2
     - 8.5

The SLVT cells are 2.4% of the logic and leak more than the LVT and RVT cells
together at every corner.

The grade's own static drop, computed by sign-off at 96.95 mW with every M7
strap held at the supply, is 0.87% on ``VDD`` (6.06 mV) and 0.82% on ``VSS``
(5.74 mV). Your grid, bumps and V7 vias may therefore take 1.13% (7.9 mV) on
``VDD`` and 1.18% (8.3 mV) on ``VSS`` at TT, 0.7 V, within the 2% limit.

Hold margin of the grade
~~~~~~~~~~~~~~~~~~~~~~~~

Every hold check inside the grade meets with at least 9.6 ps at FF (run
``signoff-12``), on a scan path inside an engine. The layout repairs hold to
15 ps on its own extraction, which reads hold at FF 4 to 7 ps above
sign-off's on the worst ends, so flat timing at the top may read about 6 ps
worse and still meet. The same conditions as for release 1.3 apply (section
Hold margin for flat timing).

Spares of the grade
~~~~~~~~~~~~~~~~~~~

The grade's 23 clusters are named like release 1.2's by their region (``C1``
to ``C5``, ``E1`` to ``E5``, ``U0A`` to ``U3C``, ``W1`` to ``W3``) and hold
the same mix, so the section Fixes in metal applies to the grade with its own
names and places, which ``build/1g2/pnr/results/spare_clusters.txt`` lists.
Every register lies within 40 um of a cluster with the whole mix (worst
38.08 um, ``make grade-spares-reach``).

Release 3.0, the compact slot
-----------------------------

Release 3.0 is release 1.3's function at 1.0 GHz in a smaller slot: the block
is 254.172 um wide and 196.2 um tall (block specification, section Release
3.0, the compact slot). ``make compact-final`` builds it in
``build/compact/pnr/``, and ``make compact-views`` writes its views into
``build/compact/views/`` under the same file names as every release's and
checks them as above. Its sign-off configuration is
``signoff/ardmore_ecs_compact.toml``.

Release 3.0 is not a drop-in for the slot of releases 1.0 to 2.0. Its LEF,
GDS, outline, pin positions and supply straps are new, and the chip's
floorplan, its routing to the block's pins and its M8 straps must be laid out
for them.

.. list-table::
   :header-rows: 1

   * - For the chip
     - Release 1.3
     - Release 3.0
   * - Outline
     - 276.3 by 212.3 um (58,658 um2)
     - 254.172 by 196.2 um (49,868.5 um2)
   * - ``core_clk``, ``cfg_clk``, pin skew, port budgets
     - 1.0 ns, 2.0 ns, 50 ps, 450 ps west, 400 ps east, 1.0 ns AXI4-Lite
     - The same
   * - Signal pins, layers and edges
     - 1,910 on M4 (west, east) and M5 (north)
     - The same pins, layers and edges, at new positions
   * - Supply pins
     - 26 M7 straps for each rail
     - 24 M7 straps for each rail, ``VSS`` from x 2.808 um and ``VDD`` from
       x 3.608 um, 10.8 um apart, from y 1.071 to 194.949 um
   * - Threshold voltages under the block
     - LVT and RVT
     - LVT and RVT
   * - Power to budget at TT
     - 55.4 mW
     - 56.4 mW
   * - The block's own IR drop, ``VDD`` and ``VSS``
     - 0.73%, 0.69%
     - 0.76%, 0.72%
   * - Spare clusters
     - 25 of release 1.2, 672 spares left
     - 18 of its own (594 spare and tie cells)

The pins keep their edges, layers and the order of their groups, and every
pin still lies on the kit's tracks at y (M4) or x (M5) = 0.012 um plus a
multiple of 0.048 um. Their positions, in um from the south-west corner:

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - From
     - To
   * - West
     - M4
     - ``s_axis_``, north of the seal-queue macro
     - 260
     - y 45.4
     - y 194.7
   * - East
     - M4
     - ``m_par0_``
     - 288
     - y 9.1
     - y 43.0
   * - East
     - M4
     - ``m_par1_``
     - 288
     - y 43.1
     - y 77.0
   * - East
     - M4
     - ``m_data_``
     - 288
     - y 77.1
     - y 111.0
   * - East
     - M4
     - ``m_credit_enable``
     - 1
     - y 111.1
     - y 111.1
   * - East
     - M4
     - ``m_seal_``
     - 66
     - y 111.2
     - y 118.9
   * - East
     - M4
     - ``m_par2_``
     - 288
     - y 119.0
     - y 152.9
   * - East
     - M4
     - ``m_par3_``
     - 288
     - y 153.0
     - y 186.9
   * - North
     - M5
     - ``s_axil_``
     - 106
     - x 1.2
     - x 23.0
   * - North
     - M5
     - ``scan_in``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``core_clk``,
       ``core_rst_n``, ``scan_out``, in that order
     - 37
     - x 56.8
     - x 90.9

The east pins are spread evenly over the edge, from 8 um above the south
corner to 8 um below the north one, so the data and seal records no longer
sit only beside the centre band. The ingest pins moved north of the seal
queue, which now lies in the block's south-west corner. ``make
compact-release-compare`` holds release 3.0's abstract against release 1.3's
and fails if a pin is added, removed, moved to another layer or edge, or if
the east groups leave their order, and ``make compact-release-compare-bad``
shows it failing on an ingest pin moved to the east edge. It lists the moves
by group: the east groups moved by -19.2 to +3.0 um, the ingest pins by -16.2
to +44.0 um, the north pins by up to -12.9 um.

The width is again 0.012 um above a multiple of the 0.048 um M5 pitch, so the
section Placing the block holds as it stands: an ``FN`` copy goes at x =
0.012 um plus a multiple of 0.048 um. ``make orientation-check`` on release
3.0's LEF placed the ``FN`` copy at x = 350.028 um and found all 1,908 signal
pins of both copies on their tracks and edges.

The Liberty models are new in every arc, because the netlist is laid out
anew. ``make compact-port-compare`` lists the flat timing of each interface in
releases 1.3 and 3.0. At SS the largest moves are:

.. list-table::
   :header-rows: 1

   * - Port
     - Release 1.3 at SS
     - Release 3.0 at SS
   * - ``s_axil_`` readies, ``bvalid``, ``rvalid`` clock-to-output
     - 411 to 458 ps
     - 510 to 576 ps
   * - ``s_axil_rdata`` clock-to-output
     - 399 to 470 ps
     - 456 to 612 ps
   * - ``s_axil_arvalid``, ``s_axil_awvalid`` setup
     - -9 to +11 ps
     - +120 to +154 ps
   * - ``m_parN_data`` clock-to-output
     - 388 to 600 ps
     - 389 to 522 ps
   * - ``m_data_valid``, ``m_seal_valid``, ``m_credit_enable`` clock-to-output
     - 464 to 536 ps
     - 418 to 492 ps

The AXI4-Lite outputs leave up to 145 ps later than in release 1.3. They still
keep the block's side of the 2 ns ``cfg_clk`` period with 1.0 ns outside it:
the latest, ``s_axil_rdata`` at 612 ps at SS, leaves 388 ps, and sign-off met
every port budget at both corners. Their cause was not traced further. The
latest east output, on ``m_parN_data``, leaves 79 ps earlier. No arc was held
to release 1.3's value.

Power of release 3.0
~~~~~~~~~~~~~~~~~~~~

Sign-off computes release 3.0's power at TT with the bench's workload:
82.08 mW, of which 19.19 mW are the standard cells, 25.69 mW the macros'
Liberty power and 37.2 mW the specification's figures for the macros (8 times
4.5 mW and 1.2 mW), so the macros are counted twice as in every release and
the IR drop is conservative. ``make compact-power`` computes every instance's
power at SS, TT and FF with sign-off's activity and parasitics of each corner,
and its TT figures equal sign-off's.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Block to budget
   * - SS, 0.63 V, 100 C
     - 15.4 mW
     - 37.2 mW
     - 52.6 mW
   * - TT, 0.7 V, 25 C
     - 19.2 mW
     - 37.2 mW
     - 56.4 mW
   * - FF, 0.77 V, 0 C
     - 24.6 mW
     - 37.2 mW
     - 61.8 mW

Leakage at SS is 64.3 uW in the 2,619 LVT cells and 69.3 uW in the 37,934 RVT
cells, and 6.1 and 5.2 uW at TT. No SLVT cell is used.

The block's own static drop, computed by sign-off at 82.08 mW with every M7
strap held at the supply, is 0.76% on ``VDD`` (5.32 mV) and 0.72% on ``VSS``
(5.04 mV), both at the seal-queue macro in the south-west corner. Your grid,
bumps and V7 vias may therefore take 1.24% (8.7 mV) on ``VDD`` and 1.28%
(9.0 mV) on ``VSS`` at TT, 0.7 V, within the 2% limit. Run your M8 straps
across the block's 24 M7 straps of each rail with vias at every crossing.

Hold margin of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every hold check inside release 3.0 meets with at least 7.58 ps at FF (run
``signoff-13``). The layout repairs hold to 12 ps on its own extraction, which
reads hold at FF 2.6 to 5.7 ps above sign-off's on the worst ends, so flat
timing at the top may read about 6 ps worse and still meet. The conditions of
the section Hold margin for flat timing apply.

Spares of release 3.0
~~~~~~~~~~~~~~~~~~~~~

The 18 clusters are named by their region as in release 1.2 (``C1`` to
``C4``, ``E1`` to ``E4``, ``U0A`` to ``U3B``, ``W1`` to ``W3``) and hold
the same mix, so the section Fixes in metal applies with their own names and
places, which ``build/compact/pnr/results/spare_clusters.txt`` lists.
Every register lies within 40 um of a cluster with the whole mix (worst
37.77 um, ``make compact-spares-reach``).

Fixes in metal
--------------

From release 1.2 on, a fix of a few gates can be made without changing the
chip's base layers, using the spare cells and nothing else. Every cell and
every fill and tap cell stays where it is, and the fix changes only wires and
vias. It may change M1 outside the cells' own shapes, V1 and M2 to V6 and
M7, the block's top signal layer. V0 and the layers below it belong to the
base layers, and M7's supply straps and M8 and M9 must not change.

A fix takes a spare of the cluster nearest the logic it changes. Within
40 um of every register lies a cluster with the whole mix (block
specification, section Spare cells). To use a spare, you cut each input that
the fix uses from its tie net, route the input and the output to the logic,
and leave the tie cell in place to hold the rest. A spare flop that a fix
takes into use must also be joined to the clock tree of its domain and
linked into a scan chain of that clock, and the chain file traced again.

.. list-table::
   :header-rows: 1

   * - Region
     - Clusters
   * - West band (ingest, sequencer, free list, configuration, AXI4-Lite)
     - ``W1`` to ``W4``
   * - Centre band
     - ``C1`` to ``C6``
   * - Engine 0's and engine 2's channels
     - ``U0A``, ``U0B``, ``U2A``, ``U2B``
   * - Engine 1's and engine 3's channels
     - ``U1A`` to ``U1C``, ``U3A`` to ``U3C``
   * - East band
     - ``E1`` to ``E5``

Every cluster holds two each of ``INVx1``, ``NAND2x1``, ``NOR2x1``,
``OR2x2`` and ``SDFHx1``, and one each of ``INVx4``, ``BUFx2``, ``BUFx4``,
``AND2x2``, ``AND3x1``, ``OR3x1``, ``AOI21x1``, ``OAI21x1``, ``AO21x1``,
``AO22x1``, ``AOI22x1``, ``XOR2x2``, ``XNOR2x2``, ``FAx1``, ``HAxp5``,
``TIEHIx1`` and ``TIELOx1``, all RVT. The spares are named
``spare_CLUSTER_CELL_N`` and their tie cells ``spare_CLUSTER_hold_N``, and
``build/spares/pnr/reports/spares_changes.rpt`` lists each with its place.
The spares and tie cells are ``dont_touch`` in the routed database, so a
repair step run on it leaves them alone.

Pins
----

Signal pins are 24 nm wide and reach 84 nm into the outline, on M4 at the
west and east edges and on M5 at the north edge. No pin is on the south edge.
The positions below are the pins' centres, in um from the south-west corner.
The LEF gives every pin exactly.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - From
     - To
   * - West
     - M4
     - ``s_axis_``, in two groups south and north of the seal-queue macro
     - 260
     - y 1.4
     - y 210.8
   * - East
     - M4
     - ``m_par0_``
     - 288
     - y 6.2
     - y 45.5
   * - East
     - M4
     - ``m_par1_``
     - 288
     - y 45.7
     - y 85.0
   * - East
     - M4
     - ``m_data_``
     - 288
     - y 85.1
     - y 119.1
   * - East
     - M4
     - ``m_credit_enable``
     - 1
     - y 119.2
     - y 119.2
   * - East
     - M4
     - ``m_seal_``
     - 66
     - y 119.4
     - y 127.1
   * - East
     - M4
     - ``m_par2_``
     - 288
     - y 127.2
     - y 166.6
   * - East
     - M4
     - ``m_par3_``
     - 288
     - y 166.7
     - y 206.1
   * - North
     - M5
     - ``s_axil_``
     - 106
     - x 1.2
     - x 30.9
   * - North
     - M5
     - ``scan_in``, ``cfg_clk``, ``cfg_rst_n``, ``scan_en``, ``core_clk``,
       ``core_rst_n``, ``scan_out``, in that order
     - 37
     - x 64.9
     - x 103.8

Placing the block
-----------------

The chip holds two instances, one behind each port, and each must face its
receive path with its west edge, where the ingest pins are. Every signal pin
lies on a routing track of the kit's grid: the M4 pins at y = 0.012 um plus a
multiple of 0.048 um, and the M5 pins at x = 0.012 um plus a multiple of 0.048
um, counted from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Ingest pins
     - Origin, so that the pins stay on the chip's tracks
     - Use
   * - ``N`` (R0), as signed off
     - West
     - x and y multiples of 0.048 um
     - A receive path to the west of the block
   * - ``FN`` (mirrored in x)
     - East
     - x = 0.012 um plus a multiple of 0.048 um, y a multiple of 0.048 um
     - A receive path to the east of the block

A mirrored copy is allowed. It swaps the west and east edges, so the ingest
pins face east and the write-buffer ports west, each edge keeping its pins'
order from south to north, and it reverses the order of the north pins from
west to east. Because the block is 276.3 um wide, which is not a multiple of
the M5 pitch, the mirrored copy's north pins fall 0.012 um off the tracks of
an origin that suits ``N``, which is why its origin differs (OpenROAD's
``place_macro`` snaps a macro to the tracks). Timing, IR drop and the rules
checked by sign-off do not depend on the orientation, because a mirrored
layout has the same wires. The orientations ``S`` and ``FS`` would put the
AXI4-Lite, clock, reset and scan pins on the south edge, away from the chip's
control side, and were not considered.

Sign-off ran on ``N`` alone, so a ``FN`` copy has no layout run of its own.
``make orientation-check`` places two copies of the LEF view on a chip's
track grid with ``place_macro``, one at ``N`` and one at ``FN``, and checks
each copy's origin against the table above, every signal pin's centre
against the tracks of its layer, and the edge that each group of pins faces.
``place_macro`` put the ``FN`` copy at x = 350.028 um for 350 um asked, which
the table allows, and all 1,908 signal pins of each copy lie on the tracks.
``make orientation-check-bad`` shows the check failing on a ``FN`` origin that
suits ``N`` (141 pins off the tracks) and on a LEF with one ingest pin moved
to the east edge.

Power
-----

The block's grid ends with vertical M7 straps, which are its supply pins. Its
rails and straps below M7 are internal.

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - Width
     - Pitch
     - First strap, left edge
     - Extent in y
   * - ``VDD``
     - 26 on M7
     - 0.544 um
     - 10.8 um
     - x 3.608 um
     - 1.071 to 211.149 um
   * - ``VSS``
     - 26 on M7
     - 0.544 um
     - 10.8 um
     - x 2.808 um
     - 1.071 to 211.149 um

Run the chip's M8 straps across the block and drop V7 vias onto each strap.
The block draws nothing on M8 or M9. The static IR drop limit of 2% for each
rail covers the chip's grid and the block's own grid together, because their
drops add, so your grid must leave room for the block's own drop.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit at TT, 0.7 V
     - The block's own drop
     - Left for the chip's grid, bumps and V7 vias
   * - ``VDD``
     - 2%, 14.0 mV
     - 0.73%, 5.1 mV
     - 1.27%, 8.9 mV
   * - ``VSS``
     - 2%, 14.0 mV
     - 0.69%, 4.8 mV
     - 1.31%, 9.2 mV

The block's figures come from sign-off's static analysis at 81.1 mW (run
``signoff-6``), with every M7 strap held at the supply along its whole length.
They hold where your M8 straps cross every M7 strap of the block with vias at
each crossing. Fewer straps or crossings add drop inside the block, which you
must then count in your share. This power counts the SRAM macros twice, as
the next table shows, so the drop overstates the macros' share and is
conservative. It is still an estimate, because the macros' power is not
characterized (section Estimates).

Sign-off computes the block's power at TT on the routed layout, with the
parasitics that it extracts and the activity of the bench's sustained workload
at 1.0 ns on ``core_clk`` and 2.0 ns on ``cfg_clk`` (run ``power-1``). The
activity comes from a simulation without cell delays, so glitch power is left
out. Sign-off takes each macro's power from its typical Liberty view and then
adds the specification's analysis figure for that macro. The specification
gives those figures as each macro's whole power at full load, so the Liberty
share is counted on top of them.

.. list-table::
   :header-rows: 1

   * - Part
     - Power at TT
   * - Standard cells, with the clock tree and the flops
     - 18.2 mW
   * - SRAM macros from their typical view, 2.82 to 2.90 mW each, almost all
       of it the internal energy of the clock pin
     - 25.7 mW
   * - SRAM macros at the specification's figures, 8 times 4.5 mW and 1.2 mW
     - 37.2 mW
   * - Sign-off's total, at which the IR drop was computed
     - 81.1 mW
   * - The block with its macros at the specification's figures, without the
       Liberty share
     - 55.4 mW

Budget 55.4 mW at TT for each instance of the block. The Liberty models carry
timing alone, and no view of the block carries its power, so your power
analysis must take the block's figure for each corner from the table below.
The standard cells' power at SS and FF was computed by OpenROAD on the same
activity, with each corner's Liberty, the layout flow's parasitics and the
port loads of the functional constraints (run ``power-1``). Sign-off did not
compute it, and the kit's one set of extraction rules serves every corner, so
these two figures are estimates. The same session reads 18.5 mW at TT, 0.3 mW
above sign-off, because the layout flow's extraction differs slightly from
sign-off's own. The SS and FF figures may be high by about as much.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
     - Block
   * - SS, 0.63 V, 100 C
     - 14.8 mW, estimate
     - 37.2 mW
     - 52.0 mW
   * - TT, 0.7 V, 25 C
     - 18.2 mW
     - 37.2 mW
     - 55.4 mW
   * - FF, 0.77 V, 0 C
     - 23.7 mW, estimate
     - 37.2 mW
     - 60.9 mW

The macros' share is the specification's figure at every corner, because the
macros have a typical view alone, so every figure in the Block column is an
estimate. These figures belong to release 1.0, and the later releases change
them by 0.01 mW at most.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off's total at TT
     - Change in the standard cells
     - Budget at TT
   * - 1.0
     - 81.087 mW (``signoff-7``)
     -
     - 55.4 mW
   * - 1.1
     - 81.097 mW (``signoff-9``)
     - +0.01 mW, the ECO's 303 net cells
     - 55.4 mW
   * - 1.2
     - 81.098 mW (``signoff-10``)
     - +0.001 mW, of which the leakage of the 825 spare and tie cells is
       0.09 uW, and the rest the coupling of their wires
     - 55.4 mW
   * - 1.3
     - 81.098 mW (``signoff-11``)
     - Below 0.001 mW, the three spares that the patch uses and its 124 um of
       new wire
     - 55.4 mW

The unused spares' inputs are constant, so they draw leakage alone, and the SS
and FF figures above stay as they are.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``core_clk``
     - 1.0 ns
     - Main clock
   * - ``cfg_clk``
     - 2.0 ns
     - ``core_clk`` divided by 2 in the chip's clock controller, with rising
       edges within 50 ps of those of ``core_clk`` at the pins

The block times the paths between the two domains as one synchronous pair and
has no synchronizer between them. You must define ``cfg_clk`` as a clock
generated from ``core_clk`` at your divider, and deliver the two pins' rising
edges within 50 ps of each other at both corners, either pin first. The block
was signed off with those 50 ps added to the setup and hold uncertainty of
every path between the domains, in both directions and in both modes, so a
larger skew can break hold on those paths although every other check stays
clean. In shift mode both pins carry the same 5 ns clock, under the same
bound.

The block balances the two domains inside, with a chain of buffers at the root
of ``cfg_clk``, so you deliver the two pins, not the block's registers, within
the bound. Do not balance each pin against its own model's
``min_clock_tree_path``: that of ``core_clk`` (177 ps at SS, 114 ps at FF)
belongs to the SRAM clock pins, which lead the registers on purpose, while
``cfg_clk``'s is 284 ps at SS and 162 ps at FF. Check at the top that the two
clocks' arrivals at the block's pins differ by at most 50 ps at both corners.

The models carry the block's clock tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` of each clock pin, and every arc counts from the clock
pin. Time the block with propagated clocks, and balance your tree against its
insertion delay. With ideal clocks the timer takes the tree's delay off every
arc of the model.

Timing models
-------------

Each model is written from the functional constraints without their port
drivers, because your design drives the pins. ``scan_en`` is left free, so that
the models also carry its setup and hold checks for shift mode. Every other arc
is the one of the functional mode, so hold ``scan_en`` at 0 by case analysis in
your functional mode.

The setup and hold arcs include the block's own derates (5% early and late on
cells and nets), because they stand for paths inside the block. The
clock-to-output arcs carry no derate, so derate the block's delays as those of
any cell, but apply no derate to its setup and hold checks. No arc carries clock
uncertainty.
The ``minimum_period`` of ``core_clk`` is the block's own
register-to-register limit and includes its sign-off derates (5% on cells and
nets, 10% on the SRAM macros) and its setup uncertainty of 30 ps.

Some pins have no arc, because the block never reads or changes them. The
inputs ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]`` and
``s_axil_wdata[31:20]`` have no setup check, and the outputs
``s_axil_bresp[0]`` and ``s_axil_rresp[0]`` are always 0 and have no
clock-to-output arc.

Hold margin for flat timing
---------------------------

Every hold check inside the block meets with at least 9.34 ps at FF in
sign-off (run ``signoff-6``). The worst path runs from the AXI4-Lite slave's
request data into the free list and carries the 58 ps of hold uncertainty
between the domains. The worst inside ``core_clk`` has 9.8 ps. The layout
repairs hold to 12 ps on its own extraction, so that flat timing of the block
inside the chip, which sees the chip's clock arrival at the two pins and may
read a few picoseconds worse than the block alone, still finds these paths
met. If your flat timing reads a path inside the block more than 9 ps worse
than the block's own run, or delivers ``core_clk`` and ``cfg_clk`` further
apart than 50 ps, hold can fail inside the block. The hold of the port paths
is in the models' hold arcs and depends on your side of the pins.

Estimates
---------

The SRAM macros have a typical timing view alone, which sign-off uses at every
corner with a 10% derate, and their power at full load is known only as the
specification's analysis figure. These figures rest on them and are
estimates:

- the setup and hold of every path into or out of an SRAM, among them the SRAM
  inputs that meet hold without buffers (design review, R11) and the read
  paths into the engines,
- the 60 ps by which the SRAM clock pins lead their registers, and the
  ``min_clock_tree_path`` of ``core_clk`` in the models, which is that of the
  SRAM clock pins,
- the IR drop above, computed at 81.1 mW with the macros counted twice
  (section Power),
- the block's power at every corner (section Power), whose macro share is the
  specification's figure.

The worst setup path (+70.0 ps at SS, from the sequencer into the seal queue's
occupancy counter) and the worst hold path touch no SRAM.

Port budgets
------------

The block was signed off with these input and output delays (Ardmore-ECS block
specification, section Port budgets). Each counts from
the clock edge at the block's registers, which is the edge at the clock pin
plus the insertion delay of the model. Your logic may take the budget outside
the block, and must not change an input before that edge (a minimum delay
of 0).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``s_axis_``
     - ``core_clk``
     - 450 ps
   * - ``m_data_``, ``m_parN_``, ``m_seal_``, credits included, and
       ``m_credit_enable``
     - ``core_clk``
     - 400 ps
   * - ``s_axil_``
     - ``cfg_clk``
     - 1.0 ns
   * - ``scan_in``, ``scan_out`` and ``scan_en`` in function
     - ``core_clk``, and ``cfg_clk`` for chain 15
     - 40% of the period
   * - Every port in shift
     - as in function
     - 40% of the 5 ns period

Sign-off drove every input with ``BUFx4_ASAP7_75t_L`` and loaded every output
with 5 fF. Every port but ``s_axil_bready`` and ``s_axil_rready`` meets a
flip-flop inside the block with no logic in between.

Resets
------

``core_rst_n`` and ``cfg_rst_n`` are active low and asynchronous at the pins.
Each enters a two-flop synchronizer in its own domain, and no register has an
asynchronous reset, so you may assert and release both at any time. Hold
``core_rst_n`` low for at least 4 ``core_clk`` cycles and ``cfg_rst_n`` for at
least 4 ``cfg_clk`` cycles, with the clock running. The block times each
reset from its pin to the synchronizer's first stage within 1.0 ns and has no
hold check there. What each reset clears is given in the interface
specification (Ardmore-ECS interface, section Resets).

A core reset can come for the block alone, and neither neighbour needs to see
the reset pin:

- The write buffer follows ``m_credit_enable``. It voids its credits when it
  samples it low, and when it samples it high again grants one credit for each
  free entry and then one for each entry that it frees (Ardmore-ECS interface,
  section East ports).
- A reset of the write buffer must also reset the block's core domain, because
  the block would keep credits that the write buffer has voided. Assert
  ``core_rst_n`` no later than the write buffer leaves its own reset, and let
  the write buffer grant nothing after its reset until it has sampled
  ``m_credit_enable`` = 0. In a reset during operation, beats that the block
  presents in between fill entries that the write buffer's reset has freed,
  and each of them was covered by a credit of the old count.
- At power-up, the write buffer must ignore the east ports until ``core_clk``
  edge A + 5 of the block's first core reset, the sixth edge after
  ``core_rst_n`` falls, for example by staying in its own reset that long.
  The block's outputs are undefined until their domain's first reset clears
  its registers (Ardmore-ECS interface, section Resets), and no register has
  an asynchronous reset. In the same way, the AXI4-Lite master must ignore the
  block's AXI4-Lite outputs until ``cfg_clk`` edge A + 5 of the first
  ``cfg_rst_n`` reset.
- A core reset loses every segment whose remap record has not been presented
  by then, on all eight streams: the open segments, and sealed segments whose
  records still wait in the seal queue. Drop the beats that you hold of those
  segments when you sample ``m_credit_enable`` = 0, before software pushes
  their bases to the free list again. Sequence numbers and every stream's
  segment index start again at 0, so records after the reset reuse logical
  segment numbers.
- The receive path marks every header beat with ``s_axis_tuser`` = 1 and keeps
  sending through the reset. The block drops the rest of an interrupted write
  up to the next marked header, so the interrupted write is lost and every
  later write is kept.

Scan
----

Every flop of the block is a scan flop in one of 16 chains. Chains 0 to 14
hold the ``core_clk`` flops (605 or 606 each in the current layout) and chain
15 holds the 91 ``cfg_clk`` flops. Chain N runs from ``scan_in[N]`` to
``scan_out[N]``, and the chain file lists its flops in shift order. Each scan
flop has an inverted output, so every flop inverts the bit that it passes on.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Clocks
   * - Function
     - 0
     - ``core_clk`` at 1.0 ns, ``cfg_clk`` at 2.0 ns
   * - Shift
     - 1
     - Both pins at 5 ns, one clock

While ``scan_en`` is 1 the block's clock gates pass the clock and the SRAM
macros are disabled. ``scan_en`` is buffered as a tree inside the block.

What the views leave out
------------------------

- The SRAM macros (``fakeram7_256x256`` and ``fakeram_256x64``) have no layout
  in the kit, so they are empty cells in the GDS. DRC and LVS of the chip do not
  see inside them.
- The SRAM macros have a typical timing view alone, which the block uses at
  both corners with a 10% derate. Figures on paths through the macros are
  estimates.
- The models carry timing alone, with no power, and no other view carries
  the block's power. Section Power gives the figure to use at each corner.
  The models' ``area`` is that of the block's cells and macros, not of its
  outline, which the LEF gives.
- The abstract carries no antenna figures. The kit's technology LEF has no
  antenna rules either.
- The netlist leaves out taps, fillers and decaps, and has no supply pins, so
  it does not serve LVS.
- The SPEF comes from the kit's single set of extraction rules, so the FF
  corner uses the same parasitics as SS. It equals the parasitics that
  sign-off extracted, and the models were written from it.
- Nothing is routed over the block below M8.
- The GDS holds no metal fill, and the block's metal density was not
  checked: the design-rule deck that sign-off runs for the kit has no density
  rule. The chip's fill covers the block's area with the rest of the die.
