route-1: clock tree as planned, detailed routing and GDS
========================================================

The first pass from placement to GDS, on the RTL of commit ``ab0ba75`` (the RTL
has not changed since) with the flow of commit ``8121ab9``. Netlist to GDS takes
under 3 minutes on 6 threads: placement 25 s, clock tree 27 s, global route
12 s, detailed route with its repair 18 s, fill and report 10 s, GDS merge 12 s.

Clock tree
----------

The stock tree of ``grt-1`` was built of RVT buffers, with the SRAMs on its
macro tree: insertion delay at SS from 254 to 409 ps, skew 154 ps, and 5,109
hold buffers. The tree is now LVT with a skew bound of 30 ps, and the nine SRAM
clock pins are taken off the clock net before it is built. Each is then hung on
an ungated trunk net of ``core_clk`` through its own line of repeaters, aimed
at 60 ps ahead of the registers that feed it at FF (R11). A chain of 12 buffers
at the root of ``cfg_clk`` brings its 89 registers near ``core_clk``'s mean
arrival. Hold repair buffers only the ends that miss hold.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``grt-1``
     - ``route-1``
   * - Insertion delay at SS
     - 254 to 409 ps
     - 301 to 326 ps
   * - Hold buffers
     - 5,109
     - 1,497 (596 within 10 um of a bank, none on an SRAM input)
   * - SRAM inputs missing hold at FF after the tree, before repair
     - not measured
     - 0 of 2,202 (worst +19 ps on a bank, +8 ps on the seal queue)
   * - Global-route overflow after repair
     - 3 tracks
     - 0

The SRAM clock leads came out at 28 to 58 ps at FF, not 60. The bank clock
pins sit at the banks' outer corners, 70 to 190 um from the nearest trunk net
that is early enough, and each repeater costs about 25 ps. Taps further off
gave 43 to 62 ps, but loaded the trunk enough to spread the feeding registers'
arrivals by 27 ps and left three to five gcell edges over capacity, so they were
dropped. Every SRAM input meets hold without a buffer all the same. Of the
hold buffers, 632 feed the 256 ingest data registers, whose minimum input delay
is 0.

Routing
-------

Detailed routing on M2 to M7 ends with 0 violations, 641,587 um of wire and
398,171 vias. The rows are then filled with 90,766 decap and 25,387 filler
cells. On the final database the router's own check, its design-rule check and
the wiring check find nothing. Two places stayed tight in every trial: the
mouth of engine 3's channel in the centre band, where placement packs the
large buffers of the beat broadcast, and the gcell row along the north edge
above the north banks. Some trials ended global routing with one to five edges
one track over there, so placement should leave room in both.

Timing groups of sign-off
-------------------------

``signoff run --only slack,clocks,electrical,sdc,constrained,exceptions`` on
the final DEF passed all six groups:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Bound
   * - Setup, func, SS / TT / FF
     - +101.7 / +326.5 / +378.7 ps
     - 0
   * - Hold, func, FF / SS / TT
     - +3.6 / +24.8 / +13.7 ps
     - 0
   * - Setup and hold, shift, SS
     - +935.7 / +24.7 ps
     - 0
   * - Clock-pin slew at TT
     - 32.8 ps
     - 60 ps
   * - Port registers from the mean arrival
     - 15.4 ps at most
     - 30 ps
   * - ``core_clk`` / ``cfg_clk`` mean arrival, SS
     - 289.2 / 310.2 ps
     -

The worst hold at FF is +3.6 ps, from ``s_axis_tdata[72]`` into the ingest
register. An earlier trial that repaired to 3 ps on the flow's own extraction
missed sign-off by 0.5 ps, because that extraction reads about 4 ps more hold
slack than sign-off's; the repair after routing now aims at 8 ps. ``cfg_clk``
cannot match ``core_clk`` at both corners with one chain: it is 21 ps late at
SS and 7 ps early at FF.
