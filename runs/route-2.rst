route-2: the layout of the revised RTL
======================================

The RTL of the second review (commits ``aafcbfb``, ``36b526d`` and
``c1acd33``: header marker, credit enable, ports that close before a reset
clears the registers, AXI4-Lite accesses only at a handshake) adds 12
registers and a few gates, 32,687 cells after synthesis against 32,423. The
constraints now carry 50 ps of pin skew between the clocks (R15), and hold on
extracted routes is repaired to 12 ps instead of 8. The floorplan, grid and
clock tree scripts are those of ``route-1``.

Congestion at the east banks
----------------------------

The layout of commit ``36b526d`` routed without overflow, but the one of
``c1acd33`` stopped before detailed routing, because one gcell edge stayed
one track over after repair::

    violation type: Horizontal congestion
        srcs: net:_03435_ net:_03440_ net:_03476_ net:_03482_ net:net5230 net:net5244 net:net5246
        comment: capacity:6 usage:7 congestion:1
        bbox = (211.4700, 208.0500) - (212.0400, 208.6200) on Layer -

The edge lies at the north-west corner of engine 3's bank b, where the
channel's wires leave for the east band on M6, the only horizontal layer over
a bank. Bank b of each east unit carries both parity buses of its row (572
wires over 84 um). The outer 11 um of engine 3's channel held cells at 25%
density, against 16% in the layout that routed and 10% in engine 2's channel,
and a third of the 1,500 port registers lay outside the east band: engine 2's
in engine 3's channel, the seal port's in the centre band. Four fixes were
judged at global routing:

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow after the first route
     - Overflow after repair
     - Setup at global route
   * - None (commit ``c1acd33``)
     - 1 edge
     - 1 edge
     - +44.7 ps
   * - 15% density over the outer 10 um of every channel
     - 23 edges
     - 1 edge, at bank b of engine 1
     - +49.8 ps
   * - M5 to M7 over the banks derated by another 10%
     - 160 edges
     - 166 edges
     - +44.1 ps
   * - Every port register held in the east band
     - global routing failed, 9,546 tracks over
     -
     - -41 ps after placement
   * - M6 derated by 15% instead of 25%
     - 0
     - 0
     - +44.5 ps

A region adjustment takes capacity away on top of the layer's own, so it
cannot give the banks more room, and the east band is too narrow to hold
every port register with the buses turning into it. The last change is kept
(``flow/fastroute.tcl``). Over a bank no cell pin or via needs the reserved
tracks, and M6 is 26% used over the whole die. The router's
estimate warns that 1.2% of the die is above what detailed routing can fill,
the tightest spot at the south edge of engine 1's bank b, but detailed
routing ends with 0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route-1``
     - ``route-2``
   * - Setup at SS, sign-off (``func`` and ``shift``)
     - +101.7 ps
     - +71.8 ps
   * - Hold, sign-off, worst of both corners
     - +3.6 ps
     - +8.8 ps
   * - Hold buffers
     - 1,497
     - 2,374 (728 within 10 um of a bank)
   * - Wire length
     - 641,587 um
     - 628,178 um
   * - Detailed-routing violations
     - 0
     - 0

The flow's own timing after routing reads +9.5 ps, on a ``scan_en`` path to
a configuration register that the flow's constraints time at the functional
clock, and that sign-off times only in shift mode, at 5 ns. The hold buffers
grew with the pin skew between the clocks, which adds 50 ps
of hold to the 1,655 endpoints between the domains, and with the margin of
12 ps. The worst functional setup path is the sequencer's loop from the skid
buffer's valid bit to the working shard register, as in ``route-1``.

Routed layout
-------------

.. image:: images/routed.png

The whole die of ``route-2``, drawn from its final DEF by
``scripts/routed_pictures.py`` through ``make pnr-routed-image``. The nine SRAM
macros are outlined, the buses over the banks run on M6 (magenta) and the
supply straps on M7 (yellow). Standard cells are a dim tint, and fill and tap
cells are left out. M2 to M4 are drawn over M5 and M6, so the channels and
bands stand apart from the banks. The white frame marks the crop below.

.. image:: images/routed_crop.png

Engine 3's bank b with its channel, the east band and the top of the centre
band, from the same DEF and script, at 0.09 um a pixel.
