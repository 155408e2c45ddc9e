synth-1: first full-size synthesis and the engine count
=======================================================

Synthesis of commit ``984c378`` at ``NUM_ENGINES`` = 4, at the SS corner with
LVT and RVT cells, registers kept as written and only flip-flops that have a
scan twin.

Synthesis gave 32,432 cells, 9,169 of them registers, with a cell area of
27,890.8 um2, and its own estimate of the layout (wires, clock tree and
port buffers) met the clock of 1000 ps with no slack to spare. The log line
is quoted in the tools page, section Log excerpts.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
   * - Each engine with its banks
     - about 4,700
   * - Each east port
     - about 620
   * - Sequencer
     - 2,912
   * - Configuration
     - about 2,000
   * - Ingest
     - about 1,450
   * - Free list
     - about 1,130
   * - Seal queue
     - 548
   * - Top level
     - about 2,300

The plan expected about 47,000 cells at four engines. Synthesis gives 32,432,
so each engine is about 1,300 cells below its estimate of 6,000. Four is the
largest engine count the plan accepts and the one nearest 47,000, so
``NUM_ENGINES`` stays at 4. The placed design adds the scan-enable tree, repair
buffers and 7,359 tap cells.

An earlier synthesis of the same RTL with LVT cells alone gave 32,320 cells and
the same area, because LVT and RVT cells have the same footprints. Synthesis
picks RVT wherever timing allows, to save leakage.
