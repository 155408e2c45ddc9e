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
runs the first eleven in Verilator. ``make bench`` runs them in Verilator and
``make sim`` in the four-state simulator.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``workload``
     - All eight streams, m up to the engine count, writes of 1 to 8 sectors
       across segment ends, seals, the free list kept refilled, 16 credits a
       port returned 8 to 12 cycles after each beat. Prints
       ``FIGURE ingest_beats_per_cycle``.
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
   * - ``r2``, ``r4``
     - ``make bench-n2``, at ``NUM_ENGINES`` = 2: parity credits withheld and
       returned slowly at m = 4 (R2), and latency and pacing at m = 3 from a
       source that never pauses (R4).

The bench's processes meet at clock edges in a fixed order, so both
simulators give the same values on every port at every edge. The two monitors
and the register server wait for every other process that the edge woke
(``#0``) before they read the bench's queues and flags. The AXI4-Lite master
and the refills draw from random sequences of their own, and no call takes
two random draws as arguments, because the order in which arguments are
evaluated is not defined.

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

On commit ``568afde`` (run ``signoff-4``) every bench run passes in
Verilator: 0.987 ingest beats a cycle, a data latency of 3 and a parity latency
of 5. The eleven runs take about 2.2 s of simulation together, and all of them
and both two-engine runs also pass in the four-state simulator. Coverage
reaches 98.4% of lines and 98.4% of branches against a bar of 90%. The three
uncovered branches are in the sequencer. They serve beats that take two
cycles, which only occur when m exceeds ``NUM_ENGINES``, so only the
two-engine bench reaches them. The mutant check passes, with the two survivors below again the only ones.

On commit ``5b687e6``, whose RTL is unchanged since ``c1acd33``, with the
bench described here, all eleven runs and both two-engine runs pass in
Verilator (1.7 s for the eleven) and in the four-state simulator (7.8 s).
The workload gives 0.988 ingest beats a cycle, and the latencies are 3 and 5.
A probe in a scratch copy of the bench top printed every port at every
``core_clk`` cycle, and the two simulators' traces were identical for all 13
runs. The RTL therefore shows no race between the domains on the bench's
aligned clocks. ``make bench-reset-random`` passes for seeds 1 to 5 (0.3 s
each), ``make sim-reset-x`` for seeds 1 to 5 and ``make sim-reset-random`` for
seeds 1 to 3 (about 1 s each).

Before this change the first AXI4-Lite request after a core reset in
``test=resets`` was taken at edge B + 11 in Verilator and B + 10 in the
four-state simulator. The RTL was not the cause. A test woken by a
``core_clk`` edge forked processes that queued five writes, and Verilator ran
them before the monitor's process of that edge while the four-state simulator
ran them after it. The source therefore started one cycle earlier in
Verilator, and the whole run shifted. With the fix both print B + 11 there.
The ready-edge cases print the same edges in both simulators, which are
those of the interface specification.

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

The new checks were each seen to fail once. Copies of the RTL in the build
folder made ``test=resets`` fail in the four-state simulator. A copy whose
AXI4-Lite slave stayed closed one ``cfg_clk`` edge longer after a core reset
failed with 14 errors, and one that did so after ``cfg_rst_n`` failed with 41,
all of them late readies. A copy whose slave did not wait for the core
domain's registers failed with early readies, as did a copy whose ingest
launched ``s_axis_tready`` from edge B + 2. A copy whose ingest held
``s_axis_tready`` one edge longer failed with 32 late ones. A copy of the
ingest without the reset of one valid bit failed ``make sim-reset-x`` on both
seeds tried and ``make bench-reset-random`` on seed 4 of 5, where the random
start set that bit.

The earlier checks were each seen to fail once. The cases of the second review
failed on the design of commit ``74ab5f3`` (run ``review2-1``). A wrapper
around the block that held the credit enable high or one cycle late, held the
header marker high, lost or counted credits against the rules, or padded with
non-zero beats made at least one run fail. The assertion that no port accepts
a transfer in reset fired when a wrapper held a ready one edge longer, and the
check that an AXI4-Lite access without a handshake leaves no trace failed on
the RTL of commit ``28652a6`` (79 errors in ``test=resets``).

Two mutants survive. Both were read against the RTL and neither changes what
the block presents at its ports, so no test can catch them:

- The reset of engine 0's E2 valid bit held off. The sequencer's issue valid is
  itself cleared by the same reset one stage earlier, so the only effect is one
  more accumulator write of the beat in flight while the core domain is in
  reset. Every segment opens again after that reset at its first shard, which
  writes without reading, so the stale word is never read.
- The configuration's response error loaded in every cycle instead of only when
  a request is performed. The request fields stay fixed until the next request,
  and ``cfg_clk`` samples the response on the second ``core_clk`` edge after the
  request, before a change of state that the access caused can reach it.

Not covered
-----------

The following are not tested by any run:

- the same-cycle collisions of a refill, a geometry write or a select write
  with a segment open, which the bench cannot align from outside the block,
- error counter saturation at 65,535 and the wrap of the 17-bit index and
  sequence number (the reference model's tests cover both),
- scan behaviour beyond ``scan_en`` pulses during reset; scan shift is checked
  on the placed netlist by its own script,
- an AXI4-Lite write whose AW is taken without its W, because the block raises
  both readies together; the check for it has never been seen to fail,
- ``test=recovery`` and ``test=framing`` at two engines,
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

Two short checks of the project's own run in CI after placement:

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
   * - Utilization near 52%, aspect ratio about 1.3, bands, channels, keep-outs,
       pin sides and the east pin order, macro orientation, chains, routing
       layers
     - ``make floorplan-check``
   * - SLVT at most 32% of cells
     - ``make vt-share``
   * - Every scan chain shifts
     - ``make scan-shift``
   * - No control output unknown after reset
     - ``make reset-x``

Each was seen to fail on a bad input, as the run records and the sections above
describe.
