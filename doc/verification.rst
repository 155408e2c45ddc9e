Verification
============

The design is verified against its specification at three levels: a reference
model with known-answer tests, a self-checking top-level testbench written from
the interface specification apart from the RTL, and the sign-off command's
function checks (bench, coverage and mutants). The bench also replays a case
that the reference model generated, so the model and the bench's own
scoreboard are checked against each other.

Testbench runs
--------------

Every run checks each east beat (address, data and order), each remap record,
the credit rule on every port and the AXI4-Lite responses against the bench's
own model of the block. The bench's write buffer sees only the ports and
follows ``m_credit_enable``, and its source is an AXI4-Stream master that is
never reset, so it holds its beat across a core reset and goes on with its
write. Every run also asserts that no port completes a transfer while the
logic behind it is in reset, and that each ready rises again at exactly the
edge that the interface specification gives in section Resets. Runs are
selected with ``+test=NAME``. Sign-off
runs the first twelve in Verilator. ``make bench`` runs them in Verilator and
``make sim`` in the four-state simulator.

The bench's own builds (``make bench``, ``make bench-n2``, ``make sim`` and
``make sim-n2``) define ``ECS_PROBES``, which adds probes inside the block:
two assertions in every run (see Surviving mutants) and the cover properties of
``test=collisions``. Sign-off builds the bench without the define, because its
runs must see the ports alone and also run on netlists, so ``test=collisions``
runs only in the bench's own builds.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - All eight streams, m up to the engine count, writes of 1 to 8 sectors
       across segment ends, seals, the free list kept refilled, 16 credits a
       port, each sampled by the block 7 to 11 edges after the edge that
       launched its beat. Prints ``FIGURE ingest_beats_per_cycle``.
   * - ``latency``
     - Credits always available. Prints ``FIGURE data_latency_cycles`` and
       ``FIGURE parity_latency_cycles``, the largest seen.
   * - ``geometry``
     - k from 1 to 12 and m from 0 to 4, geometry written while a segment is
       open, and the one-lane case of R3 on two segments of one stream.
   * - ``errors``
     - Malformed headers, ``tlast`` on the header, early and missing ``tlast``,
       also across a segment end.
   * - ``backpressure``
     - An empty free list (R5), a full seal queue, each east port out of
       credit, and the limit of 63 credits.
   * - ``tables``
     - Reset values, every refused access, table switch, ``cfg_rst_n`` alone
       with every stream mid-segment on a programmed table (R7).
   * - ``seals``
     - Over 300 seals at m = 0 with k = 1 and 12 beside streams at m = 4 (R1),
       and over 256 records through the seal queue (R3).
   * - ``resets``
     - Each reset alone and both together in mid-traffic, with an access in
       the first cycle after each; 16 beats outstanding on every port at a
       core reset (R9); resets at their minimum length from each core cycle of
       a refill and of a read (R6); an AXI4-Lite master that drops its valids
       in its own reset at several offsets to the ready (R21); a write and a
       read waiting across each reset and both together at their minimum
       length, with the pin falling in either core cycle of a ``cfg_clk``
       cycle, which prints the edge at which each ready rose (R22).
   * - ``model_case``
     - Replays ``tests/cases/model_case.txt`` from the reference model.
   * - ``recovery``
     - A core reset alone with 16 credits held on every port and with 10
       beats held on ``m_data_``, the block and the write buffer reset
       together with the write buffer leaving reset from 3 cycles before to 8
       after the block (R13, R18), core resets in mid-write, between writes
       and around a header, unmarked beats and ``s_axis_tuser`` on data beats
       (R14).
   * - ``framing``
     - Two sectors with ``tlast`` on data beats 1, 15, 16, 31, 32, 33 and 40,
       each followed by a write that must start on the next sector boundary
       (R16).
   * - ``axi_order``
     - AXI4-Lite writes whose W follows AW by 1 to 4 ``cfg_clk`` cycles, whose
       AW follows W by 1 to 4, and whose master holds one valid until the
       other channel's ready, each with ``s_axil_bready`` raised before
       ``s_axil_bvalid`` and 0, 1, 3 and 6 cycles after it. Each shape makes a
       refill, whose ``FREE_COUNT`` and base are checked, and one of a
       geometry write, a refused geometry write, a coefficient write, a
       select write and a write with partial strobes, each read back. A held
       valid is raised after 24 cycles (``+hold_limit=N``, 0 for never).
   * - ``collisions``
     - Bench builds only. A ``FREE_PUSH``, a ``TABLE_SELECT`` write and a
       ``STREAM_GEOMETRY`` write, each swept a core cycle at a time from 6
       cycles after to 8 cycles before a segment open of stream 3, and refills
       with one base left, into a full list and into an empty list with a beat
       waiting. The run prints its cover counts and fails on a cover never
       hit.
   * - ``r2``, ``r4``, ``recovery``, ``framing``
     - ``make bench-n2``, at ``NUM_ENGINES`` = 2: parity credits withheld and
       returned slowly at m = 4 (R2), latency and pacing at m = 3 from a
       source that never pauses (R4), and the two runs above. Write B of the
       recovery run's header cases is given m = 2 there, because it must take
       a beat every cycle.

The bench's processes meet at clock edges in a fixed order, so both
simulators give the same values on every port at every edge. The two monitors
and the register server wait for every other process that the edge woke
(``#0``) before they read the bench's queues and flags. The AXI4-Lite master
and the refills draw from random sequences of their own, and no call takes
two random draws as arguments, because the order in which arguments are
evaluated is not defined.

Release 1.1
-----------

Release 1.1's bench is release 1.0's with the patch in ``eco/``, applied to
the copy in ``build/eco/src`` by ``make eco-src``. The patch gives the bench's
register model the clear rule of the interface specification (section
Clearing the error counters): a full-strobe write to either counter sets the
model's count to 0 at the handshake edge H, before the beat accepted at H is
counted, and partial strobes are refused. Release 1.0's ``tables`` run now
expects OKAY for its full-strobe writes to both counters, and refused writes
with partial strobes take their place. Every other run is unchanged. The
reference model clears on a full-strobe write as well, with five more
known-answer tests.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``error_clear``
     - A clear of each counter at 0 (with any data), in mid-count while the
       other keeps its count, and with each of the 15 partial strobe patterns.
       Each of five errors (bad count, ``tlast`` on the header, an unmarked
       beat, early and missing ``tlast``) is accepted one cycle at a time from
       edge H - 4 to H + 4 of a clear, and the counter must read 0 up to H - 1
       and 1 from H on. ``HDR_ERRORS`` is driven to 65,535 and cleared with a
       bad count at H, which must leave 1. A clear is the first access after
       each reset alone and both together, waiting at the pins during the
       reset or made after new errors.
   * - ``error_saturation``
     - Bench lists only. ``error_clear`` with both counters driven to 65,535,
       about a million cycles: a missing ``tlast`` at H of a clear of
       ``TLAST_ERRORS`` leaves 1, and a header with ``tlast`` at H - 1 of a
       clear of ``HDR_ERRORS`` leaves 0.
   * - ``errors_and_clear``
     - ``error_clear`` followed by ``errors``, one run, because sign-off takes
       twelve runs at most. Sign-off runs it in place of ``errors``.

A clear meeting an error at one edge is a cover property on the ports for each
kind of error, and one for each counter at 65,535. The bench also counts the
meetings itself and fails the run where a count stays 0, since Verilator's
sign-off build ignores cover statements. Both simulators give the same counts:

.. list-table::
   :header-rows: 1

   * - Meeting at the clear's edge
     - ``error_saturation``, both simulators
   * - Bad count, ``tlast`` on the header, unmarked beat
     - 3, 1, 1
   * - Early ``tlast``, missing ``tlast``
     - 1, 2
   * - ``HDR_ERRORS`` and ``TLAST_ERRORS`` at 65,535
     - 1, 1

In the bench's builds, release 1.1's 15 runs at four engines and
``r2``, ``r4``, ``recovery``, ``framing``, ``error_clear`` and
``error_saturation`` at two engines pass in Verilator and in the four-state
simulator, and so do the start-state runs of ``resets``. ``error_clear`` takes
0.5 s and ``error_saturation`` 11 s in Verilator. Sign-off's bench, coverage
and mutant checks pass on the patched RTL with ``errors_and_clear`` (run
``release-1.1``): 98.4% of lines and 98.4% of branches, and mutants 29 of 30
and 19 of 20, with the survivors 23 and 105 of release 1.0 (section Surviving
mutants). No mutant of that draw falls in the clear's logic.

Two further draws of sign-off's mutant check on the patched RTL (``--seed 2``
and ``--seed 3``) left four survivors in logic that release 1.1 does not
change, each a gap of release 1.0's bench as well. Release 1.1's bench patch
closes them with checks at the ports, and both draws then leave none:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Check added, in runs that sign-off runs
   * - AXI4-Lite slave's idle term without its access states (seed 2, 8)
     - A monitor in every run fails when a ready is high between an access's
       request and its response. ``axi_order`` adds eight overlapping pairs,
       a write then a read and a read then a write, with the first response
       held 0 to 6 cycles while the second request waits at the pins.
   * - Parity port 2's 63-credit limit (seed 2, 13)
     - ``backpressure`` grants every east port 200 credits with its receiver
       holding every beat, and exactly 63 beats or records must leave each.
   * - The seal queue's buffer demand (seed 3, 15)
     - ``seals`` holds records back until six wait beyond the seal credits,
       then grants one seal credit every 2, 5 and 8 cycles.
   * - One coefficient byte's write enable (seed 3, 22)
     - ``tables`` writes every coefficient of the table that is not selected
       with distinct values and reads back all 96 of both tables, with each
       table selected in turn.

The new run was seen to fail in scratch copies: on release 1.0's RTL (41
errors, such as a full-strobe write to ``HDR_ERRORS`` answered with SLVERR and
a counter not cleared), with the clear moved to edge H + 2, and with an error
at the clear's own edge lost (12 errors each, among them every kind at H and
both saturated meetings), and with the sweep changed so that no beat is
accepted at H (every kind never accepted at H and every meeting never
reached).

Release 1.3
-----------

Release 1.3's bench is release 1.1's with the patch in ``metal/``, applied
after release 1.1's to the copy in ``build/metal/src`` by ``make
metal-src``. The bench's register model sets ``STATUS[3]`` while it holds
fewer than 8 bases, so every ``STATUS`` check of every run now expects the bit,
and the first read after a core reset must return 0xA. The reference model
gains the bit and five known-answer tests, at every count from 0 to 32 and
across the threshold both ways.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``free_low``
     - ``STATUS`` first after a core reset. A walk through 0, 7, 8, 32, 8, 7
       and 0 bases and then from 10 down to 5 and back, one base at a time,
       which crosses 8 downward by segment opens and upward by pushes, with
       ``FREE_COUNT`` and ``STATUS`` checked at each step. All eight streams
       open from 9 bases (``STATUS`` exactly 0xFF18). A sweep of the opening
       beat from 6 cycles before to 6 cycles after a read's handshake, taking
       the count from 8 to 7, where ``STATUS[3:1]`` must agree with the
       ``FREE_COUNT`` read at the same distance and the count must change
       exactly once across the sweep. A push and a read pending together,
       taking the count from 7 to 8, where the read is served next.
   * - ``tables_and_free_low``
     - ``tables`` followed by ``free_low``, one run, since sign-off takes
       twelve runs at most. Sign-off runs it in place of ``tables``.

A read in the very cycle of a push cannot happen, because the AXI4-Lite port
serves one access at a time, so the push and the read pending together is the
closest case. A read in the cycle of an open is distance 0 of the sweep, and
the bench's probes confirm that it returns the count from before the open.
Each of the ten situations (the read after reset, the counts 0, 7, 8 and 32,
the crossings by an open and by a push, and the reads just before and after an
open and just after a push) is a hit check that fails the run when it is not
reached, because sign-off's build has no probes. The bench's own builds add a
cover property for each, and one for the read in the open's own cycle.

In the bench's builds, release 1.3's 16 runs at four engines and ``r2``,
``r4``, ``recovery``, ``framing``, ``error_clear``, ``error_saturation`` and
``free_low`` at two engines pass in Verilator and in the four-state simulator
(``make metal-bench``, ``make metal-sim``). Sign-off's bench, coverage and mutant checks pass on
the patched RTL (run ``release-1.3``): 98.4% of lines and 98.4% of branches,
and mutants 29 of 30 and 19 of 20, with the survivors 23 and 105 (section
Surviving mutants).

``free_low`` was seen to fail in scratch copies: on release 1.1's RTL, where
bit 3 is always 0 (31 errors, among them 0x2 after a core reset), with the
threshold at 7 (15 errors) or at 9 (19 errors), and with bit 3 taken one cycle
late, which only the sweep catches (1 error). The model's tests fail on the
same three changes of the model.

The sweep checks that ``STATUS`` agrees with ``FREE_COUNT`` at each distance,
which is what the interface specification promises, and not which of the two
counts a read in the open's own cycle returns. A push and an open in one cycle,
which leave the count as it was, are not swept.

Release 2.0
-----------

Release 2.0, the 1.2 GHz grade, keeps release 1.3's function, and its RTL in
``rtl_1g2/`` equals release 1.3's patched RTL file for file. Its bench is
release 1.3's, built from the locked files in release 1.3's copy exactly as
``make metal-src`` builds it. ``make grade-bench`` runs that bench against the
grade's RTL at 0.833 ns: the 16 runs at four engines and the 7 at two engines
pass in Verilator. ``design_1g2.json`` names the same twelve runs for sign-off
as release 1.3's, with the clocks at 0.833 and 1.666 ns.

The bench counts in cycles, so the latencies (3 and 5 cycles) and the
sustained rate (0.988 beats a cycle) are those of release 1.3. Sign-off's
bench, coverage and mutant checks pass on the grade (run ``release-2.0``):
98.4% of lines and 98.4% of branches, and mutants 29 of 30 and 19 of 20. The
survivors are mutants 23 and 105, as in every release, because the RTL is
equal and the draw follows the RTL's text. The reasons why no port sees them
(section Surviving mutants) hold unchanged, since they depend on cycles and
not on the period.

Release 3.0
-----------

Release 3.0, the compact slot, has release 1.3's function and builds from
release 1.3's own patched RTL in ``build/metal/src/rtl``, so its bench is
release 1.3's locked bench in the same copy. ``make compact-bench`` runs it
against that RTL at 1.0 ns: the 16 runs at four engines and the 7 at two
engines pass in Verilator. ``design_compact.json`` names the same twelve runs
for sign-off as release 1.3's.

Sign-off's bench, coverage and mutant checks pass on release 3.0 (run
``signoff-13``): 98.4% of lines and 98.4% of branches, and mutants 29 of 30
and 19 of 20. The survivors are mutants 23 and 105, as in every release,
since the RTL and the draw are release 1.3's, and the reasons why no port sees them (section Surviving mutants) hold
unchanged. The four-state reset run passes on the RTL, the synthesized netlist
and the final netlist, and scan shift passes through all 16 chains of the
final netlist (``make compact-own-checks``).

Resets from other start states
------------------------------

These targets repeat ``test=resets`` from other start states. Each prints a
line per run with its verdict.

.. list-table::
   :header-rows: 1

   * - Target
     - Simulator
     - Start state
   * - ``make bench-reset-random``
     - Verilator, built with ``--x-initial unique --x-assign unique``
     - Every register, SRAM word and uninitialised bench variable drawn from
       ``+verilator+seed+N``, seeds 1 to 5 (``BENCH_RANDOM_SEEDS``)
   * - ``make sim-reset-x``
     - Four-state simulator
     - Every register and SRAM word unknown, seeds 1 to 3 (``SIM_SEEDS``)
   * - ``make sim-reset-random``
     - Four-state simulator
     - Random two-state values in the design, seeds 1 to 3

In each, every reset alone and both together fall at every core cycle of a
refill and of a read at their minimum length, as listed for ``test=resets``,
and a few sectors of traffic and a register check follow.

Results
-------

Every target below was run on commit ``8528c4c``, whose RTL is unchanged
since ``c1acd33``, and passed. The workload gives 0.988 ingest beats a cycle,
and the data and parity latencies are 3 and 5.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Result
     - Simulated time, all runs
   * - ``make bench`` (Verilator)
     - The twelve of sign-off and ``collisions``
     - All pass
     - 2.1 s
   * - ``make sim`` (four-state simulator)
     - The same
     - All pass
     - 9.4 s, building included
   * - ``make bench-n2`` and ``make sim-n2``
     - ``r2``, ``r4``, ``recovery``, ``framing``
     - All pass
     - 0.4 s and 1.8 s
   * - ``make bench-reset-random``
     - ``resets``, seeds 1 to 5
     - All pass
     - 0.5 s a seed
   * - ``make sim-reset-x`` and ``make sim-reset-random``
     - ``resets``, seeds 1 to 3
     - All pass
     - about 1 s a seed

Sign-off runs the first twelve of these in Verilator (``design.json``), and
its bench, coverage and mutant figures for this bench are in the run record
that the README names. Coverage reached 98.4% of lines and 98.4% of branches
against a bar of 90% on commit ``568afde`` (run ``signoff-4``). The three
uncovered branches are in the sequencer. They serve beats that take two
cycles, which only occur when m exceeds ``NUM_ENGINES``, so only the
two-engine bench reaches them.

A probe in a scratch copy of the bench top printed every port at every
``core_clk`` cycle, and the two simulators' traces were identical for all 13
runs of the bench before ``axi_order`` and ``collisions`` were added. The RTL
therefore shows no race between the domains on the bench's aligned clocks.
Before the bench's processes were ordered, the first AXI4-Lite request after a
core reset in ``test=resets`` was taken at edge B + 10 in Verilator and B + 11
in the four-state simulator. The RTL was not the cause. A test woken by a
``core_clk`` edge forked processes that queued five writes, and Verilator ran
them before the monitor's process of that edge while the four-state simulator
ran them after it, so the source started one cycle earlier in Verilator. The
ready-edge cases now print the same edges in both simulators, which are those
of the interface specification:

.. list-table::
   :header-rows: 1

   * - Reset, with a request waiting
     - AXI4-Lite readies launched as 1
     - ``s_axis_tready`` launched as 1
   * - ``core_rst_n`` alone
     - Core edge B + 4 or B + 5, by the phase of the pin
     - Core edge B + 4
   * - ``cfg_rst_n`` alone
     - ``cfg_clk`` edge B + 4
     - Not held by the bench's traffic
   * - Both, pins falling together
     - ``cfg_clk`` edge B + 4 of ``cfg_rst_n``
     - The ``core_clk`` edge after ``cfg_clk`` edge B + 3

In ``test=axi_order`` every write completes once, with its response and
read-back value as the model gives them, whatever the order of AW and W and
the timing of ``s_axil_bready``. The block raises ``s_axil_awready`` and
``s_axil_wready`` together, once it has seen both valids, which the AXI
protocol allows a slave to do, and the interface specification states it. A
master that holds WVALID until AWREADY, or AWVALID until WREADY, breaks the
protocol's own rule and waits for ever. The run's holding master raises the
held valid after 24 cycles, and the write then completes normally.

``test=collisions`` places each write by the core cycle in which the request
is performed, which is the cycle after which the register reads back its new
value (the cycle that ends at edge H + 1), and each open by the cycle in which the segment's first data beat is
issued. Both are taken from probes, because no port shows them. The outcomes
are checked at the ports (responses, ``FREE_COUNT``, ``STATUS`` and the east
beats), except the geometry that a segment latched, which is read inside the
block and then given to the model.

.. list-table::
   :header-rows: 1

   * - Collision
     - Outcome in the interface specification
     - Seen, write cycle minus open cycle from +6 to -8
   * - ``FREE_PUSH`` and an open, one base left
     - Both take effect
     - OKAY and one base after each case, and the pushed base opens the next
       segment
   * - ``FREE_PUSH`` into a full list and an open
     - Refused only if the list held 32 bases after edge H
     - SLVERR from 0 to -8, OKAY from +1 to +6
   * - ``FREE_PUSH`` to an empty list with a beat waiting
     - The beat is issued later with the pushed base
     - As specified, with the open 2 cycles after the push
   * - ``TABLE_SELECT`` write and an open
     - Old select for an open at edge H + 1 or earlier, new from H + 2
     - Old select from +6 to 0, new from -1 on
   * - ``STREAM_GEOMETRY`` write and that stream's open
     - Old k and m for an open at edge H + 2 or earlier, new from H + 3
     - Old geometry from +6 to -1, new from -2 on

The first sweep found the geometry kept one cycle longer than the interface
specification then said (only in the write's own cycle). The sequencer reads
k and m from a copy of the geometry registers that is one cycle behind them,
by design, and no port shows the cycle in which a write lands, so the
specification was corrected to the design's behaviour (design review, R23)
and the check follows it.

The new checks were each seen to fail once:

- The ready-edge assertions, on copies of the RTL in the build folder run with
  ``test=resets`` in the four-state simulator. A copy whose AXI4-Lite slave
  stayed closed one ``cfg_clk`` edge longer after a core reset failed with 14
  errors, and one that did so after ``cfg_rst_n`` failed with 41, all of them
  late readies. A copy whose slave did not wait for the core domain's
  registers failed with early readies, as did a copy whose ingest launched
  ``s_axis_tready`` from edge B + 2. A copy whose ingest held
  ``s_axis_tready`` one edge longer failed with 32 late ones.
- The start-state runs, on a copy of the ingest without the reset of one valid
  bit: it failed ``make sim-reset-x`` on both seeds tried and
  ``make bench-reset-random`` on seed 4 of 5, where the random start set that
  bit.
- ``test=axi_order`` with ``+hold_limit=0``, where the held valid is never
  raised, stops at the bench's watchdog: ``AXI4-Lite write to 010 never
  completed (AW not taken, W not taken)``.
- In ``test=collisions``, the geometry check failed on the RTL against the
  specification's earlier rule, as above. The select and refill checks failed
  on a copy of the RTL with ``TABLE_SELECT`` and the full flag of the free
  list each registered one cycle late (select at -1, refill into a full list
  at +1). With the sweep cut short (``+sweep_last=5``), 15 covers were never
  hit and the run failed.
- The two assertions of the next section fired on their mutants, made by hand
  in a copy of the RTL, in both simulators, and pass on the RTL.

The checks of the second review failed on the design of commit ``74ab5f3``
(run ``review2-1``). A wrapper around the block that held the credit enable
high or one cycle late, held the header marker high, lost or counted credits
against the rules, or padded with non-zero beats made at least one run fail.
The assertion that no port accepts a transfer in reset fired when a wrapper
held a ready one edge longer, and the check that an AXI4-Lite access without a
handshake leaves no trace failed on the RTL of commit ``28652a6`` (79 errors in
``test=resets``).

Surviving mutants
-----------------

Sign-off's mutant check leaves the same two survivors in every release.
Neither changes what the block presents at its ports within the interface
specification, and sign-off's bench sees only the ports, so none of its runs
can catch them. Each breaks a rule of the design, which the bench's own builds
assert through their probes:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Assertion
     - Fails in
   * - The reset of engine 0's E2 valid bit held off
     - The valid bit of the beat in flight survives the first reset edge, so
       the accumulator bank reads that beat's partial sum in the first cycle
       of the reset. The sequencer's issue valid is cleared by the same edge
       and nothing is written, so no output changes.
     - No accumulator bank is enabled from edge A + 5 to edge B + 4 of a core
       reset
     - ``test=resets``
   * - The configuration's response error loaded in every cycle instead of
       only when a request is performed
     - The request fields stay fixed until the next request, and ``cfg_clk``
       samples the response on the second ``core_clk`` edge after the
       request, before a change that the access caused can reach it.
     - The response error and data change only at the edge after a performed
       request
     - ``test=tables`` and ``test=collisions``, and ``test=free_low`` from
       release 1.3

Mutant 105 lies in the configuration unit, which release 1.3 changes, so its
reach to the ports was traced again. The AXI4-Lite slave reads
``resp_error`` once an access, at the ``cfg_clk`` edge H + 2 after the
handshake edge H. The request is performed at ``core_clk`` edge H + 1, so the
slave reads the value loaded there, which the mutant does not change. The
request is not performed at H + 1 only while a reset holds the configuration
unit. A ``cfg_rst_n`` reset then also holds the slave through H + 2, so no
response is given. A core reset of the specified 4 cycles that holds edge
H + 1 still holds H + 2, so both answer SLVERR. Only a ``core_rst_n`` pulse of
a single edge, with the handshake at edge A + 3, shows the mutant (OKAY against
SLVERR for a read after a refused write), and the interface specification
(section Resets) requires 4 cycles. A testbench of the block alone confirmed
this: that pulse showed the difference, and pulses of 4 edges on
``core_rst_n`` at eight offsets and of 1 and 4 ``cfg_clk`` edges on
``cfg_rst_n`` at twelve offsets each did not. With that pulse the block
answers a refused write with OKAY, which is outside the specification as well.
Mutant 23 was traced the same way and no port sees it either, since the extra
cycle of E2 valid enables an accumulator read while E3 valid is already reset.

Not covered
-----------

The following are not tested by any run:

- the same-cycle collisions in sign-off, because ``test=collisions`` needs the
  probes,
- in release 1.0, error counter saturation at 65,535 (release 1.1's
  ``error_clear`` and ``error_saturation`` reach it), and in both releases the
  wrap of the 17-bit index and sequence number (the reference model's tests
  cover it),
- a clear whose response a ``cfg_rst_n`` pulse alone drops, which the
  interface specification lets take effect once or not at all,
- scan behaviour beyond ``scan_en`` pulses during reset; scan shift is checked
  on the placed netlist by its own script,
- an AXI4-Lite write whose AW is taken without its W, because the block raises
  both readies together; the check for it has never been seen to fail,
- the exact edge of ``s_axis_tready`` after ``cfg_rst_n`` alone, where the
  ingest may lack room. The bench checks only that it stays 0 while held.
- the exact edge of an AXI4-Lite ready whose request reached the pins after
  the first launch edge, or while an access was still in progress. Only the
  early side is checked there.
- the order of the bench's processes rests on ``#0``, which both simulators
  as installed run after the other processes of the time step. The identical
  port traces are the evidence, and no target repeats that comparison.
- a fault that only some random values show is found only by the seeds that
  draw them. The copy above was caught by one seed of five.

Own checks on netlists
----------------------

Two short checks of the project's own run in CI after placement, on release
1.0 and on release 3.0 (``make compact-scan-shift`` and
``make compact-reset-x``):

- ``make scan-shift`` shifts a pattern of 0011 and a walking one through all
  16 chains of the placed netlist at once, with ``scan_en`` at 1 and both
  clocks at 5 ns, and compares every ``scan_out`` and every flop in every
  chain with the chain definitions that the flow wrote. Each scan flop
  inverts, so a chain of odd length shows the pattern inverted. A copy with one
  chain cut and one with two flops swapped between chains both fail
  (``make scan-shift-bad``).
- ``make reset-x`` starts the RTL and the synthesized netlist from an unknown
  state, holds both resets for their minimum length and checks, from the first
  cycle in reset on, that no control output (``s_axis_tready``, every east
  ``valid``, ``m_credit_enable``, the AXI4-Lite readies and valids, and ``bresp`` and ``rresp``
  while valid) is unknown, through 300 idle cycles, a register read, a refill
  and a one-sector write. A copy of the ingest with one valid bit's reset
  removed fails (``make reset-x-bad``).

Targets outside sign-off
------------------------

Sign-off measures timing, clock skew at the port registers, insertion delay,
clock-pin slew, IR drop, power and the bench figures itself, so no script of
the project repeats them. The constraints set no slew limit on clock paths, so
no clock-path slew script is needed. The project's own checks cover the targets
that the command does not judge:

.. list-table::
   :header-rows: 1

   * - Target
     - Check
   * - Die, utilization window, aspect ratio, bands and channels of each level,
       peak cell density in 10 um bins along the channels and in front of the
       banks' pins, keep-outs, pin sides and the east pin order, macro
       orientation, chains, routing layers
     - ``make floorplan-check``, and ``make compact-floorplan-check-bad`` on
       three bad inputs
   * - SLVT at most 32% of cells
     - ``make vt-share``
   * - Every scan chain shifts
     - ``make scan-shift``
   * - No control output unknown after reset
     - ``make reset-x``
   * - The block placed at ``N`` or ``FN`` keeps its pins on a chip's tracks and
       its ingest pins on the receive side (integration notes, Placing the
       block)
     - ``make orientation-check``
   * - Release 1.2: every register within 40 um of a cluster with the whole
       spare mix, every spare input held by its cluster's tie cells, at most
       10 on each (block specification, Spare cells)
     - ``make spares-reach``
   * - Release 1.2: the netlist view is release 1.1's with the spares and
       their tie cells added, and nothing else
     - ``make spares-netlist-compare``
   * - Release 1.3: every register within 40 um of a cluster that still
       holds an unused spare of every kind, with the patch's spares counted as
       gone
     - ``make metal-reach``
   * - Release 1.3: the netlist view has release 1.2's instances, and only
       the pins of ``metal/patch.txt`` are on other nets
     - ``make metal-netlist-compare``
   * - Release 1.3: no cell, pin or supply wire changed against release 1.2,
       wires changed only on M1 to M7 and V1 to V6, and at most 3 nets moved
       aside beyond the changed ones
     - ``make metal-routes``

Each was seen to fail on a bad input, as the run records and the sections above
describe; the orientation check fails on the two bad inputs of
``make orientation-check-bad`` (run record ``release-1.0``), the reach check
on a DEF without cluster ``C3`` and one without ``W3``'s full adder (``make
spares-reach-bad``), and the netlist comparison on a renamed spare and on an
old input moved to a tie net (``make spares-netlist-compare-bad``, run record
``spares-1``). On release 1.2, the scan shift and floorplan checks leave the
unused spare flops out of the chain checks by name (``spare_*``), and both
fail on release 1.2 without that pattern. On release 1.3, the reach check fails when
``W3``'s only ``AND3x1`` is taken as well (``make metal-reach-bad``), the
netlist comparison on an old input moved to a patch net and on a patch input
left on its hold net (``make metal-netlist-compare-bad``), and the route
comparison with M2 left out of the allowed layers and with one fill cell moved
(``make metal-routes-bad``, run record ``metal-1``).
