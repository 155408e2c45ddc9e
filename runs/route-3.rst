route-3: scan chains ordered by clock leaf
==========================================

The layout of ``route-2`` held 2,374 hold buffers for 9,176 registers. This
run counted them by the kind of path that each one serves, found that most of
them came from the order of the scan chains, changed that order and laid the
block out again from the same netlist, floorplan and placement. It is the
layout of commit ``338d976``, which ``make signoff`` rebuilt from a clean
checkout byte for byte (run ``signoff-6``).

Hold buffers by class
---------------------

``make hold-classes`` reads the routed DEF with the flow's parasitics at FF,
follows the worst early path through each buffer and names its class from the
path's ends. A buffer that serves several paths counts once, under its worst.
"Near a macro" means within 10 um of any of the nine SRAMs.

.. list-table::
   :header-rows: 1

   * - Class
     - ``route-2``
     - Near a macro
     - ``route-3``
     - Near a macro
   * - Scan shift (flop to the next flop's ``SI``)
     - 1,280
     - 458
     - 72
     - 24
   * - Between ``core_clk`` and ``cfg_clk``
     - 93
     - 71
     - 86
     - 56
   * - SRAM inputs
     - 0
     - 0
     - 0
     - 0
   * - Inputs ``s_axis_``
     - 687
     - 228
     - 676
     - 229
   * - Inputs ``s_axil_``
     - 100
     - 100
     - 100
     - 100
   * - Inputs ``scan_in``, ``scan_en`` and ``m_data_credit``
     - 20
     - 9
     - 24
     - 12
   * - Other paths inside ``core_clk``
     - 194
     - 24
     - 161
     - 14
   * - Total
     - 2,374
     - 890
     - 1,119
     - 435

The chains were stitched by place after global placement, in strips 10 um
wide, before the clock tree existed. The tree builder then clustered the same
flops into leaves of its own, so 5,456 of the 9,160 links joined flops on
different leaves. A link has only a clock-to-output delay and a wire against
the skew between two leaves, 8 ps of hold uncertainty and the repair's margin,
and 1,244 of those links took 1,284 buffers, against 1 of the 3,704 links
inside a leaf. The cause was the order, not the need. The new script
``flow/scan_restitch.tcl`` runs after the clock taps, before the first timing
repair. Each chain keeps its flops and its ports, and its flops are grouped by
the leaf net that clocks them, the leaves in the order in which the chain
first reached them. That leaves 801 links between leaves, of which 70 took
72 buffers. The links grew from 26.0 to 28.1 mm of wire in all.

The other classes come from need. The ingest inputs have a minimum input
delay of 0 at the clock's mean arrival (block specification, section Port
budgets), counted from a register whose early clock arrival does not share
the tree's pessimism credit with the capturing register, so each bit needs
about 40 ps of delay at FF: three buffers. The AXI4-Lite inputs are in the same
position on ``cfg_clk``, and the paths between the domains carry 58 ps of hold
uncertainty.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-2`` (``signoff-5``)
     - ``route-3`` (``signoff-6``)
   * - Setup at SS, sign-off
     - +71.8 ps
     - +70.0 ps
   * - Hold, sign-off, worst of both modes and corners
     - +8.81 ps
     - +9.34 ps
   * - Hold buffers, of them within 10 um of a bank (the flow's count)
     - 2,374, 728
     - 1,119, 302
   * - Global-route overflow after repair
     - 0
     - 0
   * - Share of the die that the router's estimate finds above what detailed
       routing can fill
     - 1.2%
     - 1.2%
   * - Gcells above 80% use, south banks, north banks, channels, centre band
     - 9.6%, 10.1%, 6.9%, 12.3%
     - 8.8%, 10.0%, 6.9%, 12.4%
   * - Detailed-routing violations
     - 0
     - 0
   * - Wire length, sign-off
     - 628,514 um
     - 633,293 um
   * - Standard-cell area, sign-off
     - 6,682 um2
     - 6,655 um2
   * - Placed cells without taps and fill, sign-off
     - 41,506
     - 40,980
   * - Power at TT, sign-off
     - 81.2 mW
     - 81.1 mW

Hold, routing congestion and the cell count improved, and setup fell by
1.8 ps. The worst setup path is the same in both layouts, the sequencer's
``snap_need_one`` and ``work_need_one`` registers into the seal queue's
occupancy counter through a chain of eight AO221 gates. In ``route-2`` it
started at ``work_need_one[0]`` (+71.8 ps) and in ``route-3`` at
``snap_need_one[0]`` (+70.0 ps). With the flow's own extraction the path from
``snap_need_one[0]`` reads +70.78 ps in ``route-2`` and +70.80 ps in
``route-3``, so the two layouts time it alike, and the 1.8 ps lie in sign-off's
extraction of the neighbouring wires, which the new chain links moved. Three
attempts to win the time back were judged and dropped. A post-route repair
aiming at 90 ps of setup, also with its option to move the clocks of late
registers, left sign-off's figure at +70.0 ps, since no sizing or buffering
shortens the gate chain. Repair aiming at 75 or 100 ps of setup after the
tree, or after the tree and on global routes, upsized cells at the east
banks' corners, and global routing then kept one gcell edge one or two tracks
over, which the flow refuses before detailed routing. The layout is kept,
with setup 1.8 ps below ``route-2``.

.. image:: images/routed.png

The whole die of ``route-3``, drawn from its final DEF by
``scripts/routed_pictures.py`` through ``make run-images``. The nine SRAM
macros are outlined, the buses over the banks run on M6 (magenta) and the
supply straps on M7 (yellow). Standard cells are a dim tint, and fill and tap
cells are left out. M2 to M4 are drawn over M5 and M6, so the channels and
bands stand apart from the banks. The white frame marks the crop below.

.. image:: images/routed_crop.png

Engine 3's bank b with its channel, the east band and the top of the centre
band, from the same DEF and script, at 0.09 um a pixel.

Not checked
-----------

- The classes count each buffer once, under the worst path through it. A
  buffer that serves both a shift path and a functional path counts as the
  worse of the two.
- The order of the leaves along a chain is the order of first arrival, not
  an order by clock arrival, so the 801 links between leaves are not chosen
  to go from a late leaf to an early one.
