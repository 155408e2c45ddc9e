compact-1: arrangements of the compact slot at placement and global route
=========================================================================

Release 3.0 puts release 1.3's netlist (``make compact-synth``, 32,379 cells,
equal to ``make metal-synth``'s) into a die of 254.172 by 196.2 um. Five
arrangements were taken through floorplan, placement, clock tree, global route
and the flow's repair on global routes, each in ``build/compact_study/<name>``
(``make compact-study``; arrangements in ``flow_compact/floorplan.tcl``, block
specification section Release 3.0, the compact slot). All five keep the 2 um
halos, the 40% strips in front of the banks' pins and the 50% ends of the
east band, and carry the spare clusters.

.. list-table::
   :header-rows: 1

   * - Arrangement
     - West band, channels, east band
     - Seal queue
     - East pins
     - Banks' read pins
   * - A
     - 26, 33, 26 um
     - centred on the west edge
     - each group over its row or the centre band (release 1.3)
     - at the centre band
   * - B
     - 22, 33, 30 um
     - south-west corner
     - spread evenly
     - at the centre band
   * - C
     - 22, 35, 26 um
     - south-west corner
     - spread evenly
     - at the centre band
   * - D
     - 22, 35, 26 um
     - south-west corner
     - spread evenly
     - at the die's edges
   * - E
     - 22, 35, 26 um
     - south-west corner
     - spread evenly
     - toward the unit's own parity port

First round
-----------

The first round of A to C used release 2.0's flow settings: timing-driven
placement kept the buffers it adds at an early iteration, the east pins kept
5 um from the corners, and global routing kept a quarter of M2 to M7 with a
region adjustment of a tenth on M5 to M7 over each bank meant to give M6 more
room there. After the repair on global routes:

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
   * - Gcell edges over the adjusted capacity
     - 22
     - 812
     - 1
   * - Wire length
     - 701,828 um
     - 790,081 um
     - 717,193 um
   * - Setup and hold in the flow
     - +33.2, +2.84 ps
     - +55.6, -5.84 ps
     - +59.9, -6.42 ps
   * - Repair buffers (``rebuffer``)
     - 4,160
     - 5,540
     - 4,706
   * - Hold buffers
     - 1,072
     - 1,133
     - 1,018

4,706 repair buffers were as many as release 1.0's, and 3,500 of them came
from the timing-driven placement. A trial of C that kept none of those
(``GPL_KEEP_OVERFLOW = 0``) ended at global route with 1,215 and setup still
met (+23.5 ps), so every later run keeps none. C and a trial of D (then new)
left one to three gcell edges one track over, in front of a bank's pins or at
a bank's outer corner, and no trial that moved the pins (5 or 8 um from the
corners) or thinned the channels' ends cleared them. The cause was the region
adjustment: the router's region adjustment takes tracks away in addition to
the layer's, and never gives them back. Read from the router's resource table
on the same database:

.. code-block:: text

   Layer  Original  Derated, quarter alone  Derated, with a tenth over the banks
   M5     1671897   1239297 (25.87%)        1147364 (31.37%)
   M6     1255954    848101 (32.47%)         754370 (39.94%)
   M7     1182005    797836 (32.50%)         717238 (39.32%)

The layer plan therefore keeps a quarter on M2 to M5 and a tenth on M6 and M7
everywhere, since no pin lies on M6 or M7 anywhere (block specification,
section Layer plan).

Second round
------------

All five arrangements with the final settings: no placement buffers kept, east
pins 8 um from the corners, the layer plan above, and a full global route of
up to 100 rounds after repair. Setup and port slack are at SS with scan flops,
clock gates, 5% OCV and the uncertainty in. At placement they are before any
repair, with ``scan_en`` paths (free in the flow's constraints) left out. At
global route they come from the flow's own timing after its repair. Bins are
10 um along each channel and in front of each bank's pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
     - E
   * - Gcell edges over the adjusted capacity
     - 0
     - 1
     - 0
     - 0
     - 0
   * - Wire length
     - 690,425 um
     - 785,653 um
     - 700,799 um
     - 736,842 um
     - 726,444 um
   * - Centre band, mean use and gcells above 80%
     - 51.2%, 17.1%
     - 46.1%, 13.5%
     - 51.7%, 17.1%
     - 44.8%, 13.1%
     - 51.9%, 17.2%
   * - Peak bin, channels and pin fronts, placed
     - 39.1%, 30.2%
     - 25.3%, 9.7%
     - 40.5%, 31.2%
     - 38.7%, 27.3%
     - 42.1%, 32.1%
   * - Placed, endpoints failing before repair
     - 395
     - 573
     - 530
     - 134
     - 72
   * - Setup and hold after repair on global routes
     - +69.4, +0.67 ps
     - +47.9, +2.79 ps
     - +89.6, -0.71 ps
     - +70.4, +2.61 ps
     - +32.0, -1.71 ps
   * - Worst slack of ``m_par*`` and ``s_axis_`` ports after repair
     - +167, +306 ps
     - +213, +163 ps
     - +177, +299 ps
     - +312, +313 ps
     - +215, +314 ps
   * - Repair and hold buffers after repair
     - 1,822 and 991
     - 1,817 and 1,136
     - 1,577 and 937
     - 1,716 and 1,056
     - 1,272 and 949

.. image:: images/compact_study.png
   :alt: Global-route congestion of arrangements A to E, left to right

B's 30 um east band drew cells out of the channels (33.5% in the east band
against about 22% in the others, and 9.7% at the busiest pin front against
about 30%), which lengthened the wires over the banks: the longest wire of the
five, the worst ingest slack and the one overflowed edge. A, C and E keep
at least two engines' read-XOR-write logic at the centre band, where the
banks' read pins face, so the band's cells reach 33 to 37% density and its gcells run at 51 to 52% on
average and 17% above 80% (the red bar across the middle of the pictures). D turns the
rows so that that logic faces the die's edges: the band's cells fall to 22.6%
and its gcells to 44.8% and 13.1% above 80%, the parity ports gain about 100 ps, and placement starts
with 134 failing endpoints against 395 to 573 (E, which turns only the outer
units, has fewer but ends with the least setup). C ends with the most setup
on global routes, 19 ps more than D, and a hold miss of 0.71 ps for the
routed repair; D costs 5% more wire than C.

D was chosen, for the margin it leaves in the centre band, the die's scarcest
routing resource, and at the parity ports, the block's east interface. Its
full passes are run ``compact-2``.

The trials of the first round stay in ``build/compact_study`` (``first/``,
``C_keep0``, ``C_keep0_c30``, ``D_keep0``, ``trial_T1`` to ``trial_T3``); the
study's settings for them (``COMPACT_PIN_CORNER``, ``COMPACT_CENTRE_DENSITY``,
``COMPACT_CHANNEL_END`` and ``GPL_KEEP_OVERFLOW`` in the environment) are read
by ``flow_compact/floorplan.tcl`` and the flow. The second round ran at 2
threads (A, B, C, E) and 4 (D); D's figures equal those of the full pass at
8 threads.
