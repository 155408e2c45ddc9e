Design review findings
======================

The plan was reviewed against the requirements before design work began. Each
finding below came with a failing case, and the plan carries its fix. The last
column names the test or run that covers the finding and says whether it has
run. Bench runs are named by their plusargs (``test=NAME``). Every bench run
named below passes on commit ``ab0ba75`` (run ``function-1``), and both runs of
``make bench-n2`` pass.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A segment with m = 0 never writes its seal record, so with k = 1 and
       m = 0 the reserved queue slots run out after 256 seals and ingest stops.
     - Serious
     - The record travels with the segment's last beat and enters the queue at
       the later of the last data beat and the last parity beat.
     - ``test=seals``: over 300 seals at m = 0 (k = 1 and 12) interleaved with
       m = 4 streams.
   * - R2
     - With 2 engines and m = 4, one credit on a parity port lets two beats
       out.
     - Serious at fewer than 4 engines
     - One credit on port e for each slot j < m with j mod NUM_ENGINES = e.
     - ``make bench-n2`` (NUM_ENGINES = 2): m = 4, k = 1 with credits withheld
       and returned slowly, and an assertion on beats outstanding per port.
   * - R3
     - The kit's SRAM models OR a write into the old word, so one lane with
       k = 3, m = 1, g = 1 and data 1, 1, 0 gives parity 1 instead of 0.
     - Serious for verification
     - The project's own models of both SRAMs replace the word, are used in
       every simulation and are named as the macros' models for sign-off.
     - ``test=geometry`` (the k = 3 case and two segments on one stream) and
       ``test=seals`` (over 256 records through the queue).
   * - R4
     - With 2 engines and m = 4, two beats wait in the skid buffer, so the
       latencies become 6 and 8.
     - Minor
     - The ingest paces ``s_axis_tready`` to one beat every ceil(m / N)
       cycles.
     - ``make bench-n2``: latency at m = 3 from a source that never pauses.
   * - R5
     - Two streams seal 20 cycles apart with one base in the free list and both
       take it.
     - Serious
     - A per-stream open bit, and the pop at the first beat of the next
       segment, which waits while the list is empty.
     - ``test=backpressure``: as many bases as segments, eight streams filled
       to their segment ends, then one write that stalls until a refill.
   * - R6
     - A reset of one clock domain alone replays or invents a free-list push.
     - Serious
     - While either reset is active, the receiving side of every handshake
       loads the sender's state, and an access in flight when the core domain
       enters reset ends with SLVERR.
     - ``test=resets``: each reset alone and both together at the minimum
       length, starting in each core cycle of a refill.
   * - R7
     - A coefficient write or a ``cfg_rst_n`` pulse changes the generator
       under open segments.
     - Serious
     - Two tables in the ``core_clk`` domain, a select latched at segment open,
       and SLVERR on a write to the selected table or one in use.
     - ``test=tables``.
   * - R8
     - ``scan_en`` held constant in both modes leaves its paths untimed.
     - Serious
     - Case analysis in ``func`` only. In ``shift`` it is an input with a port
       delay on a buffered tree.
     - The early sign-off run passes constrained in both modes in CI (run
       ``ci-1``). On the routed design, shift-mode setup at SS is +935.7 ps
       and hold +3.6 ps at FF and +24.7 ps at SS, through the ``scan_en`` tree
       of 1,004 buffers (run ``route-1``).
   * - R9
     - A core reset alone with 16 beats outstanding makes the credit counter
       overflow the write buffer.
     - Serious
     - Counters reset to 0, credits are granted again after reset and ignored
       during it.
     - ``test=resets``: core reset alone with 16 beats outstanding on every
       east port.
   * - R10
     - The centre band cannot carry every east-bound bus.
     - Serious
     - Parity buses run east over their own row, the east pins are ordered
       south to north, and the sequencer sends 8 coefficient bits a slot.
     - Global routing in run ``grt-1``: centre band 52.9% and bank rows 54.0%
       on average, with 3 gcell edges over by one track. With the planned clock
       tree (run ``route-1``) global routing ends without overflow and detailed
       routing without violations. The CI floorplan check holds the east pin
       order.
   * - R11
     - SRAM inputs have 3 to 8 ps of hold margin at FF.
     - Serious
     - The banks' clock pins are attached to the register tree about 60 ps
       ahead of the engine registers, and the channels are 40 um wide.
     - The FF hold report after the tree and before repair (run ``route-1``):
       all 2,202 SRAM inputs meet hold, the worst bank input by 19 ps. The
       clock leads reached 28 to 58 ps rather than 60. The routed design has
       1,497 hold buffers, 596 within 10 um of a bank and none on an SRAM
       input, and the channels hold cells at 14 to 19% density.
   * - R12
     - 52% utilization was measured before scan flops, taps and port buffers.
     - Minor
     - The outline is sized from the placed database with scan flops in.
     - The CI floorplan check reads utilization from the placed database:
       51.5% in run ``ci-1``.
