signoff-2: whole sign-off run with the figures recorded
=======================================================

``signoff run signoff/ardmore_ecs.toml --record`` on the same layout as
``signoff-1`` (``route-1``), on commit ``5f59e04``'s files with the layout flow
pinned to the 6 threads that built the layout. It took 29 minutes with 10
cores, beside other work. A clean checkout rebuilds the layout with ``make
final`` byte for byte: the final DEF and the synthesized netlist have the same
MD5 sums as those that this run judged.

::

   SIGNOFF PASS ardmore_ecs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed. The figures match ``signoff-1``: setup slack +101.7 ps,
hold slack +3.56 ps, 81.4 mW on the workload run, 0.9873 ingest beats a cycle,
data and parity latencies of 3 and 5 cycles. ``record`` wrote the 16 main
figures to ``runs/signoff.csv`` and compared nothing, as a first recording
does; later runs are held to them.

Clock figures of the ``clocks`` check:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Bound
   * - Port registers from the mean arrival, ``core_clk``, SS / TT / FF
     - 14.5 / 11.9 / 9.6 ps
     - 50 ps
   * - Port registers from the mean arrival, ``cfg_clk``, SS
     - 2.9 ps
     - 100 ps
   * - Mean ``core_clk`` arrival at SS / TT / FF
     - 289 / 219 / 180 ps
     -
   * - Clock-pin slew at TT
     - 32.8 ps
     - 60 ps

The own checks on the same layout (``make own-checks``) pass: the scan shift
through the routed netlist's 16 chains, the reset check on the RTL and the
synthesized netlist, the SLVT share (0%) and the floorplan check. ``make
views`` writes every hand-off view from the final database, and each view's
check passes; the views' netlist reads +91.7 ps of setup at SS and +3.7 ps of
hold at FF with its own SPEF.

Weak points that remain: the hold slack at FF is 3.6 ps, on the ingest data
inputs, and the SRAM clock leads are 28 to 58 ps at FF rather than the planned
60 ps, although every SRAM input meets hold without a buffer.
