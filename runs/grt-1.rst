grt-1: global routing of the committed RTL
==========================================

``make grt`` after ``ci-1``, on commit ``984c378``: the stock clock tree, the
constraints read again after it, repair at both corners, global routing on M2
to M7.

Global routing ended with 3 tracks of overflow on 3 gcell edges, and no
edge short of tracks (the router's line is quoted in the tools page, section
Log excerpts). The flow's timing report on the global routes::

   global route report_worst_slack
   worst slack max 44.81
   worst slack min 7.25

.. list-table:: Routing use by region (R10)
   :header-rows: 1

   * - Region
     - Mean
     - Share of gcells above 80%
     - By layer
   * - South bank row
     - 54.0%
     - 10.1%
     - M5 71%, M6 51%, M7 40%
   * - North bank row
     - 54.0%
     - 11.1%
     - M5 72%, M6 50%, M7 40%
   * - Channels
     - 46.9%
     - 7.0%
     - M2 52%, M3 54%, M4 55%, M5 39%, M6 41%, M7 41%
   * - Centre band
     - 52.9%
     - 13.6%
     - M2 71%, M3 48%, M4 64%, M5 37%, M6 57%, M7 40%

Use is measured by OpenROAD's own global route of the DEF, which counts the
layers' derating and the supply straps as used, so the M5 figures over the
banks are pessimistic. The centre band and both bank rows stay under 80% on
average, as R10 asks, but 3 gcell edges remain over capacity by one track each,
at the pin edges of the banks, so R10 is not closed yet.

The worst setup path runs from ``scan_en`` to a clock gate's test enable. The
layout constraints time ``scan_en`` at the functional period so that repair
also sees the shift paths, which makes this path stricter than either
sign-off mode. Repair added 5,109 hold buffers, most of them on the banks'
inputs, because the banks are still clocked from the tree builder's macro tree.

.. image:: images/grt_congestion_m6.png
