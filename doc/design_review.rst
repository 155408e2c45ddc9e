Design review findings
======================

The plan was reviewed against the requirements before design work began
(R1 to R12), and again once the first layout had signed off (R13 to R16). The
changes for R13 to R15 were reviewed in turn (R17 to R20), and testing them
found R21. R22 came from comparing the two simulators, and R23 and R24 from
the collision and write-ordering tests. The review of the 1.2 GHz grade gave
R25 to R27, and that of the compact outline of release 3.0 gave R28 to R33.
Each finding below came with a failing
case, and the plan carries its fix. The last column names the test or run that
covers the finding and says whether it has run. Bench runs are named by their
plusargs (``test=NAME``). Every bench run named below passes on commit
``8528c4c``, in Verilator and in the four-state simulator, and so do the
runs of ``make bench-n2``.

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
     - The ingest paces ``s_axis_tready`` to one beat, headers included,
       every ceil(m / N) cycles, by the stream's geometry as the sequencer
       holds it.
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
       during it. R13 gives the write buffer the means to do so.
     - ``test=resets``: core reset alone with 16 beats outstanding on every
       east port, with a write buffer that follows ``m_credit_enable``.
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
   * - R13
     - After a core reset of the block alone, every east credit count is 0,
       but no port tells the write buffer, so it grants nothing and ingest
       stops after the skid buffer fills. A write buffer that did learn of it
       and granted 16 again while holding 10 beats would let 26 beats into 16
       entries.
     - Serious
     - A registered output ``m_credit_enable``, low from the first edge of a
       core reset to one edge after the last. A credit counts only at an edge
       where it is high. The write buffer voids its credits while it is low and
       then grants its free entries, then one per entry freed.
     - Shown failing on commit ``74ab5f3`` (run ``review2-1``).
       ``test=recovery``: a reset alone with 16 credits held and with 10 beats
       held, and the block and write buffer reset together with the write
       buffer leaving reset from 3 cycles before to 8 after the block.
   * - R14
     - A core reset of the block alone in mid-write leaves the sender holding
       its next data beat, which ingest then parses as a header, so host data
       chooses a stream and a count and lands in another stream's segment with
       correct parity.
     - Serious
     - A header marker ``s_axis_tuser``. Where a header is expected, beats
       without it are dropped up to the next marked beat, counted once a run,
       and not counted when the run starts with the first beat after a core
       reset. The interrupted write is lost.
     - Shown failing on commit ``74ab5f3`` (run ``review2-1``).
       ``test=recovery``: resets in mid-write, between writes and around a
       header, and unmarked beats in normal operation. The reference model's
       tests cover the same rules.
   * - R15
     - The two clocks arrive on separate pins and ``cfg_clk`` comes through the
       chip's divider, but the paths between the domains were timed with the
       pins aligned and 8 ps of hold uncertainty. ``cfg_clk`` 50 ps late
       breaks every ``core_clk`` to ``cfg_clk`` path that meets hold by less
       than 42 ps, at any frequency.
     - Serious
     - A bound of 50 ps between the pins, either way, is an integration
       requirement, and every path between the domains carries it as setup and
       hold uncertainty in both modes, so the flow repairs hold on those paths.
     - Shown failing on the layout of run ``signoff-3``: 185 endpoints missed
       hold at FF by up to 37.7 ps (run ``review2-1``). Sign-off timing on the
       new layout passes with the bound (run ``signoff-4``).
   * - R16
     - A ``tlast`` that disagrees with the header's count could end the write
       at ``tlast`` in one unit and at the count in another, and an early
       ``tlast`` on an odd beat would leave the stream off its sector boundary.
     - Minor
     - None needed. The interface specification already pads an early
       ``tlast`` with zero beats up to the count and drops a late write's
       surplus through ``tlast``, counting one ``TLAST_ERRORS`` each.
     - Run on commit ``74ab5f3`` (run ``review2-1``), where it held.
       ``test=framing``: two sectors with ``tlast`` on data beats 15, 16 and
       40, each followed by a write that must start on the next sector
       boundary, and the reference model's tests of the same cases.
   * - R17
     - A port ready is registered, so one launched high at edge A + 1 still
       completes a transfer at edge A + 2, the first edge that cleared the
       domain. A header accepted there was lost with no sign, and an
       AXI4-Lite access could be accepted at the first core reset edge.
     - Minor
     - The synchronized reset closes the ports at once and reaches the
       registers two edges later, so the last transfer is accepted at
       A + 3, before any register clears. The AXI4-Lite slave closes on the
       core domain's synchronized level as well.
     - An assertion in every bench run that no transfer completes at a port
       while the logic behind it is in reset, with the reset sweeps of
       ``test=resets`` and ``test=recovery``.
   * - R18
     - A write buffer that resets and grants 16 credits while the block,
       reset 20 cycles later, still holds its old 16 lets 20 beats into 16
       entries.
     - Minor
     - ``core_rst_n`` must be asserted no later than the write buffer leaves
       its own reset, and the write buffer grants nothing after its reset
       until it has sampled ``m_credit_enable`` = 0 (Ardmore-ECS
       integration, section Resets).
     - ``test=recovery``: the write buffer leaving its reset from 3 cycles
       before to 8 after the block's.
   * - R19
     - The integration notes said that a core reset loses only the
       interrupted write, but it also loses the open segments of all eight
       streams and every sealed segment whose record still waits in the seal
       queue, and it restarts sequence and segment numbers.
     - Minor
     - The integration notes state what is lost and when the write buffer
       drops those beats.
     - Documentation. ``test=resets`` checks the records and numbers after
       each core reset against the bench's own model.
   * - R20
     - A chip that balances each clock pin against its own model's
       ``min_clock_tree_path`` skews the pins by about 107 ps at SS, because
       that of ``core_clk`` belongs to the early SRAM clock pins, and breaks
       hold between the domains with every check at the top clean.
     - Minor
     - The integration notes say to deliver the pins, not the registers,
       within 50 ps, and to check the two pins' arrivals at the top.
     - Documentation. The models carry both clocks' tree paths, and sign-off
       reads the registers' mean arrivals inside the block.
   * - R21
     - The AXI4-Lite slave launches its ready from a registered valid and
       started the access at the next edge whatever the pins showed. In a
       ``cfg_rst_n`` reset alone the master dropped its valid while the ready
       was out, and the block still carried out the FREE_PUSH.
     - Minor
     - An access starts only when the request valids are high at the edge of
       the ready.
     - ``test=resets``: the master drops its valids in its reset at several
       offsets to the ready, and an access without a handshake must leave no
       trace.
   * - R22
     - The interface specification did not give the edge at which the readies
       rise after a reset. The bench saw the first AXI4-Lite request after a
       core reset taken at edge B + 10 in Verilator and B + 11 in the
       four-state simulator, through a race between its own processes, so a
       master had no edge to rely on.
     - Minor
     - The interface specification gives the launch edge of each ready after
       each reset and both together, exact for the specified clock relation.
       The bench orders its processes at an edge, so both simulators agree.
     - ``test=resets`` with a request waiting across each reset. Every run
       asserts the edge at each reset.
   * - R23
     - A ``STREAM_GEOMETRY`` write one core cycle before its stream's segment
       opens: the interface specification said the opening segment takes the
       new k and m, but the sequencer reads a registered copy of the geometry,
       so the segment kept the old ones (``test=collisions``, write one cycle
       before the open).
     - Minor, as no port shows the cycle in which a write lands
     - The interface specification gives the design's behaviour: a segment
       that opens at ``core_clk`` edge H + 2 or earlier, H being the write's
       handshake edge, keeps the old geometry, and every open after the
       write's response takes the new one.
     - ``test=collisions``: each write swept a core cycle at a time across an
       open, with a cover for each collision.
   * - R24
     - A master that holds ``s_axil_wvalid`` until it sees
       ``s_axil_awready`` never completes its write, because the slave raises
       both readies only once both valids are present. The interface
       specification did not say so.
     - Minor, as the AXI protocol forbids such a master
     - The interface specification states the slave's dependency and the
       protocol's rule that a master never waits for one ready before raising
       the other valid.
     - ``test=axi_order``: W behind AW and AW behind W by 1 to 4 cycles, and
       masters that hold one valid for 24 cycles.
   * - R25
     - At 45% and 40% of the 1.2 GHz period, the grade's constraints would
       declare 375 ps and 333 ps outside the block where the unchanged receive
       path and write buffer take 450 ps and 400 ps, so the block could sign
       off while the chip misses both edges by about 70 ps; AXI4-Lite at 50% of
       1.666 ns would miss its 1.0 ns by 167 ps.
     - Serious
     - The grade's limits keep the budgets outside the block in ps, as at
       1.0 GHz: 383, 433 and 666 ps are left inside.
     - Sign-off's constraint check of release 2.0 holds every port's declared
       delay to those figures (run ``signoff-12``, passed).
   * - R26
     - A register added on the reset synchronizers' or the read mux's paths
       to meet 1.2 GHz would move the ready edges after each reset, the bank
       enables held clear after a core reset, or ``resp_data`` changing only
       in the cycle after ``perform``, which the bench checks at exact cycles.
     - Serious
     - Those paths close by restructuring, threshold voltage and sizing alone.
     - ``make grade-bench``: the unchanged bench on the grade's RTL at 4 and 2
       engines (run ``release-2.0``, passed).
   * - R27
     - Paths between the clocks were taken to lose the ``cfg_clk`` period's
       difference (333 ps) at 1.2 GHz, but they launch on ``core_clk`` and are
       timed over one core period, so they lose 167 ps.
     - Minor
     - The work list takes each endpoint's threshold from its clocks and
       budget.
     - The trial netlist's list of failing endpoints by class (run
       ``grade-1``).
   * - R28
     - The 52% utilization rule cannot hold in the compact slot: 23,046 um2 of
       macros and about 6,650 um2 of cells in a core of at most 49,033 um2
       give at least 60.6%, and the floorplan check accepted 50 to 56%, 30 um
       side bands and 40 um channels.
     - Serious
     - 52% set the outline of releases 1.0 to 2.0; release 3.0's outline is
       the slot's. The floorplan check takes its utilization window, band and
       channel widths and die from each level's flow folder.
     - The floorplan check on both levels' placed designs (CI), and
       ``make compact-floorplan-check-bad``: release 1.0's placement fails
       with release 3.0's targets and release 3.0's with release 1.0's.
   * - R29
     - An area ceiling of 50,000 um2 at 1.25 to 1.35 allows widths from 250
       to 260 um, but only one width fits the chip's slot, and the west
       budget assumes that the receive path abuts.
     - Serious
     - The slot is given as 254.172 by 196.2 um, and the locked goal on
       ``die_area_um2`` is the window 49,865 to 49,872.
     - Sign-off's goals check, and the floorplan check holding the die's
       width and height.
   * - R30
     - East port registers next to their pins do not fit a 26 um band: in
       release 1.3 a third of them lay outside the 30.1 um band, and holding
       all of them inside it overflowed global routing by 9,546 tracks (run
       ``route-2``).
     - Serious
     - The plan drops "next to their pins", derives the east band from a
       track count of pins, registers and the turning parity buses, and holds
       port slack by interface.
     - Global route of the chosen arrangement with no overflow, and
       ``make compact-port-compare``: port timing by interface against
       release 1.3's.
   * - R31
     - A mirrored copy keeps its north pins on the chip's tracks only because
       the width is 0.012 um above a multiple of the 0.048 um pitch; a slot
       of 254.16 um would not.
     - Minor
     - The slot's width is 254.172 um.
     - The orientation check on release 3.0's views.
   * - R32
     - An average channel density cannot fail: the same cells in 33 um
       channels average about 20%, while placement packed 48 to 62% within
       8 um of bank b's pins (run ``place-0``).
     - Minor
     - Cell density is held in bins of 10 um along each channel and in front
       of each bank's pins.
     - The floorplan check's peak bin density, and
       ``make compact-floorplan-check-bad``, whose placement with 400 cells
       packed in front of a bank's pins fails it.
   * - R33
     - Review numbers collide: the plan's review of the compact outline and
       of the 1.2 GHz grade numbered findings that this table already used.
     - Minor
     - This table numbers them after its last row: the grade's as R25 to
       R27, the compact outline's as R28 to R33.
     - This table.
